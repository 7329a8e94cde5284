# ==============================================================================
# bist_bad.awk    Netlist with one memory's BIST compare disabled
# ==============================================================================

# The fail flip-flop of the wrapper named by cell takes a constant D, so the
# wrapper can never flag its memory. Exactly one edit must be made.
index($0, "\\" cell " ") {
  found = 1
}

found && sub(/\.D\([^)]*\)/, ".D(1'b0)") {
  found = 0
  edits++
}

{
  print
}

END {
  exit edits != 1
}
