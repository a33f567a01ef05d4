# Clock wire estimate
# The tree is routed on M4 and M5, whose resistance is well under the
# platform's estimate for clock wires, so the tree is sized for M5.
set_wire_rc -clock -layer M5
