# ==============================================================================
# top_clock_trunk.tcl : clk trunk with matched column taps
# ==============================================================================

# ------------------------------------------------------------------------------
# Cells and spacing
# ------------------------------------------------------------------------------

set ::clock_trunk_cell     BUFx16f_ASAP7_75t_L
set ::clock_repeater_cell  BUFx12f_ASAP7_75t_L
set ::clock_delay_cell     BUFx2_ASAP7_75t_L
set ::clock_feed_step      170.0

# The delay ahead of the spine and control registers is a chain of small
# LVT buffers, the family of the tile's own tree. The trim sets its length.
set ::clock_delay_cells    6
set ::clock_delay_most     16

# The trim aims the top's registers 4 ps before the tile's latest registers
# at the slow corner and 16 ps after its earliest at the fast one, inside
# the tile's own spread at both. Port paths are timed without common path
# credit, so setup into the tiles gains at the slow corner and hold at the
# fast one.
set ::clock_aim_late       -4.0
set ::clock_aim_early      16.0

# Global-route wires put the control region's and the gates' registers, whose
# clock runs back along the spine and through the builder's subtrees, 15 to
# 20 ps later against the tiles than extraction does (run b4). Their aim
# allows for half of that: with all of it, setup into the tiles failed by the
# tiles' views (run b7), with none, by flat timing (run b5).
set ::clock_aim_extra      [dict create control {9.0 7.0} gated {9.0 7.0}]

proc clock_aim { group edge } {
  set aim [expr { $edge == "late" ? $::clock_aim_late : $::clock_aim_early }]
  if { [dict exists $::clock_aim_extra $group] } {
    set aim [expr { $aim + [lindex [dict get $::clock_aim_extra $group] [expr { $edge == "late" ? 0 : 1 }]] }]
  }
  return $aim
}

# ------------------------------------------------------------------------------
# Netlist edits
# ------------------------------------------------------------------------------

# Trunk nets are routed at double width and spacing on the clock layers,
# which takes some 40 ps off the insertion at the slow corner, and with it
# derate spread from port paths.
proc clock_net_create { name { rule clock_trunk } } {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  if { $net == "NULL" } {
    error "clock trunk: net $name exists already"
  }
  $net setSigType CLOCK
  if { $rule != "" } {
    if { [[ord::get_db_block] findNonDefaultRule $rule] == "NULL" } {
      create_ndr -name $rule -width {M4:M7 *2} -spacing {M4:M7 *2}
    }
    assign_ndr -ndr $rule -net $name
  }
  return $net
}

# A buffer centred on {x y} in microns, placed legally later. A net and a
# cell of one name break the Verilog netlist, so buffers are named clkbuf_
# where their output nets are named clk_.
proc clock_buffer_create { name cell x y input output } {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $cell]
  if { $master == "NULL" } {
    error "clock trunk: no cell $cell"
  }
  set inst [odb::dbInst_create $block $master $name]
  if { $inst == "NULL" } {
    error "clock trunk: instance $name exists already"
  }
  set dbu [$block getDbUnitsPerMicron]
  $inst setLocation [expr { round($x * $dbu - [$master getWidth] / 2.0) }] \
    [expr { round($y * $dbu - [$master getHeight] / 2.0) }]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  $inst setDoNotTouch 1
  return $inst
}

# Middle in microns of the instances of some instance pins
proc clock_middle { iterms } {
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm $iterms {
    lassign [clock_centre [$iterm getInst]] x y
    set sum_x [expr { $sum_x + $x }]
    set sum_y [expr { $sum_y + $y }]
  }
  return [list [expr { $sum_x / [llength $iterms] }] [expr { $sum_y / [llength $iterms] }]]
}

# Centre in microns of an instance or an instance pin.
proc clock_centre { object } {
  set box [$object getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2.0 / $dbu }] \
    [expr { ([$box yMin] + [$box yMax]) / 2.0 / $dbu }]]
}

# ------------------------------------------------------------------------------
# Arrivals
# ------------------------------------------------------------------------------

# A session holds both corners, so the late arrival is the slow corner's and
# the early one the fast corner's.
proc clock_mean_arrival { pins edge } {
  set sum 0.0
  foreach pin $pins {
    set sum [expr { $sum + [get_property $pin arrival_${edge}_rise] }]
  }
  return [expr { $sum / [llength $pins] }]
}

