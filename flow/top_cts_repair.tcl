# ==============================================================================
# top_cts_repair.tcl : delay trim, constraints again and repair after the tree
# ==============================================================================

# matched delays
clock_trunk_trim

# The port budgets count from the mean clock arrival, which exists only once
# the tree is built and trimmed, so the constraints are read again here.
set ::clock_tree_built 1
source $::env(NASSA_SDC)
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# repair, with no hold slack kept in hand beyond the margin
source $::env(NASSA_FLOW_DIR)/repair_args.tcl
repair_timing_helper {*}[nassa_repair_args hold]
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# reports
source $::env(NASSA_FLOW_DIR)/report_timing.tcl

# The clock report reads the routed clock wires that the trim was made on.
clock_trim_parasitics
source $::env(NASSA_FLOW_DIR)/top_clock_report.tcl
estimate_parasitics -placement
