# ==============================================================================
# spares.tcl    Spare cells of a layout, by name and ties
# ==============================================================================

# A cell is a spare when its name reads as one, every input is held by a tie
# cell and every output is open. A flip-flop's clock must be held by a tie-low
# cell, so that a register that has lost its clock cannot pass for a spare by
# its name alone. A tie cell so named is a spare while it holds spares alone.
# Cells named as spares that fail this are returned as ordinary cells.
proc spare_cells {block} {
  set named {}
  foreach inst [$block getInsts] {
    if {[regexp {^spare_c[0-9]+_r[0-9]+_} [$inst getName]]} { lappend named $inst }
  }

  set flops    {}
  set cells    {}
  set ordinary {}
  set ties     {}
  set held     {}
  foreach inst $named {
    set master [$inst getMaster]
    if {[regexp {^TIE(LO|HI)} [$master getName]]} {
      lappend ties $inst
      continue
    }
    set spare 1
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
      set net [$iterm getNet]
      if {[$iterm isOutputSignal]} {
        if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} { set spare 0 }
        continue
      }
      set tie [spare_tie_driver $net]
      set pin [[$iterm getMTerm] getName]
      if {$tie eq "" || ($pin eq "CLK" && $tie ne "TIELO")} { set spare 0 }
    }
    if {!$spare} {
      lappend ordinary [$inst getName]
    } elseif {[$master findMTerm CLK] ne "NULL"} {
      lappend flops [$inst getName]
      dict set held [$inst getName] 1
    } else {
      lappend cells [$inst getName]
      dict set held [$inst getName] 1
    }
  }

  foreach inst $ties {
    set spare 1
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
      set net [$iterm getNet]
      if {[llength [$net getBTerms]]} { set spare 0 }
      foreach load [$net getITerms] {
        if {$load ne $iterm && ![dict exists $held [[$load getInst] getName]]} { set spare 0 }
      }
    }
    lappend [expr {$spare ? "cells" : "ordinary"}] [$inst getName]
  }

  dict create flops $flops cells $cells ordinary $ordinary
}

# Kind of the tie cell that drives a net (TIELO or TIEHI), else ""
proc spare_tie_driver {net} {
  if {$net eq "NULL" || [llength [$net getBTerms]]} { return "" }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    if {[regexp {^(TIELO|TIEHI)} [[[$iterm getInst] getMaster] getName] -> kind]} { return $kind }
    return ""
  }
  return ""
}