# The tile's own tree from its Liberty (max_clock_tree_path at the slow
# corner, min at the fast one) at the slew of its pin. The constraints'
# cell derate scales it as it scales the top's cells.
proc clock_tile_insertion { pin edge } {
  set files [expr { $edge == "max" ? $::env(SLOW_LIB_FILES) : $::env(FAST_LIB_FILES) }]
  set cell [get_property [get_cells -of_objects $pin] ref_name]
  set key "$cell,$edge"
  if { ![info exists ::clock_insertion_table($key)] } {
    set file [lsearch -inline -glob $files "*/${cell}_*.lib"]
    if { $file == "" } {
      error "clock trunk: no Liberty file for $cell in $files"
    }
    set channel [open $file]
    set text [read $channel]
    close $channel
    set pattern {timing_type : KIND_clock_tree_path;\s*cell_rise\((\w+)\)\s*\{\s*values\("([^"]+)"}
    if { ![regexp [string map [list KIND $edge] $pattern] $text -> template values] } {
      error "clock trunk: no ${edge}_clock_tree_path in $file"
    }
    set pattern {lu_table_template\(TEMPLATE\)\s*\{[^\}]*index_1\("([^"]+)"}
    if { ![regexp [string map [list TEMPLATE $template] $pattern] $text -> index] } {
      error "clock trunk: no template $template in $file"
    }
    set derate 1.0
    set sdc [open $::env(NASSA_SDC)]
    set pattern [string map [list WHICH [expr { $edge == "max" ? "late" : "early" }]] \
      {^set_timing_derate\s+-WHICH\s+(\S+)\s+-cell_delay}]
    foreach line [split [read $sdc] "\n"] {
      if { [regexp $pattern $line -> value] } {
        set derate $value
      }
    }
    close $sdc
    set ::clock_insertion_table($key) [list [split $index ,] [split $values ,] $derate]
  }
  lassign $::clock_insertion_table($key) index values derate
  set slew [get_property $pin slew_${edge}_rise]
  set last [expr { [llength $index] - 1 }]
  for { set i 0 } { $i < $last - 1 && $slew > [lindex $index [expr { $i + 1 }]] } { incr i } {}
  set x0 [lindex $index $i]
  set x1 [lindex $index [expr { $i + 1 }]]
  set share [expr { max(0.0, min(1.0, ($slew - $x0) / ($x1 - $x0))) }]
  set y0 [lindex $values $i]
  set y1 [lindex $values [expr { $i + 1 }]]
  return [expr { ($y0 + ($y1 - $y0) * $share) * $derate }]
}

# Mean arrival at the tile registers behind the given tile clock pins.
proc clock_tile_arrival { pins edge } {
  set sum 0.0
  foreach pin $pins {
    set sum [expr { $sum + [get_property $pin arrival_${edge}_rise] \
      + [clock_tile_insertion $pin $edge] }]
  }
  return [expr { $sum / [llength $pins] }]
}

# Groups of the trunk: the columns, the control region's plain registers and,
# where the top has clock gates on clk, the gates.
proc clock_groups { } {
  set groups [concat [clock_columns] control]
  if { [llength [clock_gate_cells]] } {
    lappend groups gated
  }
  return $groups
}

proc clock_gate_cells { { clock clk } } {
  set cells {}
  foreach cell [get_cells -quiet -filter "ref_name =~ ICG*"] {
    set pin [get_pins -of_objects $cell -filter "direction == input && is_clock"]
    foreach root [get_fanin -to $pin -flat -startpoints_only] {
      if { [get_full_name $root] == $clock } {
        lappend cells $cell
        break
      }
    }
  }
  return $cells
}

# Register clock pins behind the gates of clk, or behind one gate
proc clock_gated_sinks { { cells "" } } {
  if { $cells == "" } {
    set cells [clock_gate_cells]
  }
  set sinks {}
  foreach cell $cells {
    set output [get_pins -of_objects $cell -filter "direction == output"]
    foreach pin [get_fanout -from $output -flat] {
      if { [get_property $pin direction] == "input" && [get_property $pin is_clock] \
        && ![string match ICG* [get_property [get_cells -of_objects $pin] ref_name]] } {
        lappend sinks $pin
      }
    }
  }
  return $sinks
}

proc clock_columns { } {
  set columns {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] isBlock] && [regexp {^gen_col\\?\[([0-9]+)\\?\]\.u_north$} [$inst getName] -> column] } {
      lappend columns $column
    }
  }
  return [lsort -integer $columns]
}

