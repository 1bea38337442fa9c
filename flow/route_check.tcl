# ==============================================================================
# route_check.tcl : shift hold, slew margin and a fresh global route
# ==============================================================================

# The flow times the functional mode, where scan_en is held low, so the paths
# from scan_in to the chain heads get their hold repair here in shift mode.
set ::clock_tree_built 1
source $::env(NASSA_SHIFT_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose

# Case analysis leaves the scan_en tree without slews in either mode, and its
# extracted slews came out 4% over the slow corner's limit, so the design
# rules are repaired with scan_en free and with room to spare.
source $::env(NASSA_SDC)
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
repair_design -slew_margin 20 -cap_margin 10 -verbose
detailed_placement
check_placement -verbose

source $::env(NASSA_SDC)
set_propagated_clock [all_clocks]

# Incremental updates after repair can leave a gcell edge over capacity, so
# the repaired tile is routed again in full. Without -allow_congestion any
# overflow stops the stage here, ahead of detailed routing.
global_route -congestion_iterations 50 \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_final.rpt -verbose
write_guides $::env(RESULTS_DIR)/route.guide
estimate_parasitics -global_routing

source $::env(NASSA_FLOW_DIR)/report_timing.tcl
report_clock_skew -setup >> $nassa_report
report_check_types -max_slew -max_capacitance -violators >> $nassa_report
