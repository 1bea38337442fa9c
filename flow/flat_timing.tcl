# ==============================================================================
# flat_timing.tcl : flat timing and clock arrival at one corner
# ==============================================================================

proc flat_line { args } {
  puts "FLAT [join $args]"
}

proc leaf_name { object } {
  lindex [split [get_full_name $object] /] end
}

# Worst path of one kind, as slack, startpoint and endpoint
proc worst_path { delay args } {
  if { [lindex $args 0] == "-through" && [llength [lindex $args 1]] == 0 } {
    return none
  }
  set ends [find_timing_paths -path_delay $delay -group_path_count 1 -endpoint_path_count 1 \
    -sort_by_slack {*}$args]
  if { [llength $ends] == 0 } {
    return none
  }
  set end [lindex $ends 0]
  list [format %.2f [get_property $end slack]] [get_full_name [get_property $end startpoint]] \
    [get_full_name [get_property $end endpoint]]
}

set out $::env(FLAT_OUT)

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------
foreach lib $::env(FLAT_LIBS) {
  read_liberty $lib
}
foreach netlist $::env(FLAT_NETLISTS) {
  read_verilog $netlist
}
link_design $::env(FLAT_TOP)
flat_line cells [llength [get_cells -hierarchical *]]

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------
read_spef $::env(FLAT_SPEF)

set blocks {}
if { $::env(FLAT_BLOCK) != "" } {
  set blocks [get_cells -quiet -filter "ref_name == $::env(FLAT_BLOCK)" *]
}
foreach block $blocks {
  set name [get_full_name $block]
  if { $name in $::env(FLAT_OMIT) } {
    flat_line block $name omitted
    continue
  }
  read_spef -path $name $::env(FLAT_BLOCK_SPEF)
  flat_line block $name read
}

# A driver without loads has no wire in the layout, so no SPEF names its net.
# Such drivers are counted apart from the loaded ones.
source [file join [file dirname [info script]] timing_common.tcl]

with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set kind ""
foreach line [split $annotation "\n"] {
  if { [regexp {^Found (\d+) unannotated drivers} $line -> count] } {
    set kind unannotated
    flat_line annotation $kind $count
    continue
  }
  if { [regexp {^Found (\d+) partially unannotated drivers} $line -> count] } {
    set kind partial
    flat_line annotation $kind $count
    continue
  }
  # The report escapes the brackets of instance names.
  set name [string map {\\[ [ \\] ]} [string trim $line]]
  if { $kind == "" || $name == "" } {
    continue
  }
  set pin [get_pins -quiet [string map {[ \\[ ] \\] * \\* ? \\?} $name]]
  if { $pin == "" } {
    flat_line $kind $name unknown
  } else {
    flat_line $kind $name [load_count $pin]
  }
}

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------
# The SDC counts port budgets from the mean arrival of the built tree.
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]

# ------------------------------------------------------------------------------
# Slack
# ------------------------------------------------------------------------------
foreach {check delay} {setup max hold min} {
  set violating [dict create]
  foreach end [find_timing_paths -path_delay $delay -slack_max 0 -group_path_count 100000000 \
                 -endpoint_path_count 1] {
    if { [get_property $end slack] < 0 } {
      dict set violating [get_full_name [get_property $end endpoint]] 1
    }
  }
  flat_line slack $check [format %.2f [worst_slack -$delay]] \
    [format %.2f [total_negative_slack -$delay]] [dict size $violating] {*}[worst_path $delay]
}

set paths ${out}_paths.rpt
report_checks -path_delay max -group_path_count 10 -format end -digits 2 > $paths
report_checks -path_delay min -group_path_count 10 -format end -digits 2 >> $paths
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -digits 2 >> $paths
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -digits 2 >> $paths

# ------------------------------------------------------------------------------
# Paths across the tile boundary
# ------------------------------------------------------------------------------
set groups {
  rst_n       {rst_n}
  done        {tile_done tile_saturated}
  stream_in   {site_in_valid site_in_data site_out_ready}
  stream_out  {site_in_ready site_out_valid site_out_data}
}

set crossing ${out}_crossing.rpt
close [open $crossing w]
dict for {group names} $groups {
  set pins {}
  foreach block $blocks {
    set own {}
    foreach pin [get_pins -of_objects $block] {
      if { [regsub {\[.*$} [leaf_name $pin] {}] in $names } {
        lappend own $pin
      }
    }
    foreach {check delay} {setup max hold min} {
      flat_line tile_pin [get_full_name $block] $group $check {*}[worst_path $delay -through $own]
    }
    lappend pins {*}$own
  }
  if { [llength $pins] == 0 } {
    continue
  }
  foreach {check delay} {setup max hold min} {
    flat_line cross $group $check {*}[worst_path $delay -through $pins]
    report_checks -path_delay $delay -through $pins -group_path_count 12 -format end -digits 2 >> $crossing
    report_checks -path_delay $delay -through $pins -format full_clock_expanded -digits 2 >> $crossing
  }
}

set all_in {}
set all_out {}
foreach block $blocks {
  foreach pin [get_pins -of_objects $block] {
    if { [leaf_name $pin] == $::env(FLAT_CLOCK_PIN) } {
      continue
    }
    if { [get_property $pin direction] == "input" } {
      lappend all_in $pin
    } else {
      lappend all_out $pin
    }
  }
}
if { [llength $blocks] > 0 } {
  foreach {check delay} {setup max hold min} {
    flat_line cross into_tiles $check {*}[worst_path $delay -through $all_in]
    flat_line cross out_of_tiles $check {*}[worst_path $delay -through $all_out]
  }
}

# ------------------------------------------------------------------------------
# Clock arrival
# ------------------------------------------------------------------------------
# Only edge-triggered registers count, so the clock gates are left out, as in
# the port budgets.
set arrivals ${out}_arrivals.tsv
set file [open $arrivals w]
set count 0
foreach pin [all_registers -rise_clock $::env(FLAT_CLOCK) -edge_triggered -clock_pins] {
  puts $file "[get_full_name $pin]\t[get_property $pin arrival_min_rise]\t[get_property $pin arrival_max_rise]"
  incr count
}
close $file
flat_line arrivals $count $arrivals

# The tile clock pin is no timing point of its own, so the cell that it drives
# stands for it.
foreach block $blocks {
  foreach pin [get_pins -of_objects $block] {
    if { [leaf_name $pin] != $::env(FLAT_CLOCK_PIN) } {
      continue
    }
    set first none
    foreach load [get_fanout -from $pin -pin_levels 1] {
      if { [get_property $load direction] == "input" && [get_full_name $load] != [get_full_name $pin] } {
        set first $load
        break
      }
    }
    if { $first == "none" } {
      flat_line clock_pin [get_full_name $pin] none
    } else {
      flat_line clock_pin [get_full_name $pin] [get_full_name $first] \
        [get_property $first arrival_min_rise] [get_property $first arrival_max_rise]
    }
  }
}

flat_line end
