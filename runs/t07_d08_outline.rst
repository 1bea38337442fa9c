..
   ===========================================================================
   t07_d08_outline.rst : tile at 62% and a top sized from its contents
   ===========================================================================

==================================================
t07 and d08: Tile at 62% and Top Sized by Contents
==================================================

Both levels were floorplanned again on the outlines that the locked die
areas ask for (10,400 um2 for the tile, 150,900 um2 for the top), from the
RTL frozen at ea47412. Runs t07 and d08 are the layouts of commit 333ce15,
with the scan output buffers and bumps of ff40768 and the top's hold margin
of 1f25e72. The sign-off command was run on them without its front-end
checks (lock, design, bench, coverage, mutants), which the layouts do not
change. Their figures are those of the ``make signoff`` run recorded in
``r1_0_release.rst``, which rebuilt the same layouts from a clean
clone.

1. Tile Outline
===============

The outline of specification section 8.1 now takes the routed cell area of
run t06 over its synthesized area (6,076 / 4,978 = 1.22) in place of the
older estimate of 1.24, at a height to width ratio of 1.05. It gives a
96.768 x 101.52 um core (376 rows) and a 100.224 x 103.68 um die
(10,391.2 um2). The height moves in steps of two rows (0.54 um) and the
width in lattice steps (1.728 um), and no other outline near 62% stays
under 10,400 um2 with its margins.

The first route on this outline (same flow as t06) was clean but came out
at 62.4% of the core, 6,125 um2 of cells against 6,076 in t06. The
difference was hold buffers: 2,441 cells (188 um2) against 2,052 (161 um2).
Of the hold chains, 2,045 end on a scan input (SI), which the functional
mode times too, since the cell's SI hold check has no condition on SE.
Each is a chain of BUFx2 or BUFx4 because the platform bars every ``*xp*``
cell, the hold buffers HB1xp67 to HB4xp67 with them. Freeing the HB cells
for the shift-mode repair alone changed little (183 um2), because the
functional repairs after the tree and after global route insert most of the
buffers. The HB cells are now free for every hold repair (``cts_repair.tcl``
and ``route_check.tcl``, which now also carries the functional repair after
global route in place of the stock one, ``SKIP_INCREMENTAL_REPAIR = 1``).
Hold-buffer area fell to 134 um2 and the tile routed at 61.6%.

The floorplan check then failed on the unpacker's centroid, which lay at
y = 87 um, 1.7 um above its zone. The placer had put the unpacker against
the input logic under the stream pins in every run (run t06: input at
y = 94.6 um, unpacker at 85.7 um, inside its zone only by 1.2 um), so the
two units now share the west column as one zone, as they are placed.

The table compares run t06 with the attempts on the new outline.

============================  ===========  ===========  ===========  ===========
Figure                        t06          62%, stock   HB in shift  t07
============================  ===========  ===========  ===========  ===========
core (um)                     96.768 x     96.768 x     96.768 x     96.768 x
                              103.14       101.52       101.52       101.52
die area (um2)                10,553.6     10,391.2     10,391.2     10,391.2
routed cell area (um2)        6,076        6,125        6,120        6,052
routed utilization            60.9%        62.4%        62.3%        61.6%
hold-buffer cells / um2       2,052 / 161  2,441 / 188  2,605 / 183  2,218 / 134
global-route overflow         0            -            -            2 tracks
router violations             0            0            0            0
setup at SS, flow / sign-off  +26.8 sign.  +17.7 flow   -            +20.2 sign.
hold at FF, sign-off          +9.3         -            -            +8.7
============================  ===========  ===========  ===========  ===========

The global router's final route of t07 leaves 2 tracks of overflow on 2
gcell edges (one on M2, one on M3), which detailed routing cleared with no
violation. Its tightest area, (73.0, 66.1) to (75.2, 68.4) um, is 115% of
what detailed routing can fill, and 3.1% of the die is above 100%. Its
layers are 26% (M2), 41% (M3), 43% (M4), 39% (M5) and 37% (M6) used. The
congestion map (``make pictures-congestion``,
``doc/images/nassa_tile_congestion.png``) counts each gcell's guide demand
against its tracks on the worst layer. Its hot region is the accumulators
and the renormalizer in the upper right, 4.3% of the gcells above 100% on
their worst layer, the same place as the router's tightest area.

2. Top Outline
==============

The strips, the spine, the control region and the east margin were sized
from what run d07 placed in them (specification section 8.2). In d07 the
control region was 18% full (1,250 um2 in 6,937 um2), the strips 7% and the
spine 3%, and 153 nets crossed the spine at its west end.

