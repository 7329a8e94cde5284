# ==============================================================================
# cts.tcl    Clock wire model ahead of the tree
# ==============================================================================

# Clock wires are priced as M5, where the trunks are routed, and not by the
# platform's average over all layers.
set_wire_rc -clock -layer M5

# The memory clock pins stay on the tree. Each sits behind its wrapper's clock
# gate, which the tree builder times as a register sink, so the gate and its
# wire to the macro are balanced with the registers.
