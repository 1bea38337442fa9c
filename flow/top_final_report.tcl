# ==============================================================================
# top_final_report.tcl : extracted timing of the routed top by corner
# ==============================================================================

# The stock report reads the SPEF once, which leaves fast-corner hold a few
# ps off sign-off, so each corner reads it again.
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

source $::env(NASSA_FLOW_DIR)/report_timing.tcl
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $nassa_report
report_clock_min_period >> $nassa_report
source $::env(NASSA_FLOW_DIR)/top_clock_report.tcl