# Tile clock pins and top register clock pins that one tap serves. The
# control region's registers are compared with every tile.
proc clock_group_pins { group } {
  if { $group == "control" || $group == "gated" } {
    set tiles [get_pins -quiet {gen_col*.u_north/clk gen_col*.u_south/clk}]
    set gated [clock_gated_sinks]
    if { $group == "gated" } {
      set sinks $gated
    } else {
      set names [dict create]
      foreach pin $gated {
        dict set names [get_full_name $pin] 1
      }
      set sinks {}
      foreach pin [all_registers -clock clk -clock_pins] {
        set name [get_full_name $pin]
        if { ![string match gen_col* $name] && ![dict exists $names $name] } {
          lappend sinks $pin
        }
      }
    }
  } else {
    set tiles [get_pins -quiet "gen_col\\\[$group\\\].u_north/clk gen_col\\\[$group\\\].u_south/clk"]
    set sinks [get_pins -quiet "gen_col\\\[$group\\\].u_link.*/CLK"]
  }
  if { [llength $tiles] == 0 || [llength $sinks] == 0 } {
    error "clock trunk: group $group has [llength $tiles] tile pins and [llength $sinks] register pins"
  }
  return [list $tiles $sinks]
}

# Register arrival less tile register arrival, late at the slow corner and
# early at the fast one.
proc clock_group_offset { group } {
  lassign [clock_group_pins $group] tiles sinks
  set offsets {}
  foreach edge {max min} {
    lappend offsets [expr { [clock_mean_arrival $sinks $edge] - [clock_tile_arrival $tiles $edge] }]
  }
  return $offsets
}

# ------------------------------------------------------------------------------
# Trunk
# ------------------------------------------------------------------------------

