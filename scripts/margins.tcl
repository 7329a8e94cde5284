# ==============================================================================
# margins.tcl    Worst setup and hold by path class
# ==============================================================================

set corner $::env(CORNER)
set mode   $::env(MODE)

# ------------------------------------------------------------------------------
# Layout, corner and mode
# ------------------------------------------------------------------------------

read_db $::env(LAYOUT_FILE)
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
source $::env(PLATFORM_DIR)/setRC.tcl
if {![file exists $::env(SPEF_FILE)]} {
  puts "FAIL  no parasitics at $::env(SPEF_FILE)"
  exit 1
}
read_spef $::env(SPEF_FILE)

set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# ------------------------------------------------------------------------------
# Worst path of a class
# ------------------------------------------------------------------------------

set rows 0

# Prints the worst setup and hold path that the arguments select, or "none"
# where the mode times no such path.
proc class_row {class args} {
  set line [format "%-8s %-3s %-26s" $::mode $::corner $class]
  foreach kind {max min} {
    set worst ""
    foreach path_end [find_timing_paths -path_delay $kind -group_path_count 1 -sort_by_slack {*}$args] {
      set slack [get_property $path_end slack]
      if {$worst eq "" || $slack < [lindex $worst 0]} {
        set worst [list $slack [get_full_name [get_property $path_end endpoint]]]
      }
    }
    if {$worst eq ""} {
      append line [format "  %-5s %8s %-44s" [expr {$kind eq "max" ? "setup" : "hold"}] none -]
    } else {
      lassign $worst slack endpoint
      append line [format "  %-5s %8.1f %-44s" [expr {$kind eq "max" ? "setup" : "hold"}] $slack $endpoint]
    }
  }
  puts $line
  incr ::rows
}

# ------------------------------------------------------------------------------
# Classes
# ------------------------------------------------------------------------------

puts "MARGINS $mode $corner (ps, parasitics from $::env(SPEF_FILE))"

class_row register_to_register -from [all_registers -clock_pins] -to [all_registers -data_pins]

foreach {interface patterns} {
  pixel   {s_axis_pix_*}
  record  {s_axis_rec_*}
  result  {m_axis_res_*}
  lite    {s_axil_*}
  irq     {irq}
  jtag    {jtag_tms jtag_tdi jtag_trst_n jtag_tdo}
  reset   {rst_n lite_rst_n}
  scan    {scan_in* scan_out*}
} {
  set inputs  [get_ports -quiet $patterns -filter "direction == input"]
  set outputs [get_ports -quiet $patterns -filter "direction == output"]
  if {[llength $inputs]} {
    class_row ${interface}_inputs -from $inputs
  }
  if {[llength $outputs]} {
    class_row ${interface}_outputs -to $outputs
  }
}

# Scan enable, which only capture mode times, with the clock unit's gates
# that form the test clock gates' enables shown on their own
class_row scan_enable -from [get_ports scan_en]
class_row scan_enable_clock_unit -from [get_ports scan_en] \
    -to [get_pins {u_clocks.u_test_gate1.u_icg/ENA u_clocks.u_test_gate2.u_icg/ENA
                   u_clocks.u_test_gate3.u_icg/ENA}]

# Scan group boundaries, where a path leaves one group's clock for another's
if {$mode in {shift}} {
  foreach from {0 1 2 3} {
    foreach to {0 1 2 3} {
      if {$from == $to} continue
      class_row "group_${from}_to_${to}" -from [get_clocks shift_clk$from] -to [get_clocks shift_clk$to]
    }
  }
}

# ------------------------------------------------------------------------------
# Spare cells
# ------------------------------------------------------------------------------

# Spares have every input tied and every output open, so they should lie on
# no timed path. The paths through their pins are counted to show it.
source [file join [file dirname [info script]] spares.tcl]
set spares [spare_cells [ord::get_db_block]]
set spare_pins {}
foreach name [concat [dict get $spares flops] [dict get $spares cells]] {
  lappend spare_pins {*}[get_pins $name/*]
}
set spare_paths 0
if {[llength $spare_pins]} {
  foreach kind {max min} {
    incr spare_paths [llength [find_timing_paths -path_delay $kind -through $spare_pins -group_path_count 1000]]
  }
}
puts [format "note: %d spare flip-flops (spare_*) with clock, data and scan pins tied low and %d other spare cells with inputs tied: %d timed paths through their pins" \
          [llength [dict get $spares flops]] [llength [dict get $spares cells]] $spare_paths]
if {[llength [dict get $spares ordinary]]} {
  puts "note: [llength [dict get $spares ordinary]] cells named as spares are in use or not held by tie cells, so they count as ordinary cells [lrange [dict get $spares ordinary] 0 2]"
}

puts "$rows classes"
