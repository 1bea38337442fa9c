# ==============================================================================
# cts_repair.tcl : constraints again and repair after the tree
# ==============================================================================

# The port budgets count from the mean clock arrival, which exists only once
# the tree is built, so the constraints are read again here.
set ::clock_tree_built 1
source $::env(NASSA_FLOW_DIR)/repair_args.tcl
source $::env(NASSA_SDC)
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# The platform bars the hold buffers (HB1xp67 to HB4xp67) with its weak cells.
# They give a hold repair its delay in less area than chains of BUFx2, so they
# are free for hold repair alone.
# The top's registers, from which its input budgets count, take their clock
# some 70 ps after the tile's, so the stream inputs are repaired against 20 ps
# more than their budget (specification, section 13.4).
set_input_delay {*}$outside -max [expr { $stream_in_max + 20 }] $stream_inputs
repair_timing -setup -setup_margin 0 -repair_tns 100 -verbose
set_input_delay {*}$outside -max $stream_in_max $stream_inputs
set hold_cells [get_lib_cells HB*xp67_ASAP7_75t_*]
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) {*}[nassa_repair_args hold] -verbose
set_dont_use $hold_cells
detailed_placement
check_placement -verbose
estimate_parasitics -placement

source $::env(NASSA_FLOW_DIR)/report_timing.tcl
report_clock_skew -setup >> $nassa_report
report_clock_min_period >> $nassa_report