# clk runs from its port to the centre of the spine. From there every column
# tap is the same number of repeaters, each driving one step of wire (half
# the column pitch), so that the taps match at every corner; a near tap runs
# out and back along the spine. Each tap drives both tile pins and, through a
# delay chain and a driver, a root buffer amid its spine registers. The
# control region's tap is one step further out, past the west edge of the
# tiles.
proc clock_trunk_build { } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set clock_net [$block findNet clk]
  if { $clock_net == "NULL" } {
    error "clock trunk: no net clk"
  }

  # sinks
  set tile_pins [dict create]
  set spine_sinks [dict create]
  set control_sinks {}
  set gate_sinks {}
  foreach iterm [$clock_net getITerms] {
    set inst [$iterm getInst]
    set name [$inst getName]
    if { [[$inst getMaster] isBlock] } {
      if { ![regexp {^gen_col\\?\[([0-9]+)\\?\]\.u_(north|south)$} $name -> column side] } {
        error "clock trunk: block $name is not a column tile"
      }
      dict set tile_pins $column $side $iterm
    } elseif { [regexp {^gen_col\\?\[([0-9]+)\\?\]\.u_link\.} $name -> column] } {
      dict lappend spine_sinks $column $iterm
    } elseif { [regexp {^spare_col([0-9]+)_} $name -> column] } {
      dict lappend spine_sinks $column $iterm
    } elseif { [string match ICG* [[$inst getMaster] getName]] } {
      lappend gate_sinks $iterm
    } else {
      lappend control_sinks $iterm
    }
  }
  set columns [lsort -integer [dict keys $tile_pins]]
  if { [llength $columns] < 2 || [llength $control_sinks] == 0 } {
    error "clock trunk: clk reaches [llength $columns] columns and [llength $control_sinks] control registers"
  }
  dict set spine_sinks control $control_sinks
  set groups [concat $columns control]
  if { [llength $gate_sinks] } {
    dict set spine_sinks gated $gate_sinks
    lappend groups gated
  }

  # geometry
  set tap_x [dict create]
  set tile_west {}
  foreach column $columns {
    if { ![dict exists $spine_sinks $column] } {
      error "clock trunk: column $column has no spine registers on clk"
    }
    lassign [clock_centre [dict get $tile_pins $column north]] x north_y
    lassign [clock_centre [dict get $tile_pins $column south]] - south_y
    dict set tap_x $column $x
    lappend tile_west [[[[dict get $tile_pins $column north] getInst] getBBox] xMin]
  }
  set spine_y [expr { ($north_y + $south_y) / 2.0 }]
  set first_x [dict get $tap_x [lindex $columns 0]]
  set last_x [dict get $tap_x [lindex $columns end]]
  set centre_x [expr { ($first_x + $last_x) / 2.0 }]
  set step [expr { ([dict get $tap_x [lindex $columns 1]] - $first_x) / 2.0 }]
  set stages [expr { round(($last_x - $centre_x) / $step) }]

  set paths [dict create]
  foreach column $columns {
    set offset [expr { ([dict get $tap_x $column] - $centre_x) / $step }]
    set steps [expr { round(abs($offset)) }]
    if { abs(abs($offset) - $steps) > 0.05 || ($stages - $steps) % 2 } {
      error "clock trunk: column $column lies [format %.2f $offset] steps from the centre"
    }
    set sign [expr { $offset < 0 ? -1 : 1 }]
    set path {}
    for { set k 1 } { $k <= $stages } { incr k } {
      set n [expr { $k <= $steps ? $k : $steps + ($k - $steps) % 2 }]
      lappend path [expr { $centre_x + $sign * $n * $step }]
    }
    dict set paths $column $path
  }
  set west [expr { [tcl::mathfunc::min {*}$tile_west] / double($dbu) }]
  set path {}
  for { set k 1 } { $k <= int(ceil(($centre_x - $west) / $step)) } { incr k } {
    lappend path [expr { $centre_x - $k * $step }]
  }
  dict set paths control $path
  # The gates and their subtrees add 50 to 110 ps at SS, so the gated tap is
  # one repeater shorter, which leaves its chain and the gates' own delay
  # cells room to trim either way.
  dict set paths gated [lrange $path 0 end-1]

  # feed from the port, up to the spine and along it to the centre
  foreach iterm [$clock_net getITerms] {
    $iterm disconnect
  }
  set port_box [[$block findBTerm clk] getBBox]
  set port_x [expr { [$port_box xMax] / double($dbu) + 1.0 }]
  set port_y [expr { ([$port_box yMin] + [$port_box yMax]) / 2.0 / $dbu }]
  set rise [expr { abs($spine_y - $port_y) }]
  set length [expr { $rise + $centre_x - $port_x }]
  set segments [expr { int(ceil($length / $::clock_feed_step)) }]
  set net $clock_net
  for { set k 0 } { $k <= $segments } { incr k } {
    set along [expr { $k * $length / $segments }]
    if { $along <= $rise } {
      set x $port_x
      set y [expr { $port_y + ($spine_y > $port_y ? $along : -$along) }]
    } else {
      set x [expr { $port_x + $along - $rise }]
      set y $spine_y
    }
    set name [expr { $k == $segments ? "trunk_centre" : "trunk_feed_$k" }]
    set output [clock_net_create clk_$name]
    clock_buffer_create clkbuf_$name $::clock_trunk_cell $x $y $net $output
    set net $output
  }
  set centre_net $net

  # taps, delay chains and roots
  foreach group $groups {
    set net $centre_net
    set k 0
    foreach x [dict get $paths $group] {
      incr k
      set output [clock_net_create clk_tap_${group}_$k]
      clock_buffer_create clkbuf_tap_${group}_$k $::clock_repeater_cell $x $spine_y $net $output
      set net $output
    }
    if { $group ni {control gated} } {
      foreach side {north south} {
        [dict get $tile_pins $group $side] connect $net
      }
    }

    set sinks [dict get $spine_sinks $group]
    lassign [clock_middle $sinks] root_x root_y
    set tap_end [lindex [dict get $paths $group] end]
    set drive_net [clock_net_create clk_drive_$group]
    clock_buffer_create clkbuf_drive_$group $::clock_repeater_cell $tap_end $spine_y $net $drive_net
    set leaf_net [clock_net_create [clock_leaf_net $group] ""]
    clock_buffer_create clkbuf_root_$group $::clock_repeater_cell $root_x $root_y $drive_net $leaf_net
    foreach iterm $sinks {
      $iterm connect $leaf_net
    }
    clock_chain_build $group $::clock_delay_cells
  }
  detailed_placement

  # The tree builder must get exactly the leaf nets, or it buffers the trunk
  # again.
  set index [lsearch -exact $::env(CTS_ARGS) -clk_nets]
  set listed [expr { $index < 0 ? {} : [lindex $::env(CTS_ARGS) [expr { $index + 1 }]] }]
  foreach group $groups {
    if { $group != "gated" && [lsearch -exact $listed [clock_leaf_net $group]] < 0 } {
      error "clock trunk: CTS_ARGS -clk_nets lacks [clock_leaf_net $group]"
    }
  }
  puts [format "clock trunk: %d feed buffers, %d-stage taps of %.2f um from x = %.2f um" \
    [expr { $segments + 1 }] $stages $step $centre_x]
}

proc clock_leaf_net { group } {
  if { $group in {control gated} } {
    return clk_$group
  }
  return clk_spine_$group
}

# ------------------------------------------------------------------------------
# Delay chains and their trim
# ------------------------------------------------------------------------------

# Delay cells of a group from the tap down to the buffer that drives the
# wire to the root.
proc clock_delay_chain { group } {
  set chain {}
  set inst [[ord::get_db_block] findInst clkbuf_drive_$group]
  while { 1 } {
    set inst [[[[$inst findITerm A] getNet] getFirstOutput] getInst]
    if { ![string match clkbuf_delay_${group}_* [$inst getName]] } {
      break
    }
    set chain [linsert $chain 0 $inst]
  }
  return $chain
}

