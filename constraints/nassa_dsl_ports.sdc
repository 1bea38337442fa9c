# ==============================================================================
# nassa_dsl_ports.sdc : top drivers, loads, derates, budgets and crossings
# ==============================================================================

# Scan chains: the last one holds the fabric_clk flops
set fabric_chain [expr {[llength [get_ports {scan_in[*]}]] - 1}]
set compute_scan_in  {}
set compute_scan_out {}
for {set chain 0} {$chain < $fabric_chain} {incr chain} {
  lappend compute_scan_in  "scan_in\[$chain\]"
  lappend compute_scan_out "scan_out\[$chain\]"
}

# Port groups
set compute_inputs  [get_ports [concat {cmd_valid cmd_data[*] site_req_ready[*] site_in_valid[*] site_in_data[*] site_out_ready[*] scan_en} $compute_scan_in]]
set compute_outputs [get_ports [concat {cmd_ready site_req_valid[*] site_req_tile[*] site_req_site[*] site_flush site_in_ready[*] site_out_valid[*] site_out_data[*]} $compute_scan_out]]
set fabric_inputs   [get_ports [list fabric_rst_n ahb_sel {ahb_addr[*]} {ahb_trans[*]} ahb_write {ahb_size[*]} {ahb_burst[*]} {ahb_prot[*]} ahb_mastlock {ahb_wdata[*]} ahb_ready "scan_in\[$fabric_chain\]"]]
set fabric_outputs  [get_ports [list ahb_readyout {ahb_rdata[*]} ahb_resp irq "scan_out\[$fabric_chain\]"]]

# Drivers and loads
if {![info exists no_driving_cell]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]
set_load 8 [get_ports {ahb_readyout ahb_rdata[*] ahb_resp irq}]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# Budgets from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set compute [at_mean_arrival clk]
set fabric  [at_mean_arrival fabric_clk]

set_input_delay  {*}$compute -min 0                $compute_inputs
set_input_delay  {*}$compute -max $compute_in_max  $compute_inputs
set_output_delay {*}$compute -min 0                $compute_outputs
set_output_delay {*}$compute -max $compute_out_max $compute_outputs

set_input_delay  {*}$fabric  -min 0                $fabric_inputs
set_input_delay  {*}$fabric  -max $fabric_in_max   $fabric_inputs
set_output_delay {*}$fabric  -min 0                $fabric_outputs
set_output_delay {*}$fabric  -max $fabric_out_max  $fabric_outputs

# Crossings
# rst_n is asynchronous and enters only through the three-flop synchronizer,
# so its skew to that first stage is bounded and its hold check is dropped
set_max_delay $crossing_max -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# clk and fabric_clk are asynchronous. Every crossing lands on a synchronizer
# or on a bundle held until its synchronized strobe arrives, so each path is
# bounded to one clk period instead of being timed as a transfer
set_max_delay $crossing_max -ignore_clock_latency -from [get_clocks clk] -to [get_clocks fabric_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks fabric_clk]

# Same bound in the fabric to compute direction
set_max_delay $crossing_max -ignore_clock_latency -from [get_clocks fabric_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks fabric_clk] -to [get_clocks clk]
