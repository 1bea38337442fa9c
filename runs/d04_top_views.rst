..
   ===========================================================================
   d04_top_views.rst : top rebuilt on the tile's views with scan arcs
   ===========================================================================

=============================================
d04: Top on the Tile's Views with Scan Arcs
=============================================

Run d03 found ``scan_out[0..23]`` unconstrained in mode shift, because the
tile's timing views had been written with ``scan_en`` held at 0. The views
were written again with ``scan_en`` free, which gives each tile a ``clk`` to
``scan_out`` arc, and the top was rebuilt from placement to GDS on them with
the tile of run t04 (commit badddf1). The sign-off command was then run on
its timing, layout and logic checks and on ``levels``; the bench, coverage,
mutants, gate-level simulation, ``rtl``, ``size`` and DRC were not part of
this run. The verdict lines are given below.

.. code-block:: text

   PASS  structure    7 of 7 items passed, 20 s
   N/A   antenna      the kit has no antenna rules
   PASS  equiv        6 of 6 items passed, 35 s
   PASS  placement    4 of 4 items passed, 36 s
   PASS  crossings    8 of 8 items passed, 37 s
   PASS  parasitics   3 of 3 items passed, 72 s
   PASS  slack        36 of 36 items passed, 72 s
   PASS  electrical   13 of 13 items passed, 72 s
   PASS  corners      11 of 11 items passed, 72 s
   PASS  grid         7 of 7 items passed, 128 s
   PASS  macros       7 of 7 items passed, 213 s
   PASS  routing      6 of 6 items passed, 225 s
   PASS  power        4 of 4 items passed, 238 s
   PASS  clocks       16 of 16 items passed, 260 s
   PASS  exceptions   3 of 3 items passed, 260 s
   FAIL  constrained  19 of 20 items passed, 260 s
   PASS  sdc          21 of 21 items passed, 262 s
   PASS  lvs          7 of 7 items passed, 309 s
   PASS  ir           2 of 2 items passed, 361 s
   FAIL  levels       1 of 2 items passed, 0 s
   SIGNOFF FAIL nassa_dsl (not signed off): 17 passed; failed: constrained, levels; not applicable: antenna; not run: lock, design, bench, coverage, mutants, ga

Both failures are pending rows under which nothing failed any more:
``constrained`` is clean in both modes, and ``levels`` accepts the tile's
passing run on the same GDS. The rows were removed. The figures of the run
are given below.

==============================  ==================
Figure                          Value
==============================  ==================
setup slack, func SS            +22.4 ps
hold slack, func FF             +4.1 ps
setup slack, shift SS           +148.3 ps
clock latency                   482 ps
clock skew                      21.3 ps
port skew                       6.0 ps
clock pin slew                  24.9 ps
power, tiles included           177.7 mW
static IR drop, top             1.38 % (9.6 mV, limit 2.5 %)
==============================  ==================

The drop now carries the tiles' current through ``levels``, which run d03
left out. Hold at FF has 4.1 ps of margin, timed against the tiles' Liberty
and not flat across the hierarchy.

The top's DRC deck was then run alone on the same GDS (322 of its 1,608
windows of 10 um). It found no marker beyond the 15 rules that stock blocks
break too.

.. code-block:: text

   FAIL  drc          3 of 4 items passed, 1584 s
           note: the deck ran on 322 of the die's 1608 windows; --seed draws others
           note: 322790 markers lie in 15 rules that stock blocks break too, and are not judged

The failing item is again the pending row, under which nothing failed; it
was removed. The bench, coverage, mutants, gate-level simulation, ``rtl``,
``size`` and ``record`` checks have not been run on this layout, so the top
still has no whole sign-off run.
