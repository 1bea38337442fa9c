# ==============================================================================
# eco1.tcl : ECO 1, the saturation interrupt, on release 1.4's final top
# ==============================================================================
# Specification, section 14. The five new registers and their 23 gates are
# spare cells of release 1.4: each is freed from its ties and wired to the
# nets that the final netlist already has. No cell is added, removed, moved or
# resized, and no timing repair runs. This session writes the patched design
# as DEF with its changed nets unrouted; eco1_route.tcl routes them on M2 to
# M4 with every other wire held, eco1_splice.py splices their wires into the
# patched DEF, and eco1_load.tcl reads it as the changed database.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(NASSA_ECO1_IN)
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]
set eco_dir $::env(NASSA_ECO1_DIR)
file mkdir $eco_dir

# ------------------------------------------------------------------------------
# Procedures
# ------------------------------------------------------------------------------

proc eco_inst { name } {
  set inst [[ord::get_db_block] findInst $name]
  if { $inst == "NULL" } {
    error "eco1: no instance $name in release 1.4's top"
  }
  return $inst
}

# Net on a pin of an existing instance; the instance must drive or read it
proc eco_net { name pin } {
  set iterm [[eco_inst $name] findITerm $pin]
  if { $iterm == "NULL" || [$iterm getNet] == "NULL" } {
    error "eco1: no net on $name/$pin"
  }
  return [$iterm getNet]
}

# Net on a port, behind its input buffer
proc eco_port_net { port } {
  set bterm [[ord::get_db_block] findBTerm $port]
  if { $bterm == "NULL" } {
    error "eco1: no port $port"
  }
  foreach iterm [[$bterm getNet] getITerms] {
    set inst [$iterm getInst]
    if { [string match BUF* [[$inst getMaster] getName]] } {
      return [[$inst findITerm Y] getNet]
    }
  }
  error "eco1: no input buffer on $port"
}

# A spare taken into use: no longer dont_touch, and its inputs off their ties
proc eco_take { name } {
  set inst [eco_inst $name]
  if { ![string match spare_* $name] } {
    error "eco1: $name is not a spare cell"
  }
  $inst setDoNotTouch 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net == "NULL" || ![$iterm isInputSignal] } {
      continue
    }
    if { [string match spare_*_lo_? [$net getName]] } {
      $net setDoNotTouch 0
      $iterm disconnect
      lappend ::eco_untied $net
    }
  }
  lappend ::eco_used $name
  return $inst
}

# Connect pins of a spare: eco_pins NAME PIN NET ...
proc eco_pins { name args } {
  set inst [eco_inst $name]
  foreach {pin net} $args {
    set iterm [$inst findITerm $pin]
    if { [$iterm getNet] != "NULL" } {
      error "eco1: $name/$pin is still connected"
    }
    $iterm connect $net
  }
}

proc eco_new_net { name } {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  lappend ::eco_new_nets $name
  return $net
}

# Move the loads given from their net onto another
proc eco_move_load { name pin net } {
  set iterm [[eco_inst $name] findITerm $pin]
  $iterm disconnect
  $iterm connect $net
}

