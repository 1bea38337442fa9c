..
   ===========================================================================
   t01_tile_place.rst : first placement of the tile
   ===========================================================================

==========================
t01: First Tile Placement
==========================

The first full-size tile netlist (the RTL as it stood just before commit
07a58cd, 7,053 flops) was taken through floorplan, scan swap, placement
and scan stitching with ``make place-tile``. The placed tile missed setup
by 222.9 ps at the slow corner. The worst paths, grouped by the units that
launch and capture them, are listed below.

=============================  ========  ==========
Start unit to end unit         Failing   Worst (ps)
=============================  ========  ==========
port to port                   2         -222.9
u_operands to g_lane           93        -113
u_renormalizer internal        \-        -95
port to u_output               \-        -27
u_accumulators internal        \-        -26
u_input to u_unpack            \-        -17
=============================  ========  ==========

The worst path ran from ``site_out_ready`` to ``tile_done`` and
``tile_saturated`` through one gate. Its input budget (505 ps) and output
budget (444 ps) together exceed the 889 ps period, so no placement could
meet it. ``tile_done`` and ``tile_saturated`` were made flop outputs, one
cycle after the last result beat, and the specification was changed to
match (commit 07a58cd). The lane and renormalizer paths were shortened in
the same RTL revision. No setup repair runs at placement in this flow, so
these figures are before repair. The result is run t02.
