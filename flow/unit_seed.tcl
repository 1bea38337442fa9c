# ==============================================================================
# unit_seed.tcl : start placement from the units' zones
# ==============================================================================

# The placer closes any region that holds cells to all other cells, which
# would fence the logic between the units' registers. The zones are used as
# soft guides instead: each unit's cells start at random spots in its zone,
# the rest anywhere in the core, and placement goes on from there.
source $::env(NASSA_ZONES_TCL)

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_box [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
expr { srand(1) }

set seeded [dict create]
foreach inst [$block getInsts] {
  if { [$inst isFixed] } {
    continue
  }
  set box $core_box
  set name [$inst getName]
  dict for {unit zone} $nassa_zones {
    lassign $zone zone_box patterns
    foreach pattern $patterns {
      if { [string match $pattern $name] } {
        set box {}
        foreach value $zone_box {
          lappend box [ord::microns_to_dbu $value]
        }
        dict incr seeded $unit
        break
      }
    }
    if { $box != $core_box } {
      break
    }
  }
  lassign $box x0 y0 x1 y1
  set master [$inst getMaster]
  set x [expr { $x0 + int(rand() * max(1, $x1 - $x0 - [$master getWidth])) }]
  set y [expr { $y0 + int(rand() * max(1, $y1 - $y0 - [$master getHeight])) }]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}
dict for {unit count} $seeded {
  puts "unit seed: $unit $count cells"
}

global_placement -skip_initial_place -density [place_density_with_lb_addon] \
  -pad_left $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) \
  -pad_right $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT)
