# ==============================================================================
# top_eco.tcl : timing ECO of the routed top on extracted wires
# ==============================================================================

set eco_start  [clock seconds]
set eco_dir    $::env(NASSA_ECO_DIR)
set eco_spef   $eco_dir/nassa_dsl.spef
set_thread_count $::env(NUM_CORES)

# Hold at FF must end 10 ps clear at sign-off, which read the port paths into
# the tiles up to 0.4 ps and a path inside the sequencer 1.7 ps worse than
# this session does (run d14).
set margin       13

# Setup of the repaired port paths into the tiles read 4.5 to 6 ps worse at
# sign-off than here, so every repair keeps this much in hand; a buffer that
# gives hold 1 ps at FF takes about 2 ps of setup at SS.
set setup_margin 11

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(NASSA_ECO_IN)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
source $::env(NASSA_FLOW_DIR)/top_route_setup.tcl
source $::env(NASSA_FLOW_DIR)/repair_args.tcl
set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Procedures
# ------------------------------------------------------------------------------

# ASAP7 has one set of extraction rules, so one extraction serves both
# corners, as in the final report.
proc extract_corners {} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::eco_spef
}

# The port budgets count from the mean clock arrival that the constraints
# compute when they are read, so the SPEF is read before them. It is read
# again after them while the netlist still matches it, because a set_load
# read after it is timed wrongly until then.
proc load_spef { } {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::eco_spef
  }
}

proc load_mode { mode { spef 1 } } {
  set ::clock_tree_built 1
  if { $spef } {
    load_spef
  }
  if { $mode == "shift" } {
    source $::env(NASSA_SHIFT_SDC)
  } else {
    source $::env(NASSA_SDC)
  }
  set_propagated_clock [all_clocks]
  if { $spef } {
    load_spef
  }
}

proc worst_path { delay corner } {
  set worst ""
  foreach path [find_timing_paths -path_delay $delay -corner $corner \
                  -group_path_count 1 -endpoint_path_count 1] {
    set slack [get_property $path slack]
    if { $worst == "" || $slack < [lindex $worst 0] } {
      set worst [list $slack [get_full_name [get_property $path endpoint]]]
    }
  }
  return $worst
}

proc pin_name { object } {
  return [get_full_name $object]
}

# Hold ends at the fast corner under the margin, and setup ends at the slow
# corner under zero: {mode check end start slack}
proc paths_to_repair { mode } {
  set rows {}
  foreach {delay corner limit} [list min fast $::margin max slow 0] {
    foreach path [find_timing_paths -path_delay $delay -corner $corner \
                    -group_path_count 5000 -endpoint_path_count 1 -slack_max $limit] {
      set check [expr { $delay == "min" ? "hold" : "setup" }]
      lappend rows [list $mode $check [pin_name [get_property $path endpoint]] \
        [pin_name [get_property $path startpoint]] [get_property $path slack]]
    }
  }
  return $rows
}

proc path_to { end delay corner } {
  set object [get_pins -quiet $end]
  if { $object == "" } {
    set object [get_ports -quiet $end]
  }
  set path [lindex [find_timing_paths -to $object -path_delay $delay -corner $corner \
                      -group_path_count 1 -endpoint_path_count 1] 0]
  if { $path == "" } {
    return [list - -]
  }
  return [list [pin_name [get_property $path startpoint]] [get_property $path slack]]
}

proc timing_summary {} {
  set rows {}
  foreach mode {func shift} {
    load_mode $mode
    foreach corner $::env(CORNERS) {
      lappend rows [list $mode $corner [worst_path max $corner] [worst_path min $corner]]
    }
  }
  return $rows
}

