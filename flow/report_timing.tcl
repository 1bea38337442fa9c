# ==============================================================================
# report_timing.tcl : slow-corner setup by unit after a placement step
# ==============================================================================

# ORFS sources a hook inside a procedure whose env_var names the hook.
set nassa_stage place
if { [info exists env_var] } {
  regexp {^(?:PRE|POST)_(.*)_TCL$} $env_var -> nassa_stage
  set nassa_stage [string tolower $nassa_stage]
}
set nassa_report $::env(REPORTS_DIR)/nassa_${nassa_stage}_timing.rpt

proc nassa_unit { pin } {
  set inst [get_cells -quiet -of_objects $pin]
  if { $inst == "" } {
    return port
  }
  set name [get_full_name $inst]
  if { $name == "" } {
    return port
  }
  regexp {^\\?([A-Za-z][A-Za-z0-9_]*)} $name -> name
  if { [string match _* $name] || [string match {[0-9]*} $name] } {
    return glue
  }
  return $name
}

set corner slow
set paths [find_timing_paths -path_delay max -group_path_count 2000 -endpoint_path_count 1 \
  -sort_by_slack -corner $corner]

set pairs [dict create]
foreach path $paths {
  set slack [get_property $path slack]
  if { $slack >= 0 } {
    continue
  }
  set key "[nassa_unit [get_property $path startpoint]] -> [nassa_unit [get_property $path endpoint]]"
  if { [dict exists $pairs $key] } {
    lassign [dict get $pairs $key] count worst
    dict set pairs $key [list [incr count] [expr { min($worst, $slack) }]]
  } else {
    dict set pairs $key [list 1 $slack]
  }
}

set out [open $nassa_report w]
puts $out "stage $nassa_stage, corner $corner, setup"
puts $out ""
puts $out [format "%-44s %8s %10s" "start unit -> end unit" failing worst_ps]
foreach key [lsort [dict keys $pairs]] {
  lassign [dict get $pairs $key] count worst
  lappend rows [list $key $count $worst]
}
if { [info exists rows] } {
  foreach row [lsort -real -index 2 $rows] {
    puts $out [format "%-44s %8d %10.1f" {*}$row]
  }
  unset rows
}
puts $out ""
close $out

report_wns -digits 1 >> $nassa_report
report_tns -digits 1 >> $nassa_report
report_checks -path_delay max -group_path_count 10 -corner $corner -format end >> $nassa_report
report_checks -path_delay max -group_path_count 3 -corner $corner -fields {slew capacitance fanout} >> $nassa_report
report_checks -path_delay min -group_path_count 3 -corner fast -format end >> $nassa_report
