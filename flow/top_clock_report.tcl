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
# A session holds both corners, so the late arrival is the slow corner's and
# the early one the fast corner's.
proc nassa_arrival { pins edge } {
  set sum 0.0
  set count 0
  foreach pin $pins {
    set sum [expr { $sum + [get_property $pin arrival_${edge}_rise] }]
    incr count
  }
  return [expr { $count ? $sum / $count : 0.0 }]
}

set out [open $nassa_clock_report a]
puts $out ""
puts $out "clk arrival at the pins without the tile's own tree (ps)"
puts $out [format "%-8s %10s %10s %10s %10s %10s %10s" column north_max south_max spine_max \
  north_min south_min spine_min]
for { set column 0 } { [llength [get_cells -quiet "gen_col\\\[$column\\\].u_north"]] > 0 } { incr column } {
  set north [get_pins "gen_col\\\[$column\\\].u_north/clk"]
  set south [get_pins "gen_col\\\[$column\\\].u_south/clk"]
  set spine [get_pins -quiet "gen_col\\\[$column\\\].u_link.*/CLK"]
  set row [list $column]
  foreach edge {max min} {
    lappend row [nassa_arrival $north $edge] [nassa_arrival $south $edge] [nassa_arrival $spine $edge]
  }
  puts $out [format "%-8s %10.1f %10.1f %10.1f %10.1f %10.1f %10.1f" {*}$row]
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
