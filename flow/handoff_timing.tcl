# ==============================================================================
# handoff_timing.tcl : reference pins and port slack of a routed level
# ==============================================================================

proc handoff_line { args } {
  puts "HANDOFF [join $args]"
}

# Worst slack of one check over the paths that the options select
proc worst_path { delay args } {
  set ends [find_timing_paths -path_delay $delay -group_path_count 1 -endpoint_path_count 1 \
    -sort_by_slack {*}$args]
  if { [llength $ends] == 0 } {
    return none
  }
  set end [lindex $ends 0]
  list [format %.3f [get_property $end slack]] [get_full_name [get_property $end startpoint]] \
    [get_full_name [get_property $end endpoint]]
}

source [file join [file dirname [info script]] timing_common.tcl]

set corners $::env(HANDOFF_CORNERS)

# ------------------------------------------------------------------------------
# Design and parasitics
# ------------------------------------------------------------------------------
read_db $::env(HANDOFF_ODB)

define_corners {*}$corners
foreach corner $corners {
  foreach lib $::env(HANDOFF_LIBS_$corner) {
    read_liberty -corner $corner $lib
  }
  read_spef -corner $corner $::env(HANDOFF_SPEF)
}

# A driver without loads has no wire, so no SPEF names its net.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set kind ""
set loaded 0
set partial 0
foreach line [split $annotation "\n"] {
  if { [regexp {^Found \d+ unannotated drivers} $line] } {
    set kind unannotated
    continue
  }
  if { [regexp {^Found \d+ partially unannotated drivers} $line] } {
    set kind partial
    continue
  }
  set name [string map {\\[ [ \\] ]} [string trim $line]]
  if { $kind == "" || $name == "" } {
    continue
  }
  if { $kind == "partial" } {
    incr partial
    continue
  }
  set pin [get_pins -quiet [string map {[ \\[ ] \\] * \\* ? \\?} $name]]
  if { $pin == "" || [load_count $pin] > 0 } {
    incr loaded
  }
}
handoff_line annotation $loaded $partial

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------
# The project's SDC resolves its reference pins from the built tree. A
# hand-off SDC must set the same without the helper, so the flag stays unset.
if { $::env(HANDOFF_TREE_FLAG) } {
  set ::clock_tree_built 1
}
read_sdc $::env(HANDOFF_SDC)
handoff_line helper [expr { [info commands at_mean_arrival] == "" ? "absent" : "present" }]

# A load set after the SPEF is timed wrongly until the SPEF is read again.
foreach corner $corners {
  read_spef -corner $corner $::env(HANDOFF_SPEF)
}

# ------------------------------------------------------------------------------
# Reference pins and mean arrival
# ------------------------------------------------------------------------------
set pins $::env(HANDOFF_PINS)
foreach variable $::env(HANDOFF_ARRIVALS) {
  set words [set ::$variable]
  set clock [lindex $words [expr { [lsearch -exact $words -clock] + 1 }]]
  set at [lsearch -exact $words -reference_pin]
  if { $at < 0 } {
    handoff_line arrival $variable $clock none
    continue
  }
  set pin [lindex $words [expr { $at + 1 }]]
  set name [get_full_name $pin]
  set found [llength [get_pins -quiet [list $name]]]
  handoff_line arrival $variable $clock $found $name
  foreach corner $corners {
    handoff_line mean $clock $corner [format %.3f [mean_clock_arrival $clock $corner]]
  }
  lappend pins $name
}

# With one corner, the clock arrival at each reference pin, early and late
if { [llength $corners] == 1 } {
  foreach name $pins {
    set pin [get_pins -quiet [list $name]]
    if { [llength $pin] != 1 } {
      handoff_line pin $name none
      continue
    }
    handoff_line pin $name [format %.3f [get_property $pin arrival_min_rise]] \
      [format %.3f [get_property $pin arrival_max_rise]]
  }
}

# ------------------------------------------------------------------------------
# Slack
# ------------------------------------------------------------------------------
set inputs [all_inputs -no_clocks]
set outputs [all_outputs]
foreach corner $corners {
  foreach {check delay} {setup max hold min} {
    handoff_line slack $corner $check all {*}[worst_path $delay -corner $corner]
    handoff_line slack $corner $check inputs {*}[worst_path $delay -corner $corner -from $inputs]
    handoff_line slack $corner $check outputs {*}[worst_path $delay -corner $corner -to $outputs]
  }
}

handoff_line end
