# ==============================================================================
# scan_bad.tcl    Layout copy with one short chain and one broken chain
# ==============================================================================
# Chain 5 skips its 100th flip-flop, so it is one shorter than listed, and
# the 200th flip-flop of chain 10 has scan_en tied low, so it captures its
# functional input and the pattern is lost behind it.

read_db $::env(LAYOUT_FILE)
set block [ord::get_db_block]

set listed {}
set file [open $::env(CHAIN_FILE)]
foreach line [split [read $file] \n] {
  if {[regexp {^(\d+) (\S+)$} $line -> chain name]} {
    dict lappend listed $chain $name
  }
}
close $file

proc listed_flop {chain position} {
  set inst [[ord::get_db_block] findInst [lindex [dict get $::listed $chain] $position]]
  if {$inst eq "NULL"} { error "chain $chain has no flip-flop $position" }
  return $inst
}

# ------------------------------------------------------------------------------
# Chain 5 one flip-flop short
# ------------------------------------------------------------------------------

set skipped [listed_flop 5 99]
set next    [listed_flop 5 100]
[$next findITerm SI] connect [[$skipped findITerm SI] getNet]

# ------------------------------------------------------------------------------
# Chain 10 broken by a low scan enable
# ------------------------------------------------------------------------------

set tie [odb::dbInst_create $block [[ord::get_db] findMaster TIELOx1_ASAP7_75t_R] scan_bad_tie]
set low [odb::dbNet_create $block scan_bad_low]
[$tie findITerm L] connect $low
[[listed_flop 10 199] findITerm SE] connect $low

write_db $::env(BAD_LAYOUT_FILE)
