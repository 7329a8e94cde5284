# ==============================================================================
# mbist.sdc    Memory BIST mode constraints
# ==============================================================================

# The BIST runs on the functional clocks and takes the memories through the
# multiplexers of their wrappers, which registers select. Its timing is that
# of the functional mode.
source constraints/func.sdc
