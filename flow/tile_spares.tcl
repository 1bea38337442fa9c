# ==============================================================================
# tile_spares.tcl : the tile's spare clusters, after global placement
# ==============================================================================
# Twelve clusters at the centres of a 4 x 3 grid over the core (specification,
# section 13.2). Each flop joins the chain link of its nearest scan flop, so
# every chain strip takes the flops of its own grid column.

source $::env(NASSA_FLOW_DIR)/spare_cells.tcl

set block [ord::get_db_block]
set core [$block getCoreArea]
set clock_net [[$block findBTerm clk] getNet]
set scan_net [[$block findBTerm scan_en] getNet]
set columns 4
set rows 3

set spliced 0
for { set row 0 } { $row < $rows } { incr row } {
  for { set column 0 } { $column < $columns } { incr column } {
    set x [expr { [$core xMin] + ([$core dx] * (2 * $column + 1)) / (2 * $columns) }]
    set y [expr { [$core yMin] + ([$core dy] * (2 * $row + 1)) / (2 * $rows) }]
    foreach flop [spare_cluster "spare_r${row}c${column}" $x $y $clock_net $scan_net] {
      spare_splice $flop
      incr spliced
    }
  }
}
spare_report tile [expr { $rows * $columns }]
puts "spare cells: $spliced flops spliced into the chains"
