# ==============================================================================
# scan_stitch.tcl : stitch scan chains by location
# ==============================================================================

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
set chains $::env(NASSA_SCAN_CHAINS)
source $::env(NASSA_FLOW_DIR)/scan_common.tcl

# first placement
# With every pin placed the stock step places nothing, so the chains are
# ordered on a placement of their own, seeded by the unit zones.
source $::env(NASSA_FLOW_DIR)/unit_seed.tcl

# scan flops
set flops {}
set vt ""
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { [regexp {^SDFHx\d_ASAP7_75t_(\w+)$} $master -> vt] } {
    lappend flops $inst
  }
}
set count [llength $flops]
if { $count < $chains } {
  utl::error FLW 910 "$count scan flops for $chains chains"
}
set and_master [$db findMaster "AND2x2_ASAP7_75t_$vt"]
set buffer_master [$db findMaster "BUFx4_ASAP7_75t_$vt"]

# A flop whose data comes straight from a port or from a flop on another clock
# may be a synchronizer's first stage, and no chain may end on one.
proc nassa_first_stage { inst } {
  set net [[$inst findITerm D] getNet]
  if { $net == "NULL" } {
    return 0
  }
  if { [llength [$net getBTerms]] > 0 } {
    return 1
  }
  set clock [[$inst findITerm CLK] getNet]
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      set driver [$iterm getInst]
      set driver_clock [$driver findITerm CLK]
      if { $driver_clock != "NULL" && [$driver_clock getNet] != $clock } {
        return 1
      }
    }
  }
  return 0
}

proc nassa_and { name master a b y x yloc } {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block $master $name]
  [$inst findITerm A] connect $a
  [$inst findITerm B] connect $b
  [$inst findITerm Y] connect $y
  $inst setLocation $x $yloc
  $inst setPlacementStatus PLACED
  return $inst
}

# chain order
# Chains take vertical strips of equal count from west to east. Each runs up
# its strip's west half and back down its east half, so both ends lie at the
# south edge beside the scan pins.
set located {}
foreach inst $flops {
  lassign [$inst getLocation] x y
  lappend located [list $inst $x $y]
}
set located [lsort -integer -index 1 $located]
set ordered {}
for { set k 0 } { $k < $chains } { incr k } {
  set first [expr { ($k * $count) / $chains }]
  set last [expr { (($k + 1) * $count) / $chains - 1 }]
  set strip [lrange $located $first $last]
  set middle [expr { [llength $strip] / 2 }]
  set up [lsort -integer -index 2 [lrange $strip 0 [expr { $middle - 1 }]]]
  set down [lsort -integer -decreasing -index 2 [lrange $strip $middle end]]
  set chain {}
  foreach item [concat $up $down] {
    lappend chain [lindex $item 0]
  }
  # move a first stage away from the end of the chain
  set tail [expr { [llength $chain] - 1 }]
  if { [nassa_first_stage [lindex $chain $tail]] } {
    for { set i [expr { $tail - 1 }] } { $i >= 0 } { incr i -1 } {
      if { ![nassa_first_stage [lindex $chain $i]] } {
        set swap [lindex $chain $i]
        lset chain $i [lindex $chain $tail]
        lset chain $tail $swap
        break
      }
    }
  }
  lappend ordered $chain
}

# stitch
set lengths {}
for { set k 0 } { $k < $chains } { incr k } {
  set chain [lindex $ordered $k]
  set in_term [$block findBTerm "scan_in\[$k\]"]
  set out_term [$block findBTerm "scan_out\[$k\]"]
  if { $in_term == "NULL" || $out_term == "NULL" } {
    utl::error FLW 911 "no scan_in\[$k\] or scan_out\[$k\] port"
  }

  # free the scan ports of what the netlist tied to them
  set in_net [$in_term getNet]
  set out_net [$out_term getNet]
  set stale {}
  foreach iterm [$in_net getITerms] {
    lappend stale [$iterm getInst]
    $iterm disconnect
  }
  foreach iterm [$out_net getITerms] {
    lappend stale [$iterm getInst]
    $iterm disconnect
  }
  nassa_sweep $stale

  set head [lindex $chain 0]
  set tail [lindex $chain end]
  lassign [$head getLocation] x y
  set si_net [odb::dbNet_create $block "scan_chain${k}_si"]
  nassa_and "scan_chain${k}_in_and" $and_master $in_net $scan_enable $si_net $x $y
  [$head findITerm SI] connect $si_net

  set previous $head
  foreach inst [lrange $chain 1 end] {
    set net [nassa_output_net $previous "scan_qn_[$previous getId]"]
    [$inst findITerm SI] connect $net
    set previous $inst
  }

  lassign [$tail getLocation] x y
  set qn_net [nassa_output_net $tail "scan_chain${k}_tail_qn"]
  set gated_net [odb::dbNet_create $block "scan_chain${k}_out"]
  nassa_and "scan_chain${k}_out_and" $and_master $qn_net $scan_enable $gated_net $x $y

  # The port buffer pass sees a constant output in functional mode and skips
  # it, so the scan output gets its own buffer, kept from later removal.
  set port_buffer [odb::dbInst_create $block $buffer_master "scan_chain${k}_out_buf"]
  [$port_buffer findITerm A] connect $gated_net
  [$port_buffer findITerm Y] connect $out_net
  $port_buffer setLocation $x $y
  $port_buffer setPlacementStatus PLACED
  $port_buffer setDoNotTouch 1
  lappend lengths [llength $chain]
}
puts "scan stitch: chains of [join $lengths { }] flops"
