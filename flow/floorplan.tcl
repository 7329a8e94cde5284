# ==============================================================================
# floorplan.tcl    Keep-out and scan replacement after the outline
# ==============================================================================

source $::env(DESIGN_DIR)/scan.tcl

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set die   [$block getDieArea]

# ------------------------------------------------------------------------------
# Keep-out
# ------------------------------------------------------------------------------

# W/4 by H/3 centred at (0.75 W, 0.5 H), widened to whole rows and sites
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set core_y0    [[$block getCoreArea] yMin]
set core_x0    [[$block getCoreArea] xMin]
set width      [$die dx]
set height     [$die dy]

set keepout_x0 [expr {$core_x0 + $site_width * int(floor((0.625 * $width - $core_x0) / $site_width))}]
set keepout_x1 [expr {$core_x0 + $site_width * int(ceil((0.875 * $width - $core_x0) / $site_width))}]
set keepout_y0 [expr {$core_y0 + $row_height * int(floor(($height / 3.0 - $core_y0) / $row_height))}]
set keepout_y1 [expr {$core_y0 + $row_height * int(ceil((2.0 * $height / 3.0 - $core_y0) / $row_height))}]

odb::dbBlockage_create $block $keepout_x0 $keepout_y0 $keepout_x1 $keepout_y1
foreach layer_name {M1 M2 M3 M4 M5} {
  odb::dbObstruction_create $block [$tech findLayer $layer_name] \
      $keepout_x0 $keepout_y0 $keepout_x1 $keepout_y1
}

# Rows that cross the keep-out are cut into a west and an east piece. One more
# row is cut above and below it, because a row whose rail lay on the keep-out's
# edge would lose that rail to the blockage.
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] >= $keepout_y1 + $row_height || [$box yMax] <= $keepout_y0 - $row_height} continue
  set site    [$row getSite]
  set name    [$row getName]
  set orient  [$row getOrient]
  lassign [$row getOrigin] x y
  set spacing [$row getSpacing]
  set east_x  [$box xMax]
  odb::dbRow_destroy $row
  odb::dbRow_create $block ${name}_west $site $x $y $orient HORIZONTAL \
      [expr {($keepout_x0 - $x) / $spacing}] $spacing
  odb::dbRow_create $block ${name}_east $site $keepout_x1 $y $orient HORIZONTAL \
      [expr {($east_x - $keepout_x1) / $spacing}] $spacing
}

# ------------------------------------------------------------------------------
# Scan replacement
# ------------------------------------------------------------------------------

# Each scanned flip-flop takes its scan twin before placement. The twin has
# two more pins than the flip-flop, which swapMaster refuses, and the instance
# is made anew under its own name. Scan inputs are joined after placement.
set db [ord::get_db]
set swapped 0
foreach inst [$block getInsts] {
  if {![is_scan_candidate $inst]} continue
  set name  [$inst getName]
  set twin  [$db findMaster [scan_master [[$inst getMaster] getName]]]
  set nets  {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      lappend nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $twin $name]
  foreach {pin net} $nets {
    [$inst findITerm $pin] connect $net
  }
  incr swapped
}
puts "Scan replacement: $swapped flip-flops"
