# ==============================================================================
# top_cts_setup.tcl : clock wire estimate before the top tree
# ==============================================================================

# The platform estimates clock wires at 51 ohm/um, while the tree is routed
# on M5 and above at 19, so the stock estimate overbuilds the tree.
set_wire_rc -clock -layer M5
