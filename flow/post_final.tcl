# ==============================================================================
# post_final.tcl    Extracted slack at each corner
# ==============================================================================

# The stock report reads the SPEF once, which leaves the fast corner on
# estimated wires. Each corner reads it here.
read_spef -corner slow $::env(RESULTS_DIR)/6_final.spef
read_spef -corner fast $::env(RESULTS_DIR)/6_final.spef

foreach corner {slow fast} {
  puts [format "Final %-4s setup WNS %8.1f TNS %10.1f  hold WNS %8.1f TNS %10.1f" $corner \
            [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
            [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
}
