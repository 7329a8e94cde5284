# ==============================================================================
# scan_shift.tcl    Chain table and netlist for the shift simulation
# ==============================================================================

set layout $::env(LAYOUT_FILE)
if {[string match *.def $layout]} {
  foreach lef [list $::env(TECH_LEF) {*}$::env(SC_LEF)] {
    read_lef $lef
  }
  read_def $layout
} else {
  read_db $layout
}

set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Listed chain order
# ------------------------------------------------------------------------------

set listed {}
set file [open $::env(CHAIN_FILE)]
foreach line [split [read $file] \n] {
  if {[regexp {^(\d+) (\S+)$} $line -> chain name]} {
    dict lappend listed $chain $name
  }
}
close $file

# ------------------------------------------------------------------------------
# Chains traced in the netlist
# ------------------------------------------------------------------------------

# Each chain is walked from scan_out back to scan_in through buffers,
# inverters and the flip-flops' scan inputs. The kit's scan flip-flops have
# QN alone, so the polarity at scan_out is the parity of the flip-flops and
# inverters on the way. Each flip-flop also keeps the parity from its state
# to scan_out.
proc driver_of {net} {
  if {$net eq "NULL"} { return "" }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} { return [list port [$bterm getName]] }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [list inst [$iterm getInst] [[$iterm getMTerm] getName]] }
  }
  return ""
}

proc input_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} { return [$iterm getNet] }
  }
  return NULL
}

proc trace_chain {chain} {
  set bterm [[ord::get_db_block] findBTerm "scan_out\[$chain\]"]
  if {$bterm eq "NULL"} { return [list error "scan_out\[$chain\] is missing"] }
  set net [$bterm getNet]
  set flops {}
  set unload {}
  set inversions 0
  for {set step 0} {$step < 100000} {incr step} {
    lassign [driver_of $net] kind source pin
    if {$kind eq "port"} {
      if {$source ne "scan_in\[$chain\]"} { return [list error "starts at port $source"] }
      return [list ok $flops [expr {$inversions % 2}] $unload]
    }
    if {$kind ne "inst"} {
      return [list error "[expr {$net eq "NULL" ? "an open pin" : "net [$net getName]"}] has no driver"]
    }
    set master [[$source getMaster] getName]
    set scan_input [$source findITerm SI]
    if {$scan_input ne "NULL"} {
      set flops [linsert $flops 0 [$source getName]]
      if {$pin eq "QN"} { incr inversions }
      set unload [linsert $unload 0 [expr {$inversions % 2}]]
      set net [$scan_input getNet]
    } elseif {[regexp {^(INV|CKINV)} $master]} {
      incr inversions
      set net [input_net $source]
    } elseif {[regexp {^(BUF|HB)} $master]} {
      set net [input_net $source]
    } else {
      return [list error "passes [$source getName] ($master)"]
    }
  }
  return [list error "does not reach scan_in\[$chain\]"]
}

set table [open $::env(TABLE_FILE) w]
set faults 0
set traced {}
puts "chain group listed traced polarity order"
for {set chain 0} {$chain < 16} {incr chain} {
  set names [expr {[dict exists $listed $chain] ? [dict get $listed $chain] : {}}]
  set trace [trace_chain $chain]
  if {[lindex $trace 0] ne "ok"} {
    puts "chain $chain cannot be traced: [lindex $trace 1]"
    incr faults
    continue
  }
  lassign $trace -> flops polarity unload
  dict set traced $chain [list $flops $polarity $unload]
  set order [expr {$flops eq $names ? "as listed" : "differs from the listing"}]
  puts [format "%5d %5d %6d %6d %8d %s" $chain [expr {$chain / 4}] [llength $names] [llength $flops] \
      $polarity $order]
  puts $table "$chain [expr {$chain / 4}] [llength $names] $polarity"
}
close $table

# Scan flip-flops in no chain. Spare flip-flops join a chain only when a fix
# uses them.
source [file join [file dirname [info script]] spares.tcl]
set spares [spare_cells $block]
set chained {}
dict for {chain entry} $traced {
  foreach name [lindex $entry 0] { dict set chained $name 1 }
}
set scan_flops  0
set spare_flops 0
set unchained   {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SI] eq "NULL"} continue
  incr scan_flops
  set name [$inst getName]
  if {[dict exists $chained $name]} continue
  if {$name in [dict get $spares flops]} {
    incr spare_flops
  } else {
    lappend unchained [string map {\\ ""} $name]
  }
}
puts "chains hold [dict size $chained] of $scan_flops scan flip-flops"
puts "chains leave out $spare_flops spare flip-flops (spare_*), whose clock, data and scan pins are tied low"
puts [string trimright "chains leave out [llength $unchained] other scan flip-flops [lrange $unchained 0 2]"]
if {[llength [dict get $spares ordinary]]} {
  puts "chains: [llength [dict get $spares ordinary]] cells named as spares are in use or not held by tie cells, so they count as ordinary cells [lrange [dict get $spares ordinary] 0 2]"
}

# ------------------------------------------------------------------------------
# Chain order for test patterns
# ------------------------------------------------------------------------------

# Position 1 is the flip-flop next to scan_in. Load is the parity from
# scan_in to the flip-flop's state, unload the parity from its state to
# scan_out.
if {[info exists ::env(ORDER_FILE)] && !$faults} {
  set rule [string repeat = 78]
  set file [open $::env(ORDER_FILE) w]
  puts $file "# $rule"
  puts $file [format "# %-18s %s" [file tail $::env(ORDER_FILE)] "Scan chain order of the final layout"]
  puts $file "# Written by scripts/scan_shift.tcl from the final layout (make views)."
  puts $file "# $rule"
  puts $file ""
  puts $file [format "%-5s  %-5s  %-12s  %-12s  %6s  %9s" chain group scan_in scan_out length inversion]
  dict for {chain entry} $traced {
    lassign $entry flops polarity
    puts $file [format "%5d  %5d  %-12s  %-12s  %6d  %9d" $chain [expr {$chain / 4}] \
                    "scan_in\[$chain\]" "scan_out\[$chain\]" [llength $flops] $polarity]
  }
  dict for {chain entry} $traced {
    lassign $entry flops polarity unload
    puts $file ""
    puts $file "chain $chain group [expr {$chain / 4}] scan_in\[$chain\] scan_out\[$chain\] length [llength $flops]"
    puts $file [format "%8s  %4s  %6s  %s" position load unload flip-flop]
    foreach name $flops after $unload {
      incr position
      puts $file [format "%8d  %4d  %6d  %s" $position [expr {($polarity - $after) % 2}] $after \
                      [string map {\\ ""} $name]]
    }
    unset position
  }
  close $file
  puts "wrote $::env(ORDER_FILE)"
}

# ------------------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------------------

if {[info exists ::env(NETLIST_FILE)]} {
  write_verilog $::env(NETLIST_FILE)
}

exit [expr {$faults > 0}]
