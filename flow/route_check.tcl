# ==============================================================================
# route_check.tcl : repair on global-route parasitics, fresh route
# ==============================================================================

# Functional repair on global-route parasitics, in place of the stock one,
# so that hold repair can use the hold buffers (see cts_repair.tcl)
set ::clock_tree_built 1
source $::env(NASSA_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
global_route -start_incremental
repair_design -verbose
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
global_route -start_incremental
repair_timing -setup -setup_margin 0 -repair_tns 100 -verbose
set hold_cells [get_lib_cells HB*xp67_ASAP7_75t_*]
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose

# The functional mode holds scan_en low, so the paths from scan_in to the
# chain heads get their hold repair here in shift mode.
source $::env(NASSA_SHIFT_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
set_dont_use $hold_cells
detailed_placement
global_route -end_incremental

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
