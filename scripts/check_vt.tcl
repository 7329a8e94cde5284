# ==============================================================================
# check_vt.tcl    Threshold flavour mix of the placed standard cells
# ==============================================================================

set slvt_limit 28.0

set layout $::env(LAYOUT_FILE)
if {[string match *.def $layout]} {
  foreach lef [list $::env(TECH_LEF) {*}$::env(SC_LEF)] {
    read_lef $lef
  }
  read_def $layout
} else {
  read_db $layout
}

# ------------------------------------------------------------------------------
# Count by flavour
# ------------------------------------------------------------------------------

# Taps, fillers and decaps carry no logic and are counted apart, so that
# filling the rows cannot dilute the share. Spare cells are counted apart
# for the same reason, until a fix uses them and their inputs leave the ties.
source [file join [file dirname [info script]] spares.tcl]
set spares [spare_cells [ord::get_db_block]]
set spare_names {}
foreach name [concat [dict get $spares flops] [dict get $spares cells]] {
  dict set spare_names $name 1
}

set counts    {SL 0 L 0 R 0}
set spare_mix {SL 0 L 0 R 0}
set physical  0
set macros    0
set unknown   {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set name   [$master getName]
  if {[dict exists $spare_names [$inst getName]] && [regexp {_ASAP7_75t_(SL|L|R)$} $name -> flavour]} {
    dict incr spare_mix $flavour
  } elseif {[$master isBlock]} {
    incr macros
  } elseif {[regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
    incr physical
  } elseif {[regexp {_ASAP7_75t_(SL|L|R)$} $name -> flavour]} {
    dict incr counts $flavour
  } else {
    lappend unknown $name
  }
}

set cells [tcl::mathop::+ {*}[dict values $counts]]
puts [format "%-8s %8s %7s" flavour cells share]
foreach {flavour label} {SL SLVT L LVT R RVT} {
  puts [format "%-8s %8d %6.1f%%" $label [dict get $counts $flavour] \
      [expr {100.0 * [dict get $counts $flavour] / max(1, $cells)}]]
}
puts [format "%-8s %8d" total $cells]
puts "$physical taps, fillers and decaps and $macros macros are not counted"
puts [format "note: %d spare cells (spare_*) with every input tied and every output open are not counted: SLVT %d, LVT %d, RVT %d" \
          [tcl::mathop::+ {*}[dict values $spare_mix]] [dict get $spare_mix SL] [dict get $spare_mix L] [dict get $spare_mix R]]
if {[llength [dict get $spares ordinary]]} {
  puts "note: [llength [dict get $spares ordinary]] cells named as spares are in use or not held by tie cells, so they are counted [lrange [dict get $spares ordinary] 0 2]"
}

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------

set share [expr {100.0 * [dict get $counts SL] / max(1, $cells)}]
set failures 0
if {$cells == 0 || [llength $unknown]} {
  puts "FAIL  [llength $unknown] cells of no known flavour [lrange [lsort -unique $unknown] 0 4]"
  incr failures
}
if {$share > $slvt_limit} {
  puts [format "FAIL  SLVT %.1f%% of %d cells, limit %.0f%%" $share $cells $slvt_limit]
  incr failures
} else {
  puts [format "pass  SLVT %.1f%% of %d cells, limit %.0f%%" $share $cells $slvt_limit]
}
puts "FIGURE slvt_pct [format %.1f $share]"
exit [expr {$failures > 0}]
