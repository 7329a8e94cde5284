# ==============================================================================
# views_netlist.tcl    Final netlists with and without physical cells
# ==============================================================================

read_db $::env(LAYOUT_FILE)

# Physical cells are those without a signal pin: fill, taps and decaps.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signals 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} { incr signals }
    }
    if {!$signals} { lappend physical [$master getName] }
  }
}

set placed {}
foreach inst [[ord::get_db_block] getInsts] {
  set name [[$inst getMaster] getName]
  if {$name in $physical} { dict incr placed $name }
}
dict for {name count} $placed {
  puts [format "%-32s %6d" $name $count]
}

set views_generator flow/views_netlist.tcl
source [file join [file dirname [info script]] views_header.tcl]

write_verilog $::env(PHYSICAL_NETLIST_FILE)
rewrite_header $::env(PHYSICAL_NETLIST_FILE) "//" "" "Final netlist with fill, taps and decaps"
write_verilog -remove_cells $physical $::env(NETLIST_FILE)
rewrite_header $::env(NETLIST_FILE) "//" "" "Final netlist without physical cells"
