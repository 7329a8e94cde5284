# ==============================================================================
# views_reports.tcl    Hand-off reports from the sign-off run and own checks
# ==============================================================================

package require json

set part    [lindex $argv 0]
set signoff $::env(SIGNOFF_DIR)
set checks  $::env(CHECKS_DIR)
set output  $::env(REPORT_DIR)
file mkdir $output

proc read_text {name} {
  if {![file readable $name]} { error "missing input $name" }
  set file [open $name]
  set text [read $file]
  close $file
  return $text
}

proc write_text {name text} {
  set file [open $name w]
  puts -nonewline $file $text
  close $file
  puts "wrote $name"
}

set run [json::json2dict [read_text $signoff/report.json]]

# Text of one item of a sign-off check, which must be there
proc item {check name} {
  foreach entry [dict get $::run checks $check items] {
    if {[dict get $entry name] eq $name} {
      return [list [dict get $entry status] [dict get $entry text]]
    }
  }
  error "the sign-off run has no item $check $name"
}

proc figure {name} {
  if {![dict exists $::run figures $name]} { error "the sign-off run has no figure $name" }
  dict get $::run figures $name
}

# The layout that the sign-off run judged: the views' own DEF among its
# inputs, which also hold the start DEF of a run with a frozen table
set judged {}
set layout [file normalize $::env(LAYOUT_DEF)]
dict for {path digest} [dict get $run inputs] {
  if {[string match *.def $path] && [file normalize $path] eq $layout} {
    set judged "[file tail $path] (sha256 [string range $digest 0 11])"
  }
}
if {$judged eq {}} { error "the sign-off run's inputs hold no $::env(LAYOUT_DEF)" }
set heading "Sign-off run verdict [dict get $run verdict], on $judged."

set modes   {func mbist shift capture}
set corners {SS FF}

# ==============================================================================
# Timing
# ==============================================================================

if {$part eq "timing"} {
  set kinds {setup hold output_setup output_hold recovery removal pulse_width min_period}
  set text "Timing of [dict get $run top] at the sign-off corners\n$heading\n"
  append text "Worst slack in ps of each check; a dash marks a check that the mode does not have.\n\n"
  append text [format "%-8s %-6s" mode corner]
  foreach kind $kinds {
    append text [format " %12s" $kind]
  }
  append text "\n"
  set paths ""
  foreach mode $modes {
    foreach corner $corners {
      append text [format "%-8s %-6s" $mode $corner]
      foreach kind $kinds {
        set value -
        foreach entry [dict get $run checks slack items] {
          if {[dict get $entry name] ne "$kind/$mode/$corner"} continue
          regexp {^(-?[0-9.eE+-]+) ns} [dict get $entry text] -> slack
          set value [format %.1f [expr {$slack * 1000.0}]]
          if {$kind in {setup hold}} {
            append paths [format "%-8s %-6s %-6s %s\n" $mode $corner $kind \
                              [regsub {^[^,]*, } [dict get $entry text] ""]]
          }
        }
        if {$kind in {setup hold} && $value eq "-"} {
          error "the sign-off run has no $kind slack of $mode at $corner"
        }
        append text [format " %12s" $value]
      }
      append text "\n"

      foreach side {setup hold} {
        set source $signoff/timing/$mode/$corner/$side.rpt
        if {![file readable $source]} { error "missing input $source" }
        file copy -force $source $output/${mode}_${corner}_$side.rpt
      }
    }
  }
  append text "\nWorst setup and hold paths (full paths in MODE_CORNER_setup.rpt and _hold.rpt)\n$paths"

  append text "\nPort registers against their clock's mean arrival, as sign-off measures them\n"
  foreach entry [dict get $run checks clocks items] {
    if {![regexp {^port_skew/([^/]+)/([^/]+)/(.+)$} [dict get $entry name] -> mode corner clock]} continue
    if {$corner ni $corners} continue
    append text [format "%-5s %-8s %-3s %-12s %s\n" [dict get $entry status] $mode $corner $clock \
                     [dict get $entry text]]
  }
  write_text $output/summary.txt $text
}

# ==============================================================================
# Static drop
# ==============================================================================