# The chain of a group anew, with count cells beside its driver.
proc clock_chain_build { group count } {
  set block [ord::get_db_block]
  set drive [$block findInst clkbuf_drive_$group]
  set chain [clock_delay_chain $group]
  set input [[[expr { [llength $chain] ? [lindex $chain 0] : $drive }] findITerm A] getNet]
  foreach inst [concat $chain $drive] {
    $inst setDoNotTouch 0
  }
  foreach inst $chain {
    set output [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
  }
  [$drive findITerm A] disconnect
  lassign [clock_centre $drive] x y
  set net $input
  for { set i 0 } { $i < $count } { incr i } {
    set output [clock_net_create clk_delay_${group}_$i]
    clock_buffer_create clkbuf_delay_${group}_$i $::clock_delay_cell $x $y $net $output
    set net $output
  }
  [$drive findITerm A] connect $net
  $drive setDoNotTouch 1
}

# Mean late and early delay of a chain's cells, each from its input to the
# input of the next.
proc clock_delay_step { group chain } {
  if { [llength $chain] == 0 } {
    return {21.0 10.5}
  }
  set drive [[ord::get_db_block] findInst clkbuf_drive_$group]
  set first [get_pins [[lindex $chain 0] getName]/A]
  set last [get_pins [$drive getName]/A]
  set count [llength $chain]
  return [list [expr { ([get_property $last arrival_max_rise] - [get_property $first arrival_max_rise]) / $count }] \
    [expr { ([get_property $last arrival_min_rise] - [get_property $first arrival_min_rise]) / $count }]]
}

# The placement estimate prices the long clock wires along the spine apart
# from routing, so the chains are timed on a global route made with the
# routing stage's layers.
proc clock_trim_parasitics { } {
  detailed_placement
  global_route -allow_congestion
  estimate_parasitics -global_routing
}

# The tree builder's subtrees differ in depth and wire from group to group,
# so each chain is built again with the number of cells that brings its
# registers nearest the aim at both corners, and at the end goes back to
# the best length that was timed.
proc clock_trunk_trim { } {
  set groups [clock_groups]
  set seen [dict create]
  set ::clock_gates_seen [dict create]
  source $::env(NASSA_FLOW_DIR)/top_route_setup.tcl
  clock_trim_parasitics
  for { set pass 1 } { $pass <= 4 } { incr pass } {
    set changed 0
    foreach group $groups {
      if { $group == "gated" } {
        set changed [expr { [clock_gates_trim $pass] || $changed }]
        continue
      }
      lassign [clock_group_offset $group] late early
      set late [expr { $late - [clock_aim $group late] }]
      set early [expr { $early - [clock_aim $group early] }]
      set chain [clock_delay_chain $group]
      set count [llength $chain]
      lassign [clock_delay_step $group $chain] step_late step_early
      set best $count
      set best_miss [expr { max(abs($late), abs($early)) }]
      dict set seen $group $count $best_miss
      for { set n 0 } { $n <= $::clock_delay_most } { incr n } {
        set miss [expr { max(abs($late + ($n - $count) * $step_late), abs($early + ($n - $count) * $step_early)) }]
        if { $miss < $best_miss - 1.0 } {
          set best $n
          set best_miss $miss
        }
      }
      puts [format "clock trunk: pass %d, %-7s %2d cells, %+6.1f ps late %+6.1f ps early from the aim, next %d" \
        $pass $group $count $late $early $best]
      if { $best != $count } {
        clock_chain_build $group $best
        set changed 1
      }
    }
    if { !$changed } {
      break
    }
    clock_trim_parasitics
  }

  set changed 0
  foreach group $groups {
    if { $group == "gated" } {
      set changed [expr { [clock_gates_best] || $changed }]
      continue
    }
    set best [lindex [lsort -real -stride 2 -index 1 [dict get $seen $group]] 0]
    if { $best != [llength [clock_delay_chain $group]] } {
      puts "clock trunk: $group back to $best cells"
      clock_chain_build $group $best
      set changed 1
    }
  }
  if { $changed } {
    detailed_placement
  }
  if { [llength [clock_gate_cells fabric_clk]] } {
    clock_trim_parasitics
    clock_fabric_trim
  }
  estimate_parasitics -placement
}

# ------------------------------------------------------------------------------
# Clock gates
# ------------------------------------------------------------------------------

# Each gate goes to the middle of the registers that it clocks, and its
# output net joins the nets that the tree builder builds below. Left out of
# the list, a gated net would get no tree at all.
proc clock_gates_prepare { } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set nets {}
  foreach inst [$block getInsts] {
    if { ![string match ICG* [[$inst getMaster] getName]] } {
      continue
    }
    set net [[$inst findITerm GCLK] getNet]
    if { $net == "NULL" } {
      error "clock gates: [$inst getName] drives no net"
    }
    set sinks {}
    foreach iterm [$net getITerms] {
      if { [$iterm isInputSignal] } {
        lappend sinks [$iterm getInst]
      }
    }
    if { [llength $sinks] == 0 } {
      error "clock gates: [$inst getName] clocks no register"
    }
    set sum_x 0.0
    set sum_y 0.0
    foreach sink $sinks {
      lassign [clock_centre $sink] x y
      set sum_x [expr { $sum_x + $x }]
      set sum_y [expr { $sum_y + $y }]
    }
    set master [$inst getMaster]
    $inst setLocation [expr { round($sum_x / [llength $sinks] * $dbu - [$master getWidth] / 2.0) }] \
      [expr { round($sum_y / [llength $sinks] * $dbu - [$master getHeight] / 2.0) }]
    $inst setPlacementStatus PLACED
    lappend nets [$net getName]
  }

  # The gates of clk hang on the root of their tap without a tree of the
  # builder's between: each gate gets its own matched delay there instead.

  set arguments $::env(CTS_ARGS)
  set index [lsearch -exact $arguments -clk_nets]
  if { $index < 0 } {
    error "clock gates: CTS_ARGS has no -clk_nets"
  }
  set listed [lindex $arguments [expr { $index + 1 }]]
  lset arguments [expr { $index + 1 }] [concat $listed $nets]
  set ::env(CTS_ARGS) $arguments
  puts "clock gates: gates placed amid their registers, nets listed for the tree builder: $nets"
}

