# ==============================================================================
# nassa_tile_shift.sdc : tile constraints, scan shift mode
# ==============================================================================

# Compute clock at the shift rate
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Shift mode holds scan_en high, so every chain mux selects its scan input
set_case_analysis 1 [get_ports scan_en]

# Port budgets (ps)
set stream_in_max   3000
set stream_out_max  3000
set spine_in_max    3000
set spine_out_max   3000
set scan_in_max     3000
set scan_out_max    3000

source [file join [file dirname [info script]] nassa_tile_ports.sdc]