proc instance_places { block } {
  set places [dict create]
  foreach inst [$block getInsts] {
    dict set places [$inst getName] \
      [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $places
}

# A net changes when a pin is added or removed, or its cell moves or is resized.
proc net_pins { block places } {
  set pins [dict create]
  foreach net [$block getNets] {
    if { [$net isSpecial] || [$net getSigType] in {POWER GROUND} } {
      continue
    }
    set terms {}
    foreach iterm [$net getITerms] {
      set name [[$iterm getInst] getName]
      lappend terms [list $name [[$iterm getMTerm] getName] [dict get $places $name]]
    }
    dict set pins [$net getName] [lsort $terms]
  }
  return $pins
}

proc fmt_ps { value } {
  if { $value == "" } {
    return "-"
  }
  return [format "%+.1f" $value]
}

# ------------------------------------------------------------------------------
# Timing before
# ------------------------------------------------------------------------------

extract_corners
set before [timing_summary]

set repaired {}
foreach mode {func shift} {
  load_mode $mode
  lappend repaired {*}[paths_to_repair $mode]
}

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

set places_filled [instance_places $block]
remove_fillers
set places_before [instance_places $block]
set pins_before   [net_pins $block $places_before]
set fill_masters  {}
dict for {name place} $places_filled {
  if { ![dict exists $places_before $name] } {
    dict set fill_masters [lindex $place 0] 1
  }
}
global_route -start_incremental

# Delay cells in front of the clock gates, trimmed on the extracted wires
load_mode func
source $::env(NASSA_FLOW_DIR)/top_clock_trunk.tcl
clock_pads_eco

# Case analysis leaves the scan_en tree without slews in either mode, so the
# design rules are repaired with scan_en free. The SPEF is not read again
# once the netlist has changed.
load_mode func 0
unset_case_analysis [get_ports scan_en]
repair_design -verbose

# The functional mode is repaired first, since only there does setup bind.
# Shift mode then takes the scan paths that remain, and setup is checked once
# more in the functional mode. Ends that meet the margin get nothing in hand.
load_mode func 0
repair_timing -setup -setup_margin $setup_margin {*}[nassa_repair_args fixed] -verbose
repair_timing -hold -hold_margin $margin -setup_margin $setup_margin \
  {*}[nassa_repair_args hold fixed] -verbose

load_mode shift 0
repair_timing -hold -hold_margin $margin -setup_margin $setup_margin \
  {*}[nassa_repair_args hold fixed] -verbose

load_mode func 0
repair_timing -setup -setup_margin $setup_margin {*}[nassa_repair_args fixed] -verbose

# ------------------------------------------------------------------------------
# Placement of new and resized cells
# ------------------------------------------------------------------------------

# Unchanged cells are locked, so that only new and resized cells move.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [$inst getPlacementStatus] == "PLACED" && [dict exists $places_before $name]
       && [dict get $places_before $name] == [list [[$inst getMaster] getName] \
            {*}[$inst getLocation] [$inst getOrient]] } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# ------------------------------------------------------------------------------
# Incremental route
# ------------------------------------------------------------------------------

set places_after [instance_places $block]
set pins_after   [net_pins $block $places_after]
set changed_nets {}
dict for {name terms} $pins_after {
  if { ![dict exists $pins_before $name] || [dict get $pins_before $name] != $terms } {
    lappend changed_nets $name
    set wire [[$block findNet $name] getWire]
    if { $wire != "NULL" } {
      odb::dbWire_destroy $wire
    }
  }
}
puts "ECO: [llength $changed_nets] nets rerouted"

global_route -end_incremental
set drc_report $eco_dir/drc.rpt
detailed_route -output_drc $drc_report -or_seed $::env(OR_SEED) \
  -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1

# Rerouted long nets can break antenna rules again.
if { [repair_antennas] } {
  detailed_route -output_drc $drc_report -or_seed $::env(OR_SEED) \
    -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1
}
check_antennas -report_file $eco_dir/antennas.rpt

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

set violations 0
if { [file exists $drc_report] } {
  set channel [open $drc_report]
  foreach line [split [read $channel] "\n"] {
    if { [string match "violation type*" $line] } {
      incr violations
    }
  }
  close $channel
}

# ------------------------------------------------------------------------------
# Timing after
# ------------------------------------------------------------------------------

extract_corners
set after [timing_summary]

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

set out [open $eco_dir/eco.rpt w]
puts $out "ECO of nassa_dsl, hold margin $margin ps, setup margin $setup_margin ps, [expr { [clock seconds] - $eco_start }] s"
puts $out ""
puts $out "Worst slack (ps), extracted, with the end of the worst path after the ECO"
puts $out [format "%-6s %-6s %9s %9s %9s %9s  %-40s %s" mode corner setup_in setup_out \
  hold_in hold_out "setup end" "hold end"]
foreach row_before $before row_after $after {
  lassign $row_before mode corner setup_before hold_before
  lassign $row_after  -    -      setup_after  hold_after
  puts $out [format "%-6s %-6s %9s %9s %9s %9s  %-40s %s" $mode $corner \
    [fmt_ps [lindex $setup_before 0]] [fmt_ps [lindex $setup_after 0]] \
    [fmt_ps [lindex $hold_before 0]] [fmt_ps [lindex $hold_after 0]] \
    [lindex $setup_after 1] [lindex $hold_after 1]]
}

puts $out ""
puts $out "Repaired paths: hold at fast under $margin ps, setup at slow under 0 ps"
puts $out [format "%-5s %-5s %9s %9s  %-40s %s" mode check before after start end]
set current ""
foreach row [lsort -index 0 [lsort -real -index 4 $repaired]] {
  lassign $row mode check end start slack
  if { $mode != $current } {
    load_mode $mode
    set current $mode
  }
  if { $check == "hold" } {
    lassign [path_to $end min fast] start_after slack_after
  } else {
    lassign [path_to $end max slow] start_after slack_after
  }
  puts $out [format "%-5s %-5s %9s %9s  %-40s %s" $mode $check [fmt_ps $slack] \
    [fmt_ps $slack_after] $start $end]
}

set added [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { ![dict exists $places_before [$inst getName]] && ![dict exists $fill_masters $master] } {
    dict incr added $master
  }
}
set resized 0
dict for {name place} $places_before {
  set inst [$block findInst $name]
  if { $inst != "NULL" && [[$inst getMaster] getName] != [lindex $place 0] } {
    incr resized
  }
}
puts $out ""
puts $out "Cells added"
set total 0
foreach master [lsort [dict keys $added]] {
  puts $out [format "%-32s %5d" $master [dict get $added $master]]
  incr total [dict get $added $master]
}
puts $out [format "%-32s %5d" total $total]
puts $out [format "%-32s %5d" resized $resized]
puts $out [format "%-32s %5d" "nets rerouted" [llength $changed_nets]]
puts $out ""
puts $out "Router violations after the incremental route: $violations"
close $out

write_db $::env(NASSA_ECO_OUT)
