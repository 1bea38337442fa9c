# ==============================================================================
# top_scan_stitch.tcl : one scan chain per top clock
# ==============================================================================

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
set clocks $::env(NASSA_SCAN_CLOCKS)
set first_chain $::env(NASSA_SCAN_FIRST_CHAIN)
source $::env(NASSA_FLOW_DIR)/scan_common.tcl

# Clock of a flop, traced back through buffers, inverters and clock gates
proc nassa_clock_of { inst } {
  set net [[$inst findITerm CLK] getNet]
  for { set depth 0 } { $net != "NULL" && $depth < 32 } { incr depth } {
    set bterms [$net getBTerms]
    if { [llength $bterms] > 0 } {
      return [[lindex $bterms 0] getName]
    }
    set next "NULL"
    foreach iterm [$net getITerms] {
      if { ![$iterm isOutputSignal] } {
        continue
      }
      set driver [$iterm getInst]
      set inputs {}
      foreach pin [$driver getITerms] {
        if { [$pin isInputSignal] && [$pin getNet] != "NULL" } {
          lappend inputs $pin
        }
      }
      set clock_pin [$driver findITerm CLK]
      if { $clock_pin != "NULL" } {
        set next [$clock_pin getNet]
      } elseif { [llength $inputs] == 1 } {
        set next [[lindex $inputs 0] getNet]
      }
    }
    set net $next
  }
  return ""
}

# Driver of a net behind any buffers and inverters: a port name or an instance
proc nassa_source_of { net } {
  for { set depth 0 } { $net != "NULL" && $depth < 32 } { incr depth } {
    if { [llength [$net getBTerms]] > 0 } {
      return port
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      }
    }
    if { $driver == "" } {
      return ""
    }
    set inputs {}
    foreach pin [$driver getITerms] {
      if { [$pin isInputSignal] && [$pin getNet] != "NULL" } {
        lappend inputs $pin
      }
    }
    if { [[$driver getMaster] isSequential] || [llength $inputs] != 1 } {
      return $driver
    }
    set net [[lindex $inputs 0] getNet]
  }
  return ""
}

# A flop fed straight from a port or from another clock's flop may be a
# synchronizer's first stage, and no chain may end on one.
proc nassa_first_stage { inst clock } {
  set source [nassa_source_of [[$inst findITerm D] getNet]]
  if { $source == "port" } {
    return 1
  }
  if { $source != "" && [[$source getMaster] isSequential] } {
    if { [$source findITerm CLK] != "NULL" && [nassa_clock_of $source] != $clock } {
      return 1
    }
  }
  return 0
}

# Clock gate that clocks a flop, before the tree is built: the driver of its
# clock net if that is a gate, else none
proc nassa_gate_of { inst } {
  set net [[$inst findITerm CLK] getNet]
  if { $net == "NULL" } {
    return ""
  }
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]] } {
      return [[$iterm getInst] getName]
    }
  }
  return ""
}

