# ==============================================================================
# top_cts_setup.tcl : wire estimate and clk trunk before the tree
# ==============================================================================

# The platform estimates clock wires at 51 ohm/um, while the tree is routed
# on M5 and above at 19, so the stock estimate overbuilds the tree.
set_wire_rc -clock -layer M5

source $::env(NASSA_FLOW_DIR)/top_clock_trunk.tcl
clock_gates_prepare
clock_trunk_build
clock_fabric_build
