# ==============================================================================
# write_netlist.tcl    Verilog netlist of a saved database
# ==============================================================================

read_db $::env(DB_FILE)

# Ports that a comparison leaves out become inner nets.
if {[info exists ::env(DROP_PORTS)]} {
  foreach bterm [[ord::get_db_block] getBTerms] {
    foreach pattern $::env(DROP_PORTS) {
      if {[string match $pattern [$bterm getName]]} {
        odb::dbBTerm_destroy $bterm
        break
      }
    }
  }
}

write_verilog $::env(NETLIST_FILE)
