# ==============================================================================
# top_pdn_trim.tcl : supply vias clear of the edge pins
# ==============================================================================

# The stream pins sit on M5 at the north and south die edges, over the outer
# rails. The via stacks from those rails to the M7 straps break M5 spacing
# beside a pin, so the stacks within reach of a pin are removed from M2 up.
# The M1 to M2 vias stay, or the outer rails come apart from their M2 rails,
# and each outer rail keeps the stacks in the gaps between the pin groups.
set block [ord::get_db_block]
set die [$block getDieArea]
set units [$block getDbUnitsPerMicron]
set edge_band [expr { round(0.4 * $units) }]
set reach [expr { round(0.3 * $units) }]

set pins {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if { [[$box getTechLayer] getName] == "M5" } {
        lappend pins [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
}

# Shapes of a stack stand at the same place, so a stack goes as a whole once
# one of its shapes is within reach of a pin.
set candidates {}
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach sbox [$swire getWires] {
      if { [$sbox isVia] } {
        set via [$sbox getBlockVia]
        if { $via == "NULL" } {
          set via [$sbox getTechVia]
        }
        if { [[$via getBottomLayer] getName] == "M1" } {
          continue
        }
      } elseif { [lsearch {M3 M4 M5 M6} [[$sbox getTechLayer] getName]] < 0
                 || [$sbox yMax] - [$sbox yMin] > $edge_band } {
        continue
      }
      if { [$sbox yMin] > [$die yMin] + $edge_band && [$sbox yMax] < [$die yMax] - $edge_band } {
        continue
      }
      lappend candidates $sbox
    }
  }
}

set stacks {}
foreach sbox $candidates {
  set x0 [$sbox xMin]
  set y0 [$sbox yMin]
  set x1 [$sbox xMax]
  set y1 [$sbox yMax]
  foreach pin $pins {
    lassign $pin px0 py0 px1 py1
    if { $px0 < $x1 + $reach && $px1 > $x0 - $reach && $py0 < $y1 + $reach && $py1 > $y0 - $reach } {
      lappend stacks [list $x0 $y0 $x1 $y1]
      break
    }
  }
}

set removed 0
foreach sbox $candidates {
  foreach stack $stacks {
    lassign $stack x0 y0 x1 y1
    if { [$sbox xMin] < $x1 && [$sbox xMax] > $x0 && [$sbox yMin] < $y1 && [$sbox yMax] > $y0 } {
      odb::dbSBox_destroy $sbox
      incr removed
      break
    }
  }
}
puts "supply via stacks trimmed beside edge pins, shapes: $removed"
