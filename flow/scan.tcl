# ==============================================================================
# scan.tcl    Scan selection, clock groups and chain order
# ==============================================================================

# Units of test control that stay out of the chains
set ::scan_excluded_units {u_tap u_clocks}

# Scan twin of each flip-flop master; ASAP7's SDFH and SDFL keep the pins
# D, CLK and QN of DFFHQN and DFFLQN and add SE and SI.
proc scan_master {master_name} {
  if {[regexp {^DFFHQN(x\d+)(_ASAP7_75t_\w+)$} $master_name -> drive flavor]} {
    return SDFH$drive$flavor
  }
  if {[regexp {^DFFLQN(x\d+)(_ASAP7_75t_\w+)$} $master_name -> drive flavor]} {
    return SDFL$drive$flavor
  }
  return ""
}

# cie_sync names its first stage sync_meta, which stays out of the chains.
proc is_first_sync_stage {inst} {
  string match *.sync_meta* [$inst getName]
}

proc is_scan_candidate {inst} {
  if {[scan_master [[$inst getMaster] getName]] eq ""} { return 0 }
  set name [$inst getName]
  foreach unit $::scan_excluded_units {
    if {[string match $unit.* $name]} { return 0 }
  }
  expr {![is_first_sync_stage $inst]}
}

# Scan group of a register: the group clock multiplexer that its clock comes
# from, through clock buffers and clock gates; -1 if none.
proc clock_group {inst} {
  set iterm [$inst findITerm CLK]
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return -1 }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} { set driver $other; break }
    }
    if {$driver eq ""} { return -1 }
    set source [$driver getInst]
    set name [$source getName]
    if {[regexp {^u_clocks\.u_core_mux(\d)\.} $name -> group]} { return $group }
    if {[string match u_clocks.u_lite_mux.* $name]} { return 3 }
    set iterm [$source findITerm CLK]
    if {$iterm eq "NULL"} {
      set iterm [$source findITerm A]
    }
    if {$iterm eq "NULL"} { return -1 }
  }
  return -1
}
