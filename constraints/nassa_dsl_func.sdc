# ==============================================================================
# nassa_dsl_func.sdc : top constraints, functional mode
# ==============================================================================

# Compute and fabric clocks
create_clock -name clk        -period 889  [get_ports clk]
create_clock -name fabric_clk -period 2000 [get_ports fabric_clk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Scan shift is off in functional mode, so the chains' muxes select the data path
set_case_analysis 0 [get_ports scan_en]

# Port budgets (ps)
set compute_in_max   444
set compute_out_max  400
set fabric_in_max    800
set fabric_out_max   800

# Crossing bound (ps)
set crossing_max     889

source [file join [file dirname [info script]] nassa_dsl_ports.sdc]
