# ==============================================================================
# route_check.tcl : repair on global-route parasitics, fresh route
# ==============================================================================

# Functional repair on global-route parasitics, in place of the stock one,
# so that hold repair can use the hold buffers (see cts_repair.tcl)
set ::clock_tree_built 1
source $::env(NASSA_FLOW_DIR)/repair_args.tcl
source $::env(NASSA_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
global_route -start_incremental
repair_design -verbose
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
global_route -start_incremental
# The top's registers, from which its input budgets count, take their clock
# some 70 ps after the tile's, so the stream inputs are repaired against 20 ps
# more than their budget (specification, section 13.4).
set_input_delay {*}$outside -max [expr { $stream_in_max + 20 }] $stream_inputs
repair_timing -setup -setup_margin 0 -repair_tns 100 -verbose
set_input_delay {*}$outside -max $stream_in_max $stream_inputs
set hold_cells [get_lib_cells HB*xp67_ASAP7_75t_*]
unset_dont_use $hold_cells

# A port buffer turned into a delay cell slows every load of its port, the
# setup-critical ones too (site_in_valid lost 28 ps so), so hold repair
# leaves the port buffers as they are and delays the short branches instead.
set port_buffers [get_cells -quiet {input* output*}]
set_dont_touch $port_buffers
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) {*}[nassa_repair_args hold] -verbose

# The top reaches the stream and reset inputs with little delay at the fast
# corner, and a delay that it adds there slows every load of the pin, so the
# tile keeps 20 ps of hold in hand at those inputs on its short branches
# (release 1.3's tile kept 23 to 46 ps there, and its top needed 852 hold
# buffers; with 8 to 18 ps the top needed 2,174 and missed setup). The pass
# leaves 30 ps of setup in hand, since the top's input budget follows.
set_input_delay {*}$outside -min -20 [concat $stream_inputs $spine_inputs]
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -setup_margin 30 {*}[nassa_repair_args hold] -verbose
set_input_delay {*}$outside -min 0 [concat $stream_inputs $spine_inputs]

# The functional mode holds scan_en low, so the paths from scan_in to the
# chain heads get their hold repair here in shift mode.
source $::env(NASSA_SHIFT_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) {*}[nassa_repair_args hold] -verbose
unset_dont_touch $port_buffers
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
