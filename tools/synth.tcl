# ==============================================================================
# synth.tcl : gatesyn synthesis of one level
# ==============================================================================

lassign $argv top out_dir sdc vts threads
set options   [lrange $argv 5 end]
set blackbox  {}
set parameter {}
set leak_price {}
set max_slvt  100
set files     {}
while {[llength $options]} {
  set options [lassign $options word]
  switch -- $word {
    -blackbox   { set options [lassign $options value]; lappend blackbox $value }
    -parameter  { set options [lassign $options value]; lappend parameter $value }
    -leak_price { set options [lassign $options leak_price] }
    -max_slvt   { set options [lassign $options max_slvt] }
    default     { lappend files $word }
  }
}

file mkdir $out_dir
set_thread_count $threads

# ------------------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------------------
# Slow corner. The first Vt named gives the units and the flops.
set lib_dir $env(FLOW_HOME)/platforms/asap7/lib/NLDM
set lef_dir $env(FLOW_HOME)/platforms/asap7/lef
set tags    {LVT L RVT R SLVT SL}

foreach vt $vts {
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
foreach vt $vts {
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
}

read_lef -tech $lef_dir/asap7_tech_1x_201209.lef
foreach vt $vts {
  set tag [dict get $tags $vt]
  read_lef -library $lef_dir/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
flow_source $env(FLOW_HOME)/platforms/asap7/setRC.tcl

# ------------------------------------------------------------------------------
# Cells barred
# ------------------------------------------------------------------------------
# Only flops with a scan twin (DFFHQN to SDFH) may be used, since the layout
# swaps them for scan flops. Scan flops themselves come in at that swap.
set_dont_use {
  *x1p*_ASAP7* *xp*_ASAP7*
  DFFHQx4_* DFFLQx4_* DFFLQN* DFFASRHQN* DHL* DLL*
  SDF* ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8*
}
foreach vt [lrange $vts 1 end] {
  set_dont_use DFF*_ASAP7_75t_[dict get $tags $vt]
}

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------
set read_options [list -top $top]
foreach module $blackbox  { lappend read_options -blackbox $module }
foreach value  $parameter { lappend read_options -parameter $value }
read_rtl {*}$read_options {*}$files

# Registers pair by name with the RTL, constant and equal ones included
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

if {$leak_price ne ""} {
  set_layout_estimate -figures [list leak_price $leak_price]
}

read_sdc -read_dir /opt/signoff -read_dir [file dirname $sdc] $sdc

# Instantiated clock gates stay, also those always enabled
set gates [get_cells -hierarchical -quiet -filter "ref_name =~ ICG*_ASAP7_75t_*"]
if {[llength $gates]} { set_dont_touch $gates }

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------
synthesize -stages $out_dir/stages

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------
report_results                  > $out_dir/results.txt
report_cell_usage               > $out_dir/cells.txt
report_estimate -path_count 4   > $out_dir/estimate.txt
report_checks -path_count 20    > $out_dir/paths.txt
report_check_types -violators   > $out_dir/electrical.txt

# Cells by Vt flavour, flops and clock gates
set counts [dict create L 0 R 0 SL 0 flops 0 gates 0 boxes 0 total 0]
set area 0.0
foreach cell [get_cells *] {
  set name [get_property $cell ref_name]
  if {[lsearch -exact $blackbox $name] >= 0} { dict incr counts boxes; continue }
  set area [expr {$area + [get_property $cell area]}]
  dict incr counts total
  if {[regexp {_ASAP7_75t_(SL|L|R)$} $name -> tag]} { dict incr counts $tag }
  if {[string match DFF* $name]} { dict incr counts flops }
  if {[string match ICG* $name]} { dict incr counts gates }
}
set total [dict get $counts total]
set share [expr {$total ? 100.0 * [dict get $counts SL] / $total : 0.0}]
set report [open $out_dir/summary.txt w]
puts $report [format "%-16s %s" top $top]
puts $report [format "%-16s %d" cells $total]
puts $report [format "%-16s %d" black_boxes [dict get $counts boxes]]
puts $report [format "%-16s %d" flops [dict get $counts flops]]
puts $report [format "%-16s %d" clock_gates [dict get $counts gates]]
puts $report [format "%-16s %d" lvt [dict get $counts L]]
puts $report [format "%-16s %d" rvt [dict get $counts R]]
puts $report [format "%-16s %d" slvt [dict get $counts SL]]
puts $report [format "%-16s %.1f" slvt_pct $share]
puts $report [format "%-16s %.1f" area_um2 $area]
puts $report [format "%-16s %.1f" wns_ps [worst_slack -max]]
close $report

if {$share > $max_slvt} {
  puts stderr [format "synth.tcl: SLVT share %.1f%% is over %s%%" $share $max_slvt]
  exit 1
}

# ------------------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------------------
write_netlist $out_dir/$top.v
write_register_record $out_dir/registers.tsv
