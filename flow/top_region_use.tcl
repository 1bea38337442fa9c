# ==============================================================================
# top_region_use.tcl : placed cells and utilization of the top's regions
# ==============================================================================

# Reads the database in NASSA_ODB and prints, for the control region, the
# spine and the whole core, the standard cells placed there (fill, decap and
# tap cells left out) and the share of the region's free area that they take.

read_db $::env(NASSA_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

set tiles {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend tiles [$inst getBBox]
  }
}
if { [llength $tiles] == 0 } {
  error "region use: no tiles placed"
}

set west [tcl::mathfunc::min {*}[lmap box $tiles { $box xMin }]]
set east [tcl::mathfunc::max {*}[lmap box $tiles { $box xMax }]]
set middle [expr { ([$core yMin] + [$core yMax]) / 2 }]
set south_top [tcl::mathfunc::max {*}[lmap box $tiles { expr { [$box yMax] < $middle ? [$box yMax] : [$core yMin] } }]]
set north_bottom [tcl::mathfunc::min {*}[lmap box $tiles { expr { [$box yMin] > $middle ? [$box yMin] : [$core yMax] } }]]

set regions [dict create \
  control [list [$core xMin] [$core yMin] $west [$core yMax]] \
  spine   [list $west $south_top $east $north_bottom] \
  core    [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]]

proc overlap { a b } {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  set w [expr { min($ax1, $bx1) - max($ax0, $bx0) }]
  set h [expr { min($ay1, $by1) - max($ay0, $by0) }]
  return [expr { $w > 0 && $h > 0 ? double($w) * $h : 0.0 }]
}

puts [format "%-8s %10s %8s %12s %7s" region area_um2 cells cell_area_um2 use]
dict for {name box} $regions {
  set free [overlap $box $box]
  foreach tile $tiles {
    set free [expr { $free - [overlap $box [list [$tile xMin] [$tile yMin] [$tile xMax] [$tile yMax]]] }]
  }
  set count 0
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if { [$master isBlock] || [string match {FILLER*} [$master getName]] \
      || [string match {DECAP*} [$master getName]] || [string match {TAPCELL*} [$master getName]] } {
      continue
    }
    set cell [$inst getBBox]
    set share [overlap $box [list [$cell xMin] [$cell yMin] [$cell xMax] [$cell yMax]]]
    if { $share > 0 } {
      incr count
      set area [expr { $area + $share }]
    }
  }
  set scale [expr { double($dbu) * $dbu }]
  puts [format "%-8s %10.1f %8d %12.1f %6.1f%%" $name [expr { $free / $scale }] $count \
    [expr { $area / $scale }] [expr { 100.0 * $area / $free }]]
}
