# ==============================================================================
# views_header.tcl    Header of a hand-off view
# ==============================================================================

# The writers' own first line names the tool and its build. It is replaced by
# the file's name and its generator, so that a view depends on the layout
# alone and is written the same on every run.
proc rewrite_header {file_name comment_start comment_end description} {
  set file [open $file_name]
  set lines [split [read -nonewline $file] \n]
  close $file
  if {[string match "*generated-by*" [lindex $lines 0]]} {
    set lines [lrange $lines 1 end]
  }
  set rule [string repeat = [expr {78 - [string length $comment_end]}]]
  set header [list \
      "$comment_start $rule$comment_end" \
      [format "%s %-18s %s%s" $comment_start [file tail $file_name] $description $comment_end] \
      "$comment_start Written by $::views_generator from the final layout (make views).$comment_end" \
      "$comment_start $rule$comment_end"]
  set file [open $file_name w]
  puts $file [join [concat $header $lines] \n]
  close $file
}
