# ==============================================================================
# top_clock_report.tcl : tile pins against the spine registers
# ==============================================================================

# The tile's internal tree is counted from its models, so the latency at a
# tile clock pin is compared with the spine registers after that delay.
set nassa_clock_report $::env(REPORTS_DIR)/nassa_clock.rpt
set out [open $nassa_clock_report w]
puts $out "clock arrival, tile pins and top registers"
close $out

foreach corner $::env(CORNERS) {
  report_clock_latency -clock clk -corner $corner -include_internal_latency -digits 1 >> $nassa_clock_report
  report_clock_skew -setup -clock clk -corner $corner -include_internal_latency -digits 1 >> $nassa_clock_report
  report_clock_skew -hold -clock clk -corner $corner -include_internal_latency -digits 1 >> $nassa_clock_report
}

# tile pins against their column's spine registers
source $::env(NASSA_FLOW_DIR)/top_clock_trunk.tcl
set out [open $nassa_clock_report a]
puts $out ""
puts $out "clk arrival at the pins without the tile's own tree (ps)"
puts $out [format "%-8s %10s %10s %10s %10s %10s %10s" column north_max south_max spine_max \
  north_min south_min spine_min]
foreach column [clock_columns] {
  set north [get_pins "gen_col\\\[$column\\\].u_north/clk"]
  set south [get_pins "gen_col\\\[$column\\\].u_south/clk"]
  set spine [get_pins -quiet "gen_col\\\[$column\\\].u_link.*/CLK"]
  set row [list $column]
  foreach edge {max min} {
    lappend row [clock_mean_arrival $north $edge] [clock_mean_arrival $south $edge] \
      [clock_mean_arrival $spine $edge]
  }
  puts $out [format "%-8s %10.1f %10.1f %10.1f %10.1f %10.1f %10.1f" {*}$row]
}

# Tile registers count from the pin with the tile's own tree, from its
# Liberty at the pin's slew and derated as the constraints derate cells.
puts $out ""
puts $out "mean clk arrival at tile registers and top registers (ps), late at slow, early at fast"
puts $out [format "%-8s %8s %8s %8s %8s %8s %8s %8s %8s" group tiles_ss top_ss diff_ss \
  tiles_ff top_ff diff_ff tree_ss tree_ff]
foreach group [clock_groups] {
  lassign [clock_group_pins $group] tiles sinks
  set row [list $group]
  foreach edge {max min} {
    set tile [clock_tile_arrival $tiles $edge]
    set top [clock_mean_arrival $sinks $edge]
    lappend row $tile $top [expr { $top - $tile }]
  }
  set pin [lindex $tiles 0]
  lappend row [clock_tile_insertion $pin max] [clock_tile_insertion $pin min]
  puts $out [format "%-8s %8.1f %8.1f %+8.1f %8.1f %8.1f %+8.1f %8.1f %8.1f" {*}$row]
}
close $out

# The spine's last reset register and each tile's reset pin must hold at the
# fast corner, where the tile's tree is shortest against the spine's.
report_checks -path_delay min -corner fast -through [get_pins -hierarchical -quiet */rst_n] \
  -group_path_count 12 -format end >> $nassa_clock_report
report_checks -path_delay min -corner fast -through [get_pins -hierarchical -quiet */rst_n] \
  -format full_clock_expanded >> $nassa_clock_report
report_checks -path_delay max -corner slow -through [get_pins -hierarchical -quiet */rst_n] \
  -group_path_count 12 -format end >> $nassa_clock_report
