# ==============================================================================
# gate_arrivals.tcl : clock arrival at the top's registers by clock gate, one corner
# ==============================================================================

# The top alone, the tiles by their Liberty views, with the top's extracted
# wires. Each register clock pin of the top is printed with its clock, its
# group (the gate in front of it, the spine, or plain) and whether a port
# path starts or ends at it. Tile registers come from the tile's view as its
# own tree's insertion at the tile's clock pin.

proc arrival_line { args } {
  puts "ARRIVAL [join $args]"
}

foreach lib $::env(ARRIVAL_LIBS) {
  read_liberty $lib
}
read_verilog $::env(ARRIVAL_NETLIST)
link_design nassa_dsl
# The port budgets count from the mean clock arrival, so the wires are read
# before the constraints, and again after them, since a load that the
# constraints set after the wires are read is timed wrongly until then.
read_spef $::env(ARRIVAL_SPEF)
set ::clock_tree_built 1
read_sdc $::env(ARRIVAL_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(ARRIVAL_SPEF)

# registers behind each gate
set behind [dict create]
set gates 0
foreach cell [get_cells -quiet -filter "ref_name =~ ICG*"] {
  incr gates
  set output [get_pins -of_objects $cell -filter "direction == output"]
  foreach pin [get_fanout -from $output -flat] {
    if { [get_property $pin direction] == "input" && [get_property $pin is_clock] } {
      dict set behind [get_full_name $pin] [get_full_name $cell]
    }
  }
}
arrival_line gates $gates

# registers on port paths
set ported [dict create]
foreach pin [get_fanout -from [all_inputs] -endpoints_only -flat] {
  if { [get_property $pin direction] == "input" && ![get_property $pin is_port] } {
    dict set ported [get_full_name [get_cells -of_objects $pin]] 1
  }
}
foreach pin [get_fanin -to [all_outputs] -startpoints_only -flat] {
  if { [get_property $pin direction] == "input" && [get_property $pin is_clock] } {
    dict set ported [get_full_name [get_cells -of_objects $pin]] 1
  }
}

set count 0
foreach clock {clk fabric_clk} {
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    set name [get_full_name $pin]
    set cell [get_full_name [get_cells -of_objects $pin]]
    if { [get_property [get_cells -of_objects $pin] ref_name] == "nassa_tile" } {
      continue
    } elseif { [dict exists $behind $name] } {
      set group [dict get $behind $name]
    } elseif { [regexp {^gen_col\[\d+\]\.u_link\.} $cell] } {
      set group spine
    } else {
      set group plain
    }
    set port [expr { [dict exists $ported $cell] ? 1 : 0 }]
    arrival_line register $clock $group $port $name \
      [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]
    incr count
  }
}
arrival_line registers $count

# hold buffers by the kind of endpoint that each one's first endpoint is
set kinds [dict create]
foreach cell [get_cells -quiet hold*] {
  set output [get_pins -of_objects $cell -filter "direction == output"]
  set kind other
  foreach pin [get_fanout -from $output -endpoints_only -flat] {
    if { [get_property $pin is_port] } {
      set kind output_port
    } elseif { [get_property [get_cells -of_objects $pin] ref_name] == "nassa_tile" } {
      set kind tile_input
    } elseif { [lindex [split [get_full_name $pin] /] end] == "SI" } {
      set kind scan_input
    } else {
      set kind data_input
    }
    break
  }
  dict incr kinds $kind
}
dict for {kind count} $kinds {
  arrival_line hold_kind $kind $count
}

# tile clock pins, before the tile's own tree
foreach pin [get_pins -quiet {gen_col*.u_north/clk gen_col*.u_south/clk}] {
  arrival_line tile_pin [get_full_name $pin] \
    [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]
}
arrival_line end