# ------------------------------------------------------------------------------
# Matched delay of each clock gate
# ------------------------------------------------------------------------------

# Each gate's subtree takes its own time, by its registers' number and spread,
# so a chain of delay cells in front of each gate's clock pin brings its
# registers to the arrival that the trim aims at. Pads are named by the
# gate's place in the sorted list of gates of its clock.
set ::clock_pad_most 8

proc clock_gate_index { inst } {
  set names {}
  foreach cell [[ord::get_db_block] getInsts] {
    if { [string match ICG* [[$cell getMaster] getName]] } {
      lappend names [$cell getName]
    }
  }
  return [lsearch -exact [lsort $names] [$inst getName]]
}

# Pad cells of a gate, from the gate back to the net that feeds them
proc clock_pad_chain { inst } {
  set chain {}
  set pin [$inst findITerm CLK]
  while { 1 } {
    set driver [[$pin getNet] getFirstOutput]
    if { $driver == "NULL" } {
      break
    }
    set cell [$driver getInst]
    if { ![string match clkbuf_pad_* [$cell getName]] } {
      break
    }
    set chain [linsert $chain 0 $cell]
    set pin [$cell findITerm A]
  }
  return $chain
}

proc clock_pad_build { inst count } {
  set index [clock_gate_index $inst]
  set chain [clock_pad_chain $inst]
  set input [[[expr { [llength $chain] ? [lindex $chain 0] : $inst }] findITerm [expr { [llength $chain] ? "A" : "CLK" }]] getNet]
  [$inst findITerm CLK] disconnect
  foreach cell $chain {
    $cell setDoNotTouch 0
  }
  foreach cell $chain {
    set output [[$cell findITerm Y] getNet]
    odb::dbInst_destroy $cell
    odb::dbNet_destroy $output
  }
  lassign [clock_centre $inst] x y
  set net $input
  for { set i 0 } { $i < $count } { incr i } {
    set output [clock_net_create clk_pad_${index}_$i ""]
    clock_buffer_create clkbuf_pad_${index}_$i $::clock_delay_cell $x $y $net $output
    set net $output
  }
  [$inst findITerm CLK] connect $net
}

# Cells in front of a gate that the trim can change: its pads, and for the
# gates of clk the chain of their tap, which they share.
proc clock_gate_depth { inst { shared 0 } } {
  expr { [llength [clock_pad_chain $inst]] + $shared }
}

# Number of cells, from 0 to most, that brings offsets {late early} (from
# their aim, with count cells now) nearest zero at both corners, and its miss.
proc clock_cells_for { late early count step_late step_early most } {
  set best $count
  set best_miss [expr { max(abs($late), abs($early)) }]
  for { set n 0 } { $n <= $most } { incr n } {
    set miss [expr { max(abs($late + ($n - $count) * $step_late), abs($early + ($n - $count) * $step_early)) }]
    if { $miss < $best_miss - 1.0 } {
      set best $n
      set best_miss $miss
    }
  }
  return [list $best $best_miss]
}

