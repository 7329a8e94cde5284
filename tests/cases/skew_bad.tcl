# ==============================================================================
# skew_bad.tcl    Layout copy with one pixel register clocked late
# ==============================================================================
# Eight buffers in series are placed in front of the clock pin of the first
# register behind s_axis_pix_tdata[0], which puts it 100 to 200 ps behind
# the core clock's mean and behind the rest of its shift group.

read_db $::env(LAYOUT_FILE)
set block [ord::get_db_block]
set buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]

# First register behind the port, breadth first through the logic
set nets [list [[$block findBTerm {s_axis_pix_tdata[0]}] getNet]]
set register ""
for {set depth 0} {$depth < 8 && $register eq "" && [llength $nets]} {incr depth} {
  set next {}
  foreach net $nets {
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[[$inst getMaster] isSequential]} {
        if {$register eq "" && [$inst findITerm CLK] ne "NULL"} { set register $inst }
        continue
      }
      foreach other [$inst getITerms] {
        if {[$other isOutputSignal] && [$other getNet] ne "NULL"} { lappend next [$other getNet] }
      }
    }
  }
  set nets $next
}
if {$register eq ""} { error "no register behind s_axis_pix_tdata\[0\]" }

# Delay chain on its clock pin
set clock_pin [$register findITerm CLK]
set net [$clock_pin getNet]
lassign [$register getLocation] x y
for {set stage 0} {$stage < 8} {incr stage} {
  set inst [odb::dbInst_create $block $buffer skew_bad_delay$stage]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $net
  set net [odb::dbNet_create $block skew_bad_clock$stage]
  $net setSigType CLOCK
  [$inst findITerm Y] connect $net
}
$clock_pin connect $net
puts "Delayed the clock of [$register getName]"

write_db $::env(BAD_LAYOUT_FILE)
