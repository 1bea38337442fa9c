# ==============================================================================
# top_route_check.tcl : shift hold, design rules and a fresh global route
# ==============================================================================

# The stock stage's own repair is skipped (SKIP_INCREMENTAL_REPAIR), so that
# every repair after global routing keeps to the options of repair_args.tcl.

# The flow times the functional mode with scan_en held low, so the scan
# paths get their hold repair here in shift mode.
set ::clock_tree_built 1
source $::env(NASSA_SHIFT_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
source $::env(NASSA_FLOW_DIR)/repair_args.tcl
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) {*}[nassa_repair_args hold] -verbose

# Case analysis leaves the scan_en tree without slews in either mode, so the
# design rules are repaired with scan_en free.
source $::env(NASSA_SDC)
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
repair_design -slew_margin 20 -cap_margin 10 -verbose

source $::env(NASSA_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
repair_timing_helper {*}[nassa_repair_args hold]
detailed_placement
check_placement -verbose

# Incremental updates after repair can leave a gcell edge over capacity, so
# the top is routed again in full.
global_route -congestion_iterations 150 \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_final.rpt -verbose
write_guides $::env(RESULTS_DIR)/route.guide
estimate_parasitics -global_routing

source $::env(NASSA_FLOW_DIR)/report_timing.tcl
report_check_types -max_slew -max_capacitance -violators >> $nassa_report
