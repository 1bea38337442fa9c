# ==============================================================================
# nassa_dsl_shift.sdc : top constraints, scan shift mode
# ==============================================================================

# Both clocks at the shift rate
create_clock -name clk        -period 10000 [get_ports clk]
create_clock -name fabric_clk -period 10000 [get_ports fabric_clk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Shift mode holds scan_en high, so every chain mux selects its scan input
set_case_analysis 1 [get_ports scan_en]

# Port budgets (ps)
set compute_in_max   3000
set compute_out_max  3000
set fabric_in_max    3000
set fabric_out_max   3000

# Crossing bound (ps)
set crossing_max     889

source [file join [file dirname [info script]] nassa_dsl_ports.sdc]