proc nassa_place { inst x y } {
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# scan flops by clock
set vt ""
foreach clock $clocks {
  set members($clock) {}
}
foreach inst [$block getInsts] {
  if { ![regexp {^SDFHx\d_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> vt] } {
    continue
  }
  set clock [nassa_clock_of $inst]
  if { ![info exists members($clock)] } {
    utl::error FLW 920 "[$inst getName]: scan flop on clock '$clock'"
  }
  lappend members($clock) $inst
}
set and_master [$db findMaster "AND2x2_ASAP7_75t_$vt"]
set buffer_master [$db findMaster "BUFx4_ASAP7_75t_$vt"]

# chain order
# Each chain snakes east from the scan pins on the west edge through columns
# of 10 um, so no link of the chain spans the die. The chain ends in the east,
# and the gated wire back to its scan output is constant in functional mode.
set column_width [expr { 10 * [$block getDbUnitsPerMicron] }]
set lengths {}
set gate_groups {}
set chain_index $first_chain
foreach clock $clocks {
  set k $chain_index
  incr chain_index
  set in_term [$block findBTerm "scan_in\[$k\]"]
  set out_term [$block findBTerm "scan_out\[$k\]"]
  if { $in_term == "NULL" || $out_term == "NULL" } {
    utl::error FLW 921 "no scan_in\[$k\] or scan_out\[$k\] port"
  }
  if { [llength $members($clock)] == 0 } {
    utl::error FLW 922 "no scan flops on clock $clock"
  }

  # The flops behind one clock gate follow each other, so that a shift path
  # crosses from one gate's subtree to another's as seldom as it can: the
  # gates' groups first, from the scan input's end of the control region,
  # then the flops behind no gate.
  set groups [dict create]
  set sum_y 0
  foreach inst $members($clock) {
    dict lappend groups [nassa_gate_of $inst] $inst
    incr sum_y [lindex [$inst getLocation] 1]
  }
  set upward [expr { [[$in_term getBBox] yMin] < $sum_y / [llength $members($clock)] }]
  set order {}
  dict for {gate insts} $groups {
    if { $gate == "" } {
      continue
    }
    set sum_y 0
    foreach inst $insts {
      incr sum_y [lindex [$inst getLocation] 1]
    }
    lappend order [list $gate [expr { $sum_y / [llength $insts] }]]
  }
  set order [lmap item [lsort -integer [expr { $upward ? "-increasing" : "-decreasing" }] -index 1 $order] {
    lindex $item 0
  }]
  if { [dict exists $groups ""] } {
    lappend order ""
  }
  set chain {}
  foreach gate $order {
    array unset columns
    foreach inst [dict get $groups $gate] {
      lassign [$inst getLocation] x y
      lappend columns([expr { $x / $column_width }]) [list $inst $y]
    }
    foreach column [lsort -integer [array names columns]] {
      set direction [expr { $upward ? "-increasing" : "-decreasing" }]
      foreach item [lsort -integer $direction -index 1 $columns($column)] {
        lappend chain [lindex $item 0]
      }
      set upward [expr { !$upward }]
    }
  }
  lappend gate_groups "$clock [llength $order]"

  # move a first stage away from the end of the chain
  set tail [expr { [llength $chain] - 1 }]
  if { [nassa_first_stage [lindex $chain $tail] $clock] } {
    for { set i [expr { $tail - 1 }] } { $i >= 0 } { incr i -1 } {
      if { ![nassa_first_stage [lindex $chain $i] $clock] } {
        set swap [lindex $chain $i]
        lset chain $i [lindex $chain $tail]
        lset chain $tail $swap
        break
      }
    }
  }

  # free the scan ports of what the netlist tied to them
  set in_net [$in_term getNet]
  set out_net [$out_term getNet]
  set stale {}
  foreach iterm [concat [$in_net getITerms] [$out_net getITerms]] {
    lappend stale [$iterm getInst]
    $iterm disconnect
  }
  nassa_sweep $stale

  # stitch
  set head [lindex $chain 0]
  lassign [$head getLocation] x y
  set si_net [odb::dbNet_create $block "scan_chain${k}_si"]
  set gate [odb::dbInst_create $block $and_master "scan_chain${k}_in_and"]
  [$gate findITerm A] connect $in_net
  [$gate findITerm B] connect $scan_enable
  [$gate findITerm Y] connect $si_net
  nassa_place $gate $x $y
  [$head findITerm SI] connect $si_net

  set previous $head
  foreach inst [lrange $chain 1 end] {
    [$inst findITerm SI] connect [nassa_output_net $previous "scan_qn_[$previous getId]"]
    set previous $inst
  }

  set tail [lindex $chain end]
  lassign [$tail getLocation] x y
  set gated_net [odb::dbNet_create $block "scan_chain${k}_out"]
  set gate [odb::dbInst_create $block $and_master "scan_chain${k}_out_and"]
  [$gate findITerm A] connect [nassa_output_net $tail "scan_chain${k}_tail_qn"]
  [$gate findITerm B] connect $scan_enable
  [$gate findITerm Y] connect $gated_net
  nassa_place $gate $x $y

  # The port buffer pass skips an output that is constant in functional
  # mode, so the scan output gets its own buffer, kept from later removal.
  set port_buffer [odb::dbInst_create $block $buffer_master "scan_chain${k}_out_buf"]
  [$port_buffer findITerm A] connect $gated_net
  [$port_buffer findITerm Y] connect $out_net
  nassa_place $port_buffer $x $y
  $port_buffer setDoNotTouch 1

  lappend lengths "$clock [llength $chain]"
}

# scan input buffers
# The port buffer pass left scan inputs that meet only gated logic without a
# buffer, so each scan input that does not meet a single buffer gets one.
set buffered 0
foreach bterm [$block getBTerms] {
  if { ![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> k] } {
    continue
  }
  set net [$bterm getNet]
  set loads [$net getITerms]
  if { [llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]] } {
    continue
  }
  if { [llength $loads] == 0 } {
    continue
  }
  lassign [[[lindex $loads 0] getInst] getLocation] x y
  set buffered_net [odb::dbNet_create $block "scan_in${k}_buffered"]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $buffered_net
  }
  set port_buffer [odb::dbInst_create $block $buffer_master "scan_in${k}_buf"]
  [$port_buffer findITerm A] connect $net
  [$port_buffer findITerm Y] connect $buffered_net
  nassa_place $port_buffer $x $y
  $port_buffer setDoNotTouch 1
  incr buffered
}
# scan output buffers
# Port buffering passes over outputs that case analysis holds constant, as it
# does the gated scan outputs in the functional mode, so each scan output that
# is not driven by a buffer gets one beside its driver.
set buffered_outputs 0
foreach bterm [$block getBTerms] {
  if { ![regexp {^scan_out\[(\d+)\]$} [$bterm getName] -> k] } {
    continue
  }
  set net [$bterm getNet]
  set driver ""
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      set driver $iterm
    }
  }
  if { $driver == "" || [string match BUF* [[[$driver getInst] getMaster] getName]] } {
    continue
  }
  lassign [[$driver getInst] getLocation] x y
  set driven_net [odb::dbNet_create $block "scan_out${k}_unbuffered"]
  foreach iterm [$net getITerms] {
    $iterm disconnect
    $iterm connect $driven_net
  }
  set port_buffer [odb::dbInst_create $block $buffer_master "scan_out${k}_buf"]
  [$port_buffer findITerm A] connect $driven_net
  [$port_buffer findITerm Y] connect $net
  nassa_place $port_buffer $x $y
  $port_buffer setDoNotTouch 1
  incr buffered_outputs
}
puts "scan stitch: [join $lengths {, }] flops, in [join $gate_groups {, }] groups by clock gate, $buffered scan input buffers, $buffered_outputs scan output buffers"