The first derived outline gave the strips seven rows (1.89 um), four for
the 1 um halo and three for buffers. Placement put no cell in them: the row
cutter had left no row under the tiles, so the 2,400 port buffers went to
the channels, and the first global route had 128,555 tracks of overflow.
The cutter removes the four rows nearest a tile (the halo rounded up to
rows, checked on trial floorplans), but of a seven-row strip it kept none,
where eight rows kept four. The strips are now eight rows (2.16 um). That
run (d08) routed with one track of overflow left after the router's iterations and no
violation after detailed routing, on a 644.544 x 218.7 um die
(140,962 um2).

The sign-off command then failed two checks that the old outline had
passed:

.. code-block:: text

   FAIL  electrical   12 of 13 items passed
         fail port_buffers: 7 ports meet logic with no buffer or pad between:
         scan_out[0], scan_out[1], scan_out[2], scan_out[4], scan_out[5] and 2 more
   ERROR ir           1 of 2 items passed
         error drop/VDD: power.sources: ['M9', 11.24, 219.56] lies on no wire of VDD

Port buffering passes over outputs that case analysis holds constant, and
the gated scan outputs are constant with ``scan_en`` low. On the old die the
slew repair had happened to buffer them. The top's scan stitch now gives
each scan output that is not driven by a buffer a buffer of its own. The
bump list was made for the old die, and ``make bumps-top`` regenerated it.
With both fixed, every check that was run passed (22 of them, DRC included,
in 30 minutes).

The top's final global route leaves 1 track of overflow on one gcell
edge, which detailed routing cleared. Its tightest area is 94% full, at the
west end of the spine, where 224 nets cross it, half of its 449 horizontal
tracks. In the congestion map (``doc/images/nassa_dsl_congestion.png``) no
region but single gcells on the tiles' edges, where the tiles' obstructions
leave one or two tracks, is above 85%.

============================  ==============  ==============
Figure                        d07             d08
============================  ==============  ==============
die (um)                      661.824 x       644.544 x
                              231.12          218.7
die area (um2)                152,959         140,962
strip, spine, control (um)    4.05, 12.42,    2.16, 7.02,
                              31.104          15.552
top cell area (um2)           1,762           1,753
global-route overflow         0               1 track
DRC beyond the stock rules    0               0
IR drop                       1.38%           1.33%
setup at SS, sign-off         +16.6 ps        +17.0 ps
hold at FF, sign-off          +8.2 ps         +6.7 ps
============================  ==============  ==============

3. Hold Burn-down
=================

The top's worst hold after routing was +6.7 ps at FF on command inputs
(``cmd_data`` into ``u_command``), which the flow had repaired to 10 ps on
global-route estimates. Two changes were tried, each rebuilt in full and
timed by the sign-off command's slack check.

==========================  ============  ============  ============  ============
Hold repair margin          tile 10,      tile 12,      tile 12,      tile 10,
                            top 10        top 14        top 10        top 14
==========================  ============  ============  ============  ============
tile setup / hold (ps)      +20.2 / +8.7  +26.2 / +9.2  +26.2 / +9.2  +20.2 / +8.7
tile utilization            61.6%         61.9%         61.9%         61.6%
top setup / hold (ps)       +17.0 / +6.7  +13.8 / +6.6  +14.5 / +5.6  +13.8 / +8.7
==========================  ============  ============  ============  ============

The tile's 12 ps margin bought 0.5 ps of its own hold for 27 um2 of cells,
within 21 um2 of the 62% limit, and cost the top 3 ps of setup, so it was
kept out. The top's 14 ps margin is kept: its worst hold is now +8.7 ps on
a stream input into a tile (``site_in_data``), and its worst setup +13.8 ps
on the configuration write's qualified crossing. The stream inputs' window
is narrow because the tile's input-to-ready paths use most of the period
(flat setup +17.2 ps on ``site_in_valid``), so more hold repair there would
take setup.

Flat timing of both routed levels gives +13.3 ps setup at SS (inside a
tile) and +6.1 ps hold at FF (``site_in_data`` into a tile), and the worst
column offset of mean clock arrival is 8.4 ps at SS against the 27 ps limit.

4. Not Checked Here
===================

The sign-off runs of this record left out the front-end checks. The tile's
mutant and bench results were not changed by the layout. The congestion
maps show the guides' demand as computed by the project's picture script,
not the router's own map.
