# ==============================================================================
# handoff_timing.tcl : port slack of one level at one corner and mode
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

# Worst slack at every endpoint of the paths that the options select
proc endpoint_slacks { check delay group args } {
  foreach end [find_timing_paths -path_delay $delay -group_path_count 1000000 -endpoint_path_count 1 {*}$args] {
    handoff_line endpoint $check $group [format %.3f [get_property $end slack]] \
      [get_full_name [get_property $end endpoint]]
  }
}

source [file join [file dirname [info script]] timing_common.tcl]

# ------------------------------------------------------------------------------
# Design and parasitics
# ------------------------------------------------------------------------------
foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}

# The project's side reads the routed layout as sign-off does, the hand-off
# side the hand-off netlist as an integrator does.
if { $::env(HANDOFF_DEF) != "" } {
  foreach lef $::env(HANDOFF_LEFS) {
    read_lef $lef
  }
  read_def $::env(HANDOFF_DEF)
} else {
  read_verilog $::env(HANDOFF_NETLIST)
  link_design $::env(HANDOFF_DESIGN)
}
read_spef $::env(HANDOFF_SPEF)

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
# The project's SDC resolves its reference pins from the built tree, as the
# sign-off command has it. A hand-off SDC must set the same without the
# helper, so the flag stays unset there.
if { $::env(HANDOFF_TREE_FLAG) } {
  set ::clock_tree_built 1
}
read_sdc $::env(HANDOFF_SDC)
handoff_line helper [expr { [info commands at_mean_arrival] == "" ? "absent" : "present" }]

# ------------------------------------------------------------------------------
# Reference pins and mean arrival
# ------------------------------------------------------------------------------
foreach variable $::env(HANDOFF_ARRIVALS) {
  set words [set ::$variable]
  set clock [lindex $words [expr { [lsearch -exact $words -clock] + 1 }]]
  set at [lsearch -exact $words -reference_pin]
  if { $at < 0 } {
    handoff_line arrival $variable $clock none
    continue
  }
  set name [get_full_name [lindex $words [expr { $at + 1 }]]]
  handoff_line arrival $variable $clock [llength [get_pins -quiet [list $name]]] $name
  handoff_line mean $clock [format %.3f [mean_clock_arrival $clock]]
}

# ------------------------------------------------------------------------------
# Slack
# ------------------------------------------------------------------------------
set inputs [all_inputs -no_clocks]
set outputs [all_outputs]
foreach {check delay} {setup max hold min} {
  handoff_line slack $check all {*}[worst_path $delay]
  handoff_line slack $check inputs {*}[worst_path $delay -from $inputs]
  handoff_line slack $check outputs {*}[worst_path $delay -to $outputs]
  endpoint_slacks $check $delay inputs -from $inputs
  endpoint_slacks $check $delay outputs -to $outputs
}

# Early and late clock arrival at each reference pin. Only after a timing
# update: OpenSTA 3.1.0 crashes on a pin's arrival property before one.
foreach variable $::env(HANDOFF_ARRIVALS) {
  set words [set ::$variable]
  set at [lsearch -exact $words -reference_pin]
  if { $at < 0 } {
    continue
  }
  set pin [lindex $words [expr { $at + 1 }]]
  handoff_line reference $variable [format %.3f [get_property $pin arrival_min_rise]] \
    [format %.3f [get_property $pin arrival_max_rise]]
}

handoff_line end