# Layers of a net's wire, as names
proc eco_wire_layers { net } {
  set layers {}
  set wire [$net getWire]
  if { $wire == "NULL" } {
    return $layers
  }
  set shapes [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $shapes begin $wire
  while { [$shapes next $shape] } {
    if { [$shape isVia] } {
      set via [$shape getTechVia]
      lappend layers [[$via getBottomLayer] getName] [[$via getTopLayer] getName]
    } else {
      lappend layers [[$shape getTechLayer] getName]
    }
  }
  return [lsort -unique $layers]
}

# A copy of a pin's net, of the same polarity, through buffers and inverters:
# the one nearest the instance given among those routed on M1 to M4 alone
proc eco_low_copy { name pin near } {
  set start [eco_net $name $pin]
  set nx [[[eco_inst $near] getBBox] xMin]
  set ny [[[eco_inst $near] getBBox] yMin]
  set best ""
  set best_distance 0
  set queue [list [list $start 0]]
  while { [llength $queue] } {
    set queue [lassign $queue item]
    lassign $item net inverted
    set low 1
    foreach layer [eco_wire_layers $net] {
      if { [lsearch -exact {M5 M6 M7 M8 M9} $layer] >= 0 } {
        set low 0
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      }
    }
    if { $low && !$inverted && $driver != "" } {
      set box [$driver getBBox]
      set distance [expr { abs([$box xMin] - $nx) + abs([$box yMin] - $ny) }]
      if { $best == "" || $distance < $best_distance } {
        set best $net
        set best_distance $distance
      }
    }
    foreach iterm [$net getITerms] {
      set master [[[$iterm getInst] getMaster] getName]
      if { [$iterm isInputSignal] && [regexp {^(BUF|INV|HB)} $master -> kind] } {
        set out [[[$iterm getInst] findITerm Y] getNet]
        if { $out != "NULL" } {
          lappend queue [list $out [expr { $inverted ^ ($kind == "INV") }]]
        }
      }
    }
  }
  if { $best == "" } {
    error "eco1: no copy of $name/$pin routed on M1 to M4 alone"
  }
  return $best
}

# Pins of every net, to find those that changed
proc eco_net_pins { block } {
  set pins [dict create]
  foreach net [$block getNets] {
    if { [$net isSpecial] } {
      continue
    }
    set terms {}
    foreach iterm [$net getITerms] {
      lappend terms "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] {
      lappend terms [$bterm getName]
    }
    dict set pins [$net getName] [lsort $terms]
  }
  return $pins
}

set ::eco_used {}
set ::eco_untied {}
set ::eco_new_nets {}
set pins_before [eco_net_pins $block]

source $::env(NASSA_FLOW_DIR)/eco1_map.tcl

# The ties of each cluster used stay dont_touch for what is left on them
foreach net [lsort -unique $::eco_untied] {
  $net setDoNotTouch 1
}
foreach name $::eco_used {
  if { [string match *sdfh* $name] } {
    continue
  }
  [eco_inst $name] setDoNotTouch 1
}

# ------------------------------------------------------------------------------
# Changed nets
# ------------------------------------------------------------------------------

set pins_after [eco_net_pins $block]
set changed {}
dict for {name terms} $pins_after {
  if { ![dict exists $pins_before $name] || [dict get $pins_before $name] != $terms } {
    lappend changed $name
  }
}
puts "eco1: [llength $::eco_used] spare cells used, [llength $changed] nets changed"

# A changed net is routed anew on M2 to M4, so it may have had no wire above
# M4 in release 1.4: M5 and above stay as they were.
set high {}
set layers_before [dict create]
foreach name $changed {
  set net [$block findNet $name]
  set layers [eco_wire_layers $net]
  dict set layers_before $name $layers
  foreach layer $layers {
    if { [lsearch -exact {M5 M6 M7 M8 M9} $layer] >= 0 } {
      lappend high $name
      break
    }
  }
  set wire [$net getWire]
  if { $wire != "NULL" } {
    odb::dbWire_destroy $wire
  }
}
if { [llength $high] > 0 } {
  error "eco1: changed nets with wire above M4 in release 1.4: [join $high { }]"
}

# The patched design, unrouted where it changed, for the routing session
write_def $eco_dir/patched.def
set channel [open $eco_dir/changed_nets.txt w]
foreach name [lsort $changed] {
  puts $channel "$name [join [dict get $layers_before $name] ,]"
}
close $channel

# ------------------------------------------------------------------------------
# Record
# ------------------------------------------------------------------------------

set report [open $eco_dir/eco.rpt w]
puts $report "ECO 1 of nassa_dsl on release 1.4's final top"
puts $report "spare cells used: [llength $::eco_used]"
foreach name [lsort $::eco_used] {
  puts $report "  $name [[[eco_inst $name] getMaster] getName]"
}
puts $report "nets changed: [llength $changed] ([llength $::eco_new_nets] new), with release 1.4's layers and pins"
foreach name [lsort $changed] {
  set layers [dict get $layers_before $name]
  puts $report "  $name [expr { [llength $layers] ? [join $layers ,] : {new} }] [dict get $pins_after $name]"
}
close $report