# Worst drop in volts of every pin in a voltage file, the worst pin of each
# instance, and the largest drop in each 1 um bin of the outline
proc read_drops {name level} {
  set file [open $name]
  gets $file
  set worst 0.0
  set instances {}
  set bins {}
  while {[gets $file line] >= 0} {
    lassign [split $line ,] instance - - x y volts
    set drop [expr {abs($volts - $level)}]
    set worst [expr {max($worst, $drop)}]
    if {![dict exists $instances $instance] || [lindex [dict get $instances $instance] 0] < $drop} {
      dict set instances $instance [list $drop $x $y]
    }
    set bin [expr {int($x)}],[expr {int($y)}]
    if {![dict exists $bins $bin] || [dict get $bins $bin] < $drop} {
      dict set bins $bin $drop
    }
  }
  close $file
  list $worst $instances $bins
}

# Three by five digits and signs for the legend
set glyphs {
  0 {111 101 101 101 111} 1 {010 110 010 010 111} 2 {111 001 111 100 111}
  3 {111 001 111 001 111} 4 {101 101 111 001 001} 5 {111 100 111 001 111}
  6 {111 100 111 101 111} 7 {111 001 001 001 001} 8 {111 101 111 101 111}
  9 {111 101 111 001 111} . {000 000 000 000 010} % {101 001 010 100 101}
  " " {000 000 000 000 000}
}

# Blue for no drop through green and yellow to red at the largest
proc heat {fraction} {
  set fraction [expr {min(1.0, max(0.0, $fraction))}]
  set stops {{0 0 255} {0 255 255} {0 255 0} {255 255 0} {255 0 0}}
  set position [expr {$fraction * 4.0}]
  set low [expr {min(3, int($position))}]
  set part [expr {$position - $low}]
  set color {}
  foreach a [lindex $stops $low] b [lindex $stops $low+1] {
    lappend color [expr {int($a + ($b - $a) * $part)}]
  }
  return $color
}

proc png_chunk {type data} {
  set body $type$data
  binary format Ia*I [string length $data] $body [zlib crc32 $body]
}

# Picture of the drop over the outline at 4 pixels a micron, with the bump
# feed points in black and a scale underneath from zero to the largest drop
proc drop_map {name bins width height peak_pct scale points} {
  set pixels 4
  set columns [expr {int(ceil($width))}]
  set rows    [expr {int(ceil($height))}]
  set image_width  [expr {$columns * $pixels}]
  set legend 40
  set image_height [expr {$rows * $pixels + $legend}]
  set peak [expr {max(1e-12, [tcl::mathfunc::max 0.0 {*}[dict values $bins]])}]

  set marks {}
  foreach {x y} $points {
    for {set dx -2} {$dx <= 2} {incr dx} {
      dict set marks [expr {int($x) + $dx}],[expr {int($y)}] 1
      dict set marks [expr {int($x)}],[expr {int($y) + $dx}] 1
    }
  }

  set lines {}
  for {set row [expr {$rows - 1}]} {$row >= 0} {incr row -1} {
    set line ""
    for {set column 0} {$column < $columns} {incr column} {
      if {[dict exists $marks $column,$row]} {
        set color {0 0 0}
      } elseif {[dict exists $bins $column,$row]} {
        set color [heat [expr {[dict get $bins $column,$row] / $peak}]]
      } else {
        set color {128 128 128}
      }
      append line [string repeat [binary format c3 $color] $pixels]
    }
    for {set repeat 0} {$repeat < $pixels} {incr repeat} { lappend lines $line }
  }

  # Scale bar and its two figures
  set bar ""
  for {set x 0} {$x < $image_width} {incr x} {
    append bar [binary format c3 [heat [expr {double($x) / ($image_width - 1)}]]]
  }
  set white [string repeat [binary format c3 {255 255 255}] $image_width]
  for {set y 0} {$y < 4} {incr y} { lappend lines $white }
  for {set y 0} {$y < 12} {incr y} { lappend lines $bar }
  set labels [list 0 "0.00%" [expr {$image_width - 1}] [format "%.2f%%" [expr {$peak_pct * $scale}]]]
  set text_rows [lrepeat 24 [lrepeat $image_width 1]]
  foreach {anchor label} $labels {
    set size 4
    set label_width [expr {[string length $label] * 4 * $size}]
    set left [expr {$anchor == 0 ? 2 : $anchor - $label_width}]
    set index 0
    foreach character [split $label ""] {
      set glyph [dict get $::glyphs $character]
      for {set gy 0} {$gy < 5} {incr gy} {
        for {set gx 0} {$gx < 3} {incr gx} {
          if {[string index [lindex $glyph $gy] $gx] ne "1"} continue
          for {set sy 0} {$sy < $size} {incr sy} {
            for {set sx 0} {$sx < $size} {incr sx} {
              lset text_rows [expr {2 + $gy * $size + $sy}] \
                  [expr {$left + ($index * 4 + $gx) * $size + $sx}] 0
            }
          }
        }
      }
      incr index
    }
  }
  foreach text_row $text_rows {
    set line ""
    foreach dark $text_row {
      append line [binary format c3 [expr {$dark ? {255 255 255} : {0 0 0}}]]
    }
    lappend lines $line
  }

  set raw ""
  foreach line $lines { append raw \x00$line }
  set file [open $name wb]
  puts -nonewline $file \x89PNG\r\n\x1a\n
  puts -nonewline $file [png_chunk IHDR [binary format IIccccc $image_width [llength $lines] 8 2 0 0 0]]
  puts -nonewline $file [png_chunk IDAT [zlib compress $raw 9]]
  puts -nonewline $file [png_chunk IEND ""]
  close $file
  puts "wrote $name"
}

