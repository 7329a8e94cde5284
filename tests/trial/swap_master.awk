# ==============================================================================
# swap_master.awk    Netlist with one gate's threshold voltage changed
# ==============================================================================

# The gate that drives the D pin of the register named by cell moves from
# RVT to LVT or back, so its pins and connections stay as they were. Exactly
# one edit must be made. The netlist is read twice.

FNR == NR && /^  [A-Za-z0-9_]+ [^ ]+ +\($/ {
  header = FNR
  inside = index($0, "\\" cell " ") > 0
}

FNR == NR && inside && match($0, /\.D\([^)]*\)/) {
  data = substr($0, RSTART + 3, RLENGTH - 4)
}

FNR == NR && match($0, /\.Y\([^)]*\)/) {
  driver[substr($0, RSTART + 3, RLENGTH - 4)] = header
}

FNR == NR {
  next
}

data != "" && FNR == driver[data] {
  if (sub(/_75t_R /, "_75t_L ") || sub(/_75t_L /, "_75t_R ")) {
    edits++
  }
}

{
  print
}

END {
  exit edits != 1
}