# Registers of each gate of clk against the aim; the chain of the gated tap
# takes what all gates share and the pads the rest.
proc clock_gates_trim { pass } {
  set block [ord::get_db_block]
  set gates [clock_gate_cells]
  lassign [clock_group_pins gated] tiles -
  set tile_late [clock_tile_arrival $tiles max]
  set tile_early [clock_tile_arrival $tiles min]
  set chain [clock_delay_chain gated]
  set shared [llength $chain]
  lassign [clock_delay_step gated $chain] step_late step_early
  set wanted [dict create]
  set worst 0.0
  foreach cell $gates {
    set inst [sta::sta_to_db_inst $cell]
    set sinks [clock_gated_sinks [list $cell]]
    set late [expr { [clock_mean_arrival $sinks max] - $tile_late - [clock_aim gated late] }]
    set early [expr { [clock_mean_arrival $sinks min] - $tile_early - [clock_aim gated early] }]
    set depth [clock_gate_depth $inst $shared]
    lassign [clock_cells_for $late $early $depth $step_late $step_early \
      [expr { $::clock_delay_most + $::clock_pad_most }]] best miss
    set worst [expr { max($worst, max(abs($late), abs($early))) }]
    puts [format "clock gates: pass %d, %-48s %2d cells, %+6.1f ps late %+6.1f ps early from the aim, next %d" \
      $pass [get_full_name $cell] $depth $late $early $best]
    dict set wanted [$inst getName] $best
  }
  dict set ::clock_gates_seen [clock_gates_state] $worst
  set common [tcl::mathfunc::min {*}[dict values $wanted]]
  set common [expr { min($common, $::clock_delay_most) }]
  set changed 0
  if { $common != $shared } {
    clock_chain_build gated $common
    set changed 1
  }
  dict for {name best} $wanted {
    set inst [$block findInst $name]
    set pads [expr { min($best - $common, $::clock_pad_most) }]
    if { $pads != [llength [clock_pad_chain $inst]] } {
      clock_pad_build $inst $pads
      set changed 1
    }
  }
  return $changed
}

# The chain and pads now, as a list that can be built again
proc clock_gates_state { } {
  set state [list [llength [clock_delay_chain gated]]]
  foreach cell [clock_gate_cells] {
    set inst [sta::sta_to_db_inst $cell]
    lappend state [$inst getName] [llength [clock_pad_chain $inst]]
  }
  return $state
}

# Back to the state whose worst gate was nearest its aim
proc clock_gates_best { } {
  set best [lindex [lsort -real -stride 2 -index 1 [dict get $::clock_gates_seen]] 0]
  if { $best == [clock_gates_state] } {
    return 0
  }
  puts "clock gates: back to $best"
  set block [ord::get_db_block]
  clock_chain_build gated [lindex $best 0]
  foreach {name count} [lrange $best 1 end] {
    set inst [$block findInst $name]
    if { $count != [llength [clock_pad_chain $inst]] } {
      clock_pad_build $inst $count
    }
  }
  return 1
}

# ------------------------------------------------------------------------------
# fabric_clk
# ------------------------------------------------------------------------------

# fabric_clk drives a root buffer amid its registers. The root drives each
# gate through its pads, and the plain registers through a delay chain and a
# driver onto their own leaf net, which the tree builder builds, so that the
# plain registers meet the gated ones.
proc clock_fabric_build { } {
  set block [ord::get_db_block]
  set port_net [$block findNet fabric_clk]
  if { $port_net == "NULL" } {
    error "fabric clock: no net fabric_clk"
  }
  set gates {}
  set plain {}
  foreach iterm [$port_net getITerms] {
    if { [string match ICG* [[[$iterm getInst] getMaster] getName]] } {
      lappend gates $iterm
    } else {
      lappend plain $iterm
    }
  }
  if { [llength $gates] == 0 || [llength $plain] == 0 } {
    error "fabric clock: [llength $gates] gates and [llength $plain] plain registers"
  }
  foreach iterm [concat $gates $plain] {
    $iterm disconnect
  }
  set root_net [clock_net_create clk_fabric_root ""]
  clock_buffer_create clkbuf_fabric_root $::clock_repeater_cell {*}[clock_middle [concat $gates $plain]] \
    $port_net $root_net
  foreach iterm $gates {
    $iterm connect $root_net
  }
  set leaf_net [clock_net_create clk_fabric_plain ""]
  clock_buffer_create clkbuf_drive_fabric $::clock_repeater_cell {*}[clock_middle $plain] \
    $root_net $leaf_net
  foreach iterm $plain {
    $iterm connect $leaf_net
  }
  clock_chain_build fabric 0
  detailed_placement

  set index [lsearch -exact $::env(CTS_ARGS) -clk_nets]
  set listed [expr { $index < 0 ? {} : [lindex $::env(CTS_ARGS) [expr { $index + 1 }]] }]
  if { [lsearch -exact $listed clk_fabric_plain] < 0 || [lsearch -exact $listed fabric_clk] >= 0 } {
    error "fabric clock: CTS_ARGS -clk_nets must list clk_fabric_plain and not fabric_clk"
  }
  puts "fabric clock: root, [llength $gates] gates and [llength $plain] plain registers"
}

