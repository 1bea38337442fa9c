# ==============================================================================
# nassa_tile_ports.sdc : tile drivers, loads, derates and port budgets
# ==============================================================================

# Port groups
set stream_inputs   [get_ports {site_in_valid site_in_data[*] site_out_ready}]
set stream_outputs  [get_ports {site_in_ready site_out_valid site_out_data[*]}]
set spine_inputs    [get_ports rst_n]
set spine_outputs   [get_ports {tile_done tile_saturated}]
set scan_inputs     [get_ports {scan_en scan_in[*]}]
set scan_outputs    [get_ports {scan_out[*]}]

# Drivers and loads
if {![info exists no_driving_cell]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# Budgets from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

set_input_delay  {*}$outside -min 0               $stream_inputs
set_input_delay  {*}$outside -max $stream_in_max  $stream_inputs
set_output_delay {*}$outside -min 0               $stream_outputs
set_output_delay {*}$outside -max $stream_out_max $stream_outputs

set_input_delay  {*}$outside -min 0               $spine_inputs
set_input_delay  {*}$outside -max $spine_in_max   $spine_inputs
set_output_delay {*}$outside -min 0               $spine_outputs
set_output_delay {*}$outside -max $spine_out_max  $spine_outputs

set_input_delay  {*}$outside -min 0               $scan_inputs
set_input_delay  {*}$outside -max $scan_in_max    $scan_inputs
set_output_delay {*}$outside -min 0               $scan_outputs
set_output_delay {*}$outside -max $scan_out_max   $scan_outputs
