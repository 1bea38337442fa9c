# ==============================================================================
# spare_cells.tcl : spare cell clusters, created after global placement
# ==============================================================================
# Mix and counts: specification, section 13. Every input but a flop's clock,
# scan enable and scan input is tied to one of the cluster's two TIELO cells,
# taken in turn; outputs stay open. Gates and ties are dont_touch; flops stay
# free for the tree builder, and their scan output keeps them loaded once
# stitched.

set ::spare_mix {
  SDFHx1 2
  INVx1 3
  NAND2xp5 2
  NOR2xp33 3
  AO22x1 2
  OA21x2 1
  OAI21xp5 1
  XOR2xp5 1
  BUFx2 1
  HB1xp67 1
}
set ::spare_flavour L

proc spare_master { cell } {
  set master [[ord::get_db] findMaster "${cell}_ASAP7_75t_$::spare_flavour"]
  if { $master == "NULL" } {
    error "spare cells: no master $cell"
  }
  return $master
}

# Place a cell at a point and mark it placed; detailed placement legalizes it.
proc spare_place { inst x y } {
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# One cluster around (x, y) in DBU. The flops' clock and scan enable join the
# nets given; their scan input and output are left for the chains. Returns
# the cluster's flops.
proc spare_cluster { name x y clock_net scan_net } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set row_height [expr { round(0.27 * $dbu) }]
  set row_width [expr { round(4.0 * $dbu) }]

  set cells {}
  set tie_nets {}
  foreach side {a b} {
    set tie_net [odb::dbNet_create $block "${name}_lo_$side"]
    set tie [odb::dbInst_create $block [spare_master TIELOx1] "${name}_tie_$side"]
    [$tie findITerm L] connect $tie_net
    $tie setDoNotTouch 1
    lappend cells $tie
    lappend tie_nets $tie_net
  }
  set tied 0
  set flops {}
  foreach {cell count} $::spare_mix {
    for { set i 0 } { $i < $count } { incr i } {
      set inst [odb::dbInst_create $block [spare_master $cell] "${name}_[string tolower $cell]_$i"]
      foreach iterm [$inst getITerms] {
        if { [$iterm isSpecial] || ![$iterm isInputSignal] } {
          continue
        }
        switch -- [[$iterm getMTerm] getName] {
          CLK { $iterm connect $clock_net }
          SE  { $iterm connect $scan_net }
          SI  { }
          default {
            $iterm connect [lindex $tie_nets [expr { $tied % 2 }]]
            incr tied
          }
        }
      }
      if { $cell == "SDFHx1" } {
        lappend flops $inst
      } else {
        $inst setDoNotTouch 1
      }
      lappend cells $inst
    }
  }

  foreach tie_net $tie_nets {
    $tie_net setDoNotTouch 1
  }

  # side by side in rows of 4 um, centred on the point
  set total 0
  foreach inst $cells {
    incr total [[$inst getMaster] getWidth]
  }
  set rows [expr { max(1, int(ceil(double($total) / $row_width))) }]
  set cx [expr { $x - min($total, $row_width) / 2 }]
  set cy [expr { $y - ($rows * $row_height) / 2 }]
  set offset 0
  set row 0
  foreach inst $cells {
    set width [[$inst getMaster] getWidth]
    if { $offset + $width > $row_width && $offset > 0 } {
      set offset 0
      incr row
    }
    spare_place $inst [expr { $cx + $offset }] [expr { $cy + $row * $row_height }]
    incr offset $width
  }
  return $flops
}

# Centre of a set of instances, in DBU
proc spare_centre { insts } {
  set sx 0
  set sy 0
  foreach inst $insts {
    set box [$inst getBBox]
    set sx [expr { $sx + ([$box xMin] + [$box xMax]) / 2 }]
    set sy [expr { $sy + ([$box yMin] + [$box yMax]) / 2 }]
  }
  set n [llength $insts]
  return [list [expr { $sx / $n }] [expr { $sy / $n }]]
}

# Splice a flop into the chain link of the nearest stitched scan flop
proc spare_splice { spare } {
  set block [ord::get_db_block]
  lassign [spare_centre [list $spare]] x y
  set best ""
  set best_distance 0
  foreach inst [$block getInsts] {
    if { $inst == $spare || ![string match SDFH* [[$inst getMaster] getName]] } {
      continue
    }
    set si [$inst findITerm SI]
    if { [$si getNet] == "NULL" } {
      continue
    }
    lassign [spare_centre [list $inst]] ix iy
    set distance [expr { abs($ix - $x) + abs($iy - $y) }]
    if { $best == "" || $distance < $best_distance } {
      set best $inst
      set best_distance $distance
    }
  }
  if { $best == "" } {
    error "spare cells: no stitched flop for [$spare getName]"
  }
  set si [$best findITerm SI]
  set link [$si getNet]
  $si disconnect
  [$spare findITerm SI] connect $link
  set out [odb::dbNet_create $block "[$spare getName]_qn"]
  [$spare findITerm QN] connect $out
  $si connect $out
  return $best
}

proc spare_report { tag clusters } {
  set cells 0
  set area 0.0
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  foreach inst [$block getInsts] {
    if { [string match spare_* [$inst getName]] && ![string match *_tie_? [$inst getName]] } {
      incr cells
      set master [$inst getMaster]
      set area [expr { $area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu }]
    }
  }
  puts [format "spare cells: %s, %d clusters, %d cells, %.2f um2" $tag $clusters $cells $area]
}