# Plain fabric registers: those on fabric_clk behind no gate
proc clock_fabric_plain_sinks { } {
  set gated [dict create]
  foreach pin [clock_gated_sinks [clock_gate_cells fabric_clk]] {
    dict set gated [get_full_name $pin] 1
  }
  set sinks {}
  foreach pin [all_registers -clock fabric_clk -clock_pins] {
    if { [string match ICG* [get_property [get_cells -of_objects $pin] ref_name]] } {
      continue
    }
    if { ![dict exists $gated [get_full_name $pin]] } {
      lappend sinks $pin
    }
  }
  if { [llength $sinks] == 0 } {
    error "fabric clock: no plain registers"
  }
  return $sinks
}

# Each group of fabric_clk, the gates and the plain registers, is brought to
# the latest group's arrival at each corner: the gates by their pads, the
# plain registers by their chain.
proc clock_fabric_trim { { passes 4 } } {
  set block [ord::get_db_block]
  set step_late 21.0
  set step_early 10.5
  for { set pass 1 } { $pass <= $passes } { incr pass } {
    set groups [dict create]
    foreach cell [clock_gate_cells fabric_clk] {
      set inst [sta::sta_to_db_inst $cell]
      dict set groups [$inst getName] [list [clock_gated_sinks [list $cell]] [llength [clock_pad_chain $inst]]]
    }
    dict set groups plain [list [clock_fabric_plain_sinks] [llength [clock_delay_chain fabric]]]
    set top_late -1e9
    set top_early -1e9
    dict for {name entry} $groups {
      lassign $entry sinks count
      set late [expr { [clock_mean_arrival $sinks max] - $count * $step_late }]
      set early [expr { [clock_mean_arrival $sinks min] - $count * $step_early }]
      dict set groups $name [list $late $early $count]
      set top_late [expr { max($top_late, $late) }]
      set top_early [expr { max($top_early, $early) }]
    }
    set changed 0
    dict for {name entry} $groups {
      lassign $entry late early count
      set late [expr { $late + $count * $step_late - $top_late }]
      set early [expr { $early + $count * $step_early - $top_early }]
      set most [expr { $name == "plain" ? $::clock_delay_most : $::clock_pad_most }]
      lassign [clock_cells_for $late $early $count $step_late $step_early $most] best miss
      puts [format "fabric clock: pass %d, %-36s %2d cells, %+6.1f ps late %+6.1f ps early from the latest, next %d" \
        $pass $name $count $late $early $best]
      if { $best != $count } {
        if { $name == "plain" } {
          clock_chain_build fabric $best
        } else {
          clock_pad_build [$block findInst $name] $best
        }
        set changed 1
      }
    }
    if { !$changed || $pass == $passes } {
      break
    }
    clock_trim_parasitics
  }
}

# On the routed layout with its extracted wires, each gate of clk gains or
# loses delay cells to bring its registers nearest the control region's plain
# registers at both corners, and fabric_clk's groups are trimmed once more.
# Global-route wires put the gated subtrees up to 10 ps early at SS against
# extraction, and those of fabric_clk up to 45 ps early.
proc clock_pads_eco { } {
  set block [ord::get_db_block]

  lassign [clock_group_pins control] - control
  set control_late [clock_mean_arrival $control max]
  set control_early [clock_mean_arrival $control min]
  set changed 0
  foreach cell [clock_gate_cells] {
    set inst [sta::sta_to_db_inst $cell]
    set sinks [clock_gated_sinks [list $cell]]
    set late [expr { [clock_mean_arrival $sinks max] - $control_late }]
    set early [expr { [clock_mean_arrival $sinks min] - $control_early }]
    set count [llength [clock_pad_chain $inst]]
    lassign [clock_cells_for $late $early $count 21.0 10.5 $::clock_pad_most] best miss
    puts [format "clock gates: extracted, %-48s %2d cells, %+6.1f ps late %+6.1f ps early from the control region, next %d" \
      [get_full_name $cell] $count $late $early $best]
    if { $best != $count } {
      clock_pad_build $inst $best
      incr changed
    }
  }
  clock_fabric_trim 1
  return $changed
}
