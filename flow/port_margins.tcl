# ==============================================================================
# port_margins.tcl : tile stream and reset input slack, one corner
# ==============================================================================

# MARGIN_LEVEL tile times the tile alone against its own budgets; top times
# the top with the tiles by their Liberty views, at every tile instance's
# inputs. MARGIN_DELAY is min in the fast session and max in the slow one.

proc margin_line { args } {
  puts "MARGIN [join $args]"
}

foreach name {MARGIN_LEVEL MARGIN_DESIGN MARGIN_DELAY MARGIN_LIBS MARGIN_NETLIST MARGIN_SPEF MARGIN_SDC} {
  if { ![info exists ::env($name)] || $::env($name) == "" } {
    puts stderr "port margins: $name is not set"
    exit 1
  }
}
foreach path [concat $::env(MARGIN_LIBS) $::env(MARGIN_NETLIST) $::env(MARGIN_SPEF) $::env(MARGIN_SDC)] {
  if { ![file isfile $path] } {
    puts stderr "port margins: no file $path"
    exit 1
  }
}
set level $::env(MARGIN_LEVEL)
set delay $::env(MARGIN_DELAY)
if { $level ni {tile top} || $delay ni {min max} } {
  puts stderr "port margins: MARGIN_LEVEL is tile or top, MARGIN_DELAY min or max"
  exit 1
}
set edge [expr { $delay == "min" ? "min" : "max" }]

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------
foreach lib $::env(MARGIN_LIBS) {
  read_liberty $lib
}
read_verilog $::env(MARGIN_NETLIST)
link_design $::env(MARGIN_DESIGN)

# The budgets count from the mean clock arrival, so the wires are read before
# the constraints, and again after them for the loads that the constraints set.
read_spef $::env(MARGIN_SPEF)
set ::clock_tree_built 1
read_sdc $::env(MARGIN_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(MARGIN_SPEF)

# ------------------------------------------------------------------------------
# Reference of the input budgets
# ------------------------------------------------------------------------------
# The same choice that the constraints made: the register nearest the mean.
set words [at_mean_arrival clk]
set index [lsearch -exact $words -reference_pin]
if { $index < 0 } {
  puts stderr "port margins: no reference register for clk"
  exit 1
}
set reference [lindex $words [expr { $index + 1 }]]
margin_line reference [get_full_name $reference] \
  [get_property $reference arrival_min_rise] [get_property $reference arrival_max_rise] \
  [mean_clock_arrival clk]

# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------
set names {site_in_valid site_in_data site_out_ready rst_n}

proc input_kind { name } {
  expr { $name == "rst_n" ? "reset" : "stream" }
}

# The worst path from or to a pin: slack, start and end arrival, and the
# hold cells on it with their cell delay
proc path_line { owner pin way } {
  set ends [find_timing_paths -path_delay $::delay $way $pin -group_path_count 1 -endpoint_path_count 1]
  if { [llength $ends] != 1 } {
    margin_line nopath $owner [get_full_name $pin]
    return
  }
  set end [lindex $ends 0]
  set points [get_property $end points]
  set first [lindex $points 0]
  set last [lindex $points end]
  set start [get_property $end startpoint]
  set launch -
  if { ![get_property $start is_port] } {
    set clock [get_pins -of_objects [get_cells -of_objects $start] -filter "is_clock"]
    set launch [get_property $clock arrival_${::edge}_rise]
  }
  set holds 0
  set held 0.0
  set previous ""
  foreach point $points {
    set at [get_property $point pin]
    if { $previous != "" && [get_property $at direction] == "output" \
      && [regexp {^hold\d+$} [get_full_name [get_cells -of_objects $at]]] } {
      incr holds
      set held [expr { $held + [get_property $point arrival] - [get_property $previous arrival] }]
    }
    set previous $point
  }
  set name [lindex [split [get_full_name $pin] /] end]
  margin_line path $owner $name [input_kind [regsub {\[.*$} $name {}]] \
    [format "%.3f %.3f %.3f" [get_property $end slack] [get_property $first arrival] [get_property $last arrival]] \
    $launch $holds [format %.3f $held] [get_full_name $start]
}

if { $level == "tile" } {
  foreach port [get_ports -quiet [lmap name $names { expr { $name == "site_in_data" ? "$name\[*\]" : $name } }]] {
    path_line tile $port -from
  }
} else {
  set tiles [get_cells -quiet -filter "ref_name == nassa_tile" *]
  if { [llength $tiles] == 0 } {
    puts stderr "port margins: no tile instance"
    exit 1
  }
  foreach tile $tiles {
    set owner [get_full_name $tile]
    set clock [get_pins -of_objects $tile -filter "lib_pin_name == clk"]
    margin_line clock $owner [get_property $clock arrival_min_rise] [get_property $clock arrival_max_rise]
    foreach pin [get_pins -of_objects $tile -filter "direction == input"] {
      set name [regsub {\[.*$} [lindex [split [get_full_name $pin] /] end] {}]
      if { $name in $names } {
        path_line $owner $pin -to
      }
    }
  }
}
margin_line end
