# ==============================================================================
# nassa_tile_func.sdc : tile constraints, functional mode
# ==============================================================================

# Compute clock
create_clock -name clk -period 889 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Scan shift is off in functional mode, so the chains' muxes select the data path
set_case_analysis 0 [get_ports scan_en]

# Port budgets (ps)
set stream_in_max   505
set stream_out_max  460
set spine_in_max    444
set spine_out_max   444
set scan_in_max     505
set scan_out_max    460

source [file join [file dirname [info script]] nassa_tile_ports.sdc]
