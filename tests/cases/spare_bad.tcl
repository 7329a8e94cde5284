# ==============================================================================
# spare_bad.tcl    Spare layout copy with a broken cluster
# ==============================================================================
# SPARE_FAULT removed takes spare_c05_r05_nand2_1 out and clears the
# dont_touch of spare_c07_r07_xor2_1. SPARE_FAULT floating leaves input B2
# of spare_c07_r07_aoi22_1 floating.

read_db $::env(LAYOUT_FILE)
set block [ord::get_db_block]

# A dont_touch cell cannot be edited, so its flag is cleared first.
proc spare {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} { error "the layout has no spare $name" }
  $inst setDoNotTouch 0
  return $inst
}

switch $::env(SPARE_FAULT) {
  removed {
    odb::dbInst_destroy [spare spare_c05_r05_nand2_1]
    spare spare_c07_r07_xor2_1
  }
  floating {
    set inst [spare spare_c07_r07_aoi22_1]
    [$inst findITerm B2] disconnect
    $inst setDoNotTouch 1
  }
  default {
    error "SPARE_FAULT is '$::env(SPARE_FAULT)', not removed or floating"
  }
}

write_db $::env(BAD_LAYOUT_FILE)