if {$part eq "ir"} {
  set limit_at_workload [lindex [regexp -inline {ir_drop_pct\s*=\s*([0-9.]+)} [read_text $::env(LIMITS_FILE)]] 1]
  set margin 1.25
  set limit [expr {$limit_at_workload * $margin}]

  # Outline and bump feed points
  set header [read_text $::env(LEF_FILE)]
  regexp {SIZE ([0-9.]+) BY ([0-9.]+)} $header -> width height
  set config [read_text $::env(CONFIG_FILE)]
  set points {}
  foreach net {VDD VSS} {
    set start [string first "sources.$net" $config]
    set list [string range $config $start [string first "\]\]" $config $start]]
    foreach {- x y} [regexp -all -inline {\["M9",\s*([0-9.]+),\s*([0-9.]+)} $list] {
      dict lappend points $net $x $y
    }
  }

  # Instances that draw power in the workload, with their cells
  set cells {}
  set file [open $signoff/power/instances.tsv]
  gets $file
  while {[gets $file line] >= 0} {
    lassign [split $line \t] instance cell - - - total
    if {$total > 0} { dict set cells $instance $cell }
  }
  close $file

  regexp {Supply voltage\s*:\s*([0-9.eE+-]+)} [read_text $signoff/ir/VDD.log] -> supply
  set workload_mw [figure power_mw]
  set shift_log [read_text $checks/shift_ir/power.log]
  if {![regexp {Shift power ([0-9.]+) mW} $shift_log -> shift_mw] ||
      ![regexp {Drop scaled by ([0-9.]+) to ([0-9.]+) mW} $shift_log -> shift_scale scaled_mw]} {
    error "the shift drop check left no power or scale in $checks/shift_ir/power.log"
  }
  set larger_mw [expr {max($workload_mw, $shift_mw)}]

  set rows {}
  set worst_text ""
  foreach net {VDD VSS} {
    set level [expr {$net eq "VDD" ? $supply : 0.0}]
    lassign [item ir drop/$net] status signoff_text
    foreach {case source scale} [list workload $signoff/ir/$net.voltage.csv 1.0 \
                                     shift $checks/shift_ir/$net.voltage.csv 1.0] {
      if {![file readable $source]} { error "missing input $source" }
      lassign [read_drops $source $level] worst instances bins
      set pct [expr {100.0 * $worst / $supply}]
      dict set rows $net $case $pct
      drop_map $output/${net}_$case.png $bins $width $height $pct 1.0 [dict get $points $net]

      set ranked {}
      dict for {instance entry} $instances {
        if {[dict exists $cells $instance]} { lappend ranked [concat $instance $entry] }
      }
      append worst_text "\nWorst instances on $net, $case ([file tail [file dirname $source]]/[file tail $source])\n"
      append worst_text [format "  %-44s %-24s %8s %8s %8s %7s\n" instance cell x y "drop mV" "% VDD"]
      foreach entry [lrange [lsort -real -decreasing -index 1 $ranked] 0 9] {
        lassign $entry instance drop x y
        append worst_text [format "  %-44s %-24s %8.2f %8.2f %8.2f %7.3f\n" $instance \
                               [dict get $cells $instance] $x $y [expr {$drop * 1000.0}] \
                               [expr {100.0 * $drop / $supply}]]
      }
    }
    dict set rows $net signoff $signoff_text
  }

  set text "Static drop of [dict get $run top] at the typical corner, [format %.2f $supply] V\n$heading\n"
  append text "Workload from the sign-off run ([file tail $signoff]/ir), shift of random data from the\n"
  append text "project's own check ([file tail $checks]/shift_ir). Drop is linear in power, so each case is\n"
  append text "scaled to [format %.2f $margin] times the larger of the two powers, [format %.2f [expr {$margin * $larger_mw}]] mW.\n\n"
  append text [format "%-36s %10s %9s %9s %9s\n" case "power mW" "VDD %" "VSS %" "limit %"]
  foreach {label power factor key limit_text} [list \
      "workload" $workload_mw 1.0 workload $limit_at_workload \
      "shift" $shift_mw 1.0 shift - \
      "workload at 1.25 x larger power" [expr {$margin * $larger_mw}] [expr {$margin * $larger_mw / $workload_mw}] workload $limit \
      "shift at 1.25 x larger power" [expr {$margin * $larger_mw}] [expr {$margin * $larger_mw / $shift_mw}] shift $limit] {
    append text [format "%-36s %10.2f %9.3f %9.3f %9s\n" $label $power \
                     [expr {$factor * [dict get $rows VDD $key]}] [expr {$factor * [dict get $rows VSS $key]}] \
                     $limit_text]
  }
  append text "\nSign-off's own figures: VDD [dict get $rows VDD signoff]; VSS [dict get $rows VSS signoff]\n"
  append text "The shift check scaled its drop by [format %.3f $shift_scale] to [format %.2f $scaled_mw] mW.\n"
  append text "\nPictures NET_CASE.png show the drop over the outline at the case's own power, from blue (none)\n"
  append text "to red (the largest, printed under the scale), with the bump feed points in black. Gray\n"
  append text "areas hold no cell pin: the macros, which have one pin location each, and the keep-out.\n"
  append text $worst_text
  write_text $output/summary.txt $text
}

# ==============================================================================
# Power
# ==============================================================================

if {$part eq "power"} {
  set text "Power of [dict get $run top] at the typical corner\n$heading\n\n"
  lassign [item power total] status total_text
  append text "Functional mode, sustained workload (sign-off): $total_text\n"
  foreach name {internal_power_mw switching_power_mw leakage_power_mw clock_power_mw sequential_power_mw
                combinational_power_mw macro_power_mw} {
    append text [format "  %-24s %8.2f mW\n" [string map {_power_mw "" _ " "} $name] [figure $name]]
  }
  foreach note [dict get $run checks power notes] {
    append text "  note: $note\n"
  }

  set ranked {}
  set file [open $signoff/power/instances.tsv]
  gets $file
  while {[gets $file line] >= 0} {
    lassign [split $line \t] instance cell internal switching leakage total
    lappend ranked [list $instance $cell $total]
  }
  close $file
  append text "\n  Largest instances\n"
  foreach entry [lrange [lsort -real -decreasing -index 2 $ranked] 0 14] {
    lassign $entry instance cell total
    append text [format "  %-44s %-24s %8.3f mW\n" $instance $cell [expr {$total * 1000.0}]]
  }

  set shift_log [read_text $checks/shift_ir/power.log]
  set session [read_text $output/shift.txt]
  if {![regexp {Shift power [0-9][^\n]*} $shift_log check_line] ||
      ![regexp {pass  activity[^\n]*} $shift_log activity_line] ||
      ![regexp {Shift power [0-9][^\n]*} $session session_line]} {
    error "no shift power in $checks/shift_ir/power.log or $output/shift.txt"
  }
  append text "\nScan shift of random data, activity of the project's own check ([file tail $checks]/shift_ir):\n"
  append text "  [regsub {^pass\s+} $activity_line {}]\n"
  append text "  On the sign-off run's typical parasitics (shift.txt): [string range $session_line 12 end]\n"
  append text "  On the check's own extraction (power.log): [string range $check_line 12 end]\n"
  append text "  Memories are taken at the specification's active estimates, as in the workload.\n"
  write_text $output/summary.txt $text
}
