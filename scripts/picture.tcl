# ==============================================================================
# picture.tcl    Layout picture of a saved DEF
# ==============================================================================

foreach lef [list $::env(TECH_LEF) {*}$::env(SC_LEF)] {
  read_lef $lef
}
read_def $::env(DEF_FILE)
set block [ord::get_db_block]

# Microns per pixel; 0.3 gives a picture of about 750 pixels across.
# IMAGE_WIDTH gives the width in pixels instead.
set resolution [expr {[info exists ::env(IMAGE_RESOLUTION)] ? $::env(IMAGE_RESOLUTION) : 0.1}]
set size [list -resolution $resolution]
if {[info exists ::env(IMAGE_WIDTH)]} {
  set size [list -width $::env(IMAGE_WIDTH)]
}

# Layers named in HIDE_LAYERS are left out of the picture, such as the top
# power grid, which would otherwise hide the cells and signal wires.
# HIDE_CONTROLS names other display controls to turn off, such as
# Instances/StdCells/* for every cell that is not highlighted.
set options {}
if {[info exists ::env(HIDE_LAYERS)]} {
  foreach layer $::env(HIDE_LAYERS) {
    lappend options -display_option [list "Layers/$layer" false]
  }
}
if {[info exists ::env(HIDE_CONTROLS)]} {
  foreach control $::env(HIDE_CONTROLS) {
    lappend options -display_option [list $control false]
  }
}

# IMAGE_HIGHLIGHT holds GROUP=PATTERN entries, and the instances whose names
# match each pattern take the colour of its highlight group, such as an
# ECO's cells and the registers they join. It needs the GUI. An instance
# takes only the group of the first entry that it matches, because the GUI
# draws the groups in turn and a higher group would cover a lower one.
set entries {}
if {[info exists ::env(IMAGE_HIGHLIGHT)]} {
  foreach entry $::env(IMAGE_HIGHLIGHT) {
    lassign [split $entry =] group pattern
    lappend entries $group $pattern
  }
}
if {[llength $entries] > 0} {
  foreach inst [$block getInsts] {
    set name [$inst getName]
    foreach {group pattern} $entries {
      if {[string match $pattern $name]} {
        gui::highlight_inst $name $group
        break
      }
    }
  }
}

# The instances of the entries whose groups IMAGE_FRAME lists, or of every
# entry, are also selected, which the GUI draws as a bright outline.
set frame_groups [expr {[info exists ::env(IMAGE_FRAME)] ? $::env(IMAGE_FRAME) : [dict keys $entries]}]
set framed {}
foreach {group pattern} $entries {
  if {$group in $frame_groups} {
    select -type Inst -name $pattern
    lappend framed $pattern
  }
}

# IMAGE_LABEL is a regular expression whose first group names a label. The
# framed instances that give one name are labelled once, east of their box.
set spans [dict create]
if {[info exists ::env(IMAGE_LABEL)]} {
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![regexp $::env(IMAGE_LABEL) $name -> label]} {
      continue
    }
    set matched 0
    foreach pattern $framed {
      if {[string match $pattern $name]} {
        set matched 1
        break
      }
    }
    if {!$matched} {
      continue
    }
    set box [$inst getBBox]
    set span [list [$box xMax] [$box yMin] [$box yMax]]
    if {[dict exists $spans $label]} {
      lassign [dict get $spans $label] x y0 y1
      set span [list [expr {max($x, [$box xMax])}] [expr {min($y0, [$box yMin])}] [expr {max($y1, [$box yMax])}]]
    }
    dict set spans $label $span
  }
}
set microns [$block getDbUnitsPerMicron]
dict for {label span} $spans {
  lassign $span x y0 y1
  add_label -position [list [expr {double($x) / $microns + 0.5}] [expr {($y0 + $y1) / 2.0 / $microns}]] \
      -anchor "left center" -color white -size 10 $label
}

# With IMAGE_PORT_NETS set, only the nets of the signal ports are drawn.
# The router's other wires would cover the cells at the scale of the whole
# die, and the GUI draws a port's marker only while its net and its pin
# layer are drawn.
if {[info exists ::env(IMAGE_PORT_NETS)]} {
  foreach term [$block getBTerms] {
    if {[$term getSigType] eq "SIGNAL"} {
      focus_net [[$term getNet] getName]
    }
  }
}

# IMAGE_AREA gives a window in microns (x0 y0 x1 y1), such as an ECO's region.
if {[info exists ::env(IMAGE_AREA)]} {
  lappend options -area $::env(IMAGE_AREA)
}
save_image {*}$size {*}$options $::env(IMAGE_FILE)
