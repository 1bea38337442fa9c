..
   ===========================================================================
   t04_tile_route.rst : routed tile and its first whole sign-off
   ===========================================================================

=====================================
t04: Routed Tile and Whole Sign-off
=====================================

The tile was taken from placement through the clock tree, global and
detailed routing, fill, GDS and its views (commit ed4c111), and the sign-off
command was run whole on it. Every check passed but ``mutants``, which is a
bench matter listed in ``signoff/pending``, and ``record``, which waits for a
recorded run.

1. Unit Zones
=============

The floorplan check first failed with the lanes' centroid at (65, 40) um,
outside their zone. Only registers carry unit names in the flat netlist, so
the lanes were sized from their product registers alone (94 um2). The
floorplan script now gives each unnamed cell to the unit whose registers it
feeds, walking backward one logic level at a time. The areas became
operands 1,483, accumulators 1,287, renormalizer 1,118, lanes 704, unpack
122, output 106 and input 55 um2. The lanes' product registers still
settled between the multipliers and the accumulators, so the south band is
now split no further east than the middle of the accumulators' zone. All
seven units then lie inside their zones, and a fault case that moves the
lanes to the north-west corner fails the item.

2. Global Route
===============

Run t03 left 79 overfull gcell edges around the accumulators. The runs
below led to a clean route.

=====================================  ==============================  ==========
Outline (growth over netlist)          Layer capacity adjustments      Overflow
=====================================  ==============================  ==========
95.04 x 101.52 um (1.20)               stock 0.25                      82, 27 after repair
95.04 x 101.52 um (1.20)               0.20                            1
96.768 x 103.14 um (1.24)              0.20                            1
96.768 x 103.14 um (1.24)              M2, M3 0.15 and M4 to M6 0.10   1 after repair
same, fresh route after repair         same                            0
=====================================  ==============================  ==========

At a growth of 1.22 the core loses one 1.728 um step and the routed tile
reaches 62.4%, over the target, so the growth is 1.24 and the routed tile
ends at 60.9%. Any overflow now stops the stage before detailed routing.

3. Sign-off
===========

The first whole run failed hold in mode shift (-6.2 ps from ``scan_in[2]``
to the chain head), the slow-corner slew of 14 pins on the ``scan_en`` tree
(up to 334 ps against 320 ps) and the port buffers of ``scan_out``. The flow
timed only mode func, where case analysis hides the scan paths. A shift-mode
hold repair, a slew repair with ``scan_en`` free and a kept buffer after each
chain's output gate were added. The second run's figures are given below.

==========================  ==================
Figure                      Value
==========================  ==================
setup slack, SS             +26.8 ps
hold slack, FF              +9.3 ps
clock latency, SS           203 ps
clock skew                  19 ps
clock pin slew, TT          27.4 ps
port skew                   10.7 ps
die                         100.224 x 105.3 um
utilization                 60.9 %
placed cells                36,626
router violations           0
DRC markers beyond stock    0
static IR drop              0.244 % (limit 0.5 %)
power (workload)            14.4 mW
==========================  ==================

The stage-balance report on the routed tile, with placement estimates of
the wires, puts every arithmetic stage between 69% and 83% of the period.
The hold margin of 9.3 ps at FF is thin. The flow repairs hold until every
path has 10 ps of slack after the 8 ps hold uncertainty
(``HOLD_SLACK_MARGIN``), on wires estimated from the global route, and the
extracted wires took about 1 ps of that margin. Run t06, which rebuilt this
layout with the same figures, reports +10.3 ps at FF after global routing
and +9.2 ps in its final report. Hold through the tile's ports also depends
on the top's wires and clock tree, so it was left to flat timing at the top,
which gave +8.1 ps at FF (run d06). Equivalence of the routed netlist rests
on the sign-off's equiv and rtl checks, which passed.

4. Second Whole Run
===================

With the record row moved to the top, the whole run was repeated at commit
5222955 on the same layout. Its verdict lines are given below.

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   N/A   macros       the layout holds no macro
   PASS  placement    4 of 4 items passed, 22 s
   PASS  size         2 of 2 items passed, 34 s
   PASS  design       14 of 14 items passed, 36 s
   PASS  structure    6 of 6 items passed, 37 s
   PASS  lvs          7 of 7 items passed, 109 s
   PASS  grid         7 of 7 items passed, 188 s
   PASS  equiv        5 of 5 items passed, 285 s
   PASS  parasitics   3 of 3 items passed, 288 s
   PASS  electrical   13 of 13 items passed, 288 s
   PASS  slack        30 of 30 items passed, 290 s
   PASS  crossings    2 of 2 items passed, 293 s
   PASS  corners      11 of 11 items passed, 293 s
   PASS  bench        10 of 10 items passed, 426 s
   PASS  exceptions   3 of 3 items passed, 590 s
   PASS  constrained  19 of 19 items passed, 591 s
   PASS  clocks       10 of 10 items passed, 591 s
   PASS  sdc          20 of 20 items passed, 591 s
   PASS  routing      6 of 6 items passed, 606 s
   PASS  coverage     3 of 3 items passed, 608 s
   PASS  power        3 of 3 items passed, 625 s
   PASS  rtl          5 of 5 items passed, 643 s
   PASS  gatesim      14 of 14 items passed, 643 s
   PASS  drc          3 of 3 items passed, 673 s
   PASS  ir           2 of 2 items passed, 685 s
   PASS  mutants      2 of 2 items passed, 780 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS nassa_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
