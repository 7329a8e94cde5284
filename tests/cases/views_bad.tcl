# ==============================================================================
# views_bad.tcl    Abstract and timing model copies with one fault each
# ==============================================================================

proc read_text {name} {
  set file [open $name]
  set text [read $file]
  close $file
  return $text
}

proc write_text {name text} {
  set file [open $name w]
  puts -nonewline $file $text
  close $file
}

set pin {s_axis_pix_tdata[0]}

# The pin's first rectangle moves 1 um up the west edge.
set lines [split [read_text $::env(LEF_FILE)] \n]
set start [lsearch -exact $lines "  PIN $pin"]
set at [lsearch -start $start -regexp $lines {^\s+RECT }]
if {$start < 0 || $at < 0} { error "no pin $pin in $::env(LEF_FILE)" }
lassign [regexp -all -inline {\S+} [lindex $lines $at]] - x0 y0 x1 y1
lset lines $at [format "        RECT  %s %.3f %s %.3f ;" $x0 [expr {$y0 + 1.0}] $x1 [expr {$y1 + 1.0}]]
write_text $::env(BAD_LEF_FILE) [join $lines \n]

# Every figure of the pin's setup arc grows by 20 ps.
set text [read_text $::env(MODEL_FILE)]
set start [string first "pin(\"$pin\")" $text]
set group [string first "timing_type : setup_rising;" $text $start]
set end [string first "\n      \}" $text $group]
if {$start < 0 || $group < 0 || $end < 0} { error "no setup arc of $pin in $::env(MODEL_FILE)" }
set tables [string range $text $group $end]
set changed [regsub -all {values\("[^)]*"\)} $tables {[grow {&}]} tables]
proc grow {values} {
  regsub -all {(-?[0-9]+(\.[0-9]+)?)} $values {[expr {\1 + 20}]} values
  subst $values
}
set tables [subst -novariables -nobackslashes $tables]
write_text $::env(BAD_MODEL_FILE) [string replace $text $group $end $tables]
puts "moved $pin in [file tail $::env(BAD_LEF_FILE)], and lengthened $changed of its setup tables in [file tail $::env(BAD_MODEL_FILE)]"
