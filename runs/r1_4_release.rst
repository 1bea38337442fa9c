..
   ===========================================================================
   r1_4_release.rst : release 1.4 with ECO 1, make signoff and the release runs
   ===========================================================================

==============================================================
Release 1.4 with ECO 1: Runs t20, d20 and e8, Release Checks
==============================================================

Release 1.4 is commit 40c905e. It holds the figures of the record runs t19,
d19 and e7 (commit 1d00a98) in ``runs/signoff.csv``, so that a clean clone
of the commit compares against its own figures, and two pending rows of
the project: ECO 1's setup against release 1.4's (``eco1:slack_within_2_ps``)
and the tile's mutants (``nassa_tile:mutants:all``, a tool row).

``make signoff SIGNOFF_FLAGS=--release`` was run from a clean clone of
40c905e placed beside the lock (``THREADS=4``, 4 sign-off jobs), with no
other run on the machine. It rebuilt both levels and ECO 1 from the
committed files to GDS, ran the whole sign-off command with ``--release``
at the tile (run t20), the top (run d20) and ECO 1 (run e8), the ECO's run
starting once the top's had judged its mutants, and then every own check
with its fault case on release 1.4 and on the ECO'd top.

It took 8,452 s (141 minutes) and exited 0: SIGNOFF PASS with ``--release``
at the tile (run t20, 28 passed), the top (run d20, 30 passed, its
``levels`` check reading t20) and ECO 1 (run e8, 31 passed: frozen 17 of
17, equivalence with the patched RTL's synthesis, the ECO's bench of twelve
runs, coverage and mutants of the patched RTL), each ``record`` check
passing against the commit's own figures. Every own check passed and every
fault case failed as it must: on release 1.4, the floorplan and routed-tile
checks (routed utilization 61.5 %), SLVT share (13.9 % of 447,640 cells),
stage balance on the placed and routed tile, latency on the routed netlist
(127 cycles, spread 0), scan shift of both levels, four-state reset, reset
stepping (273 runs a seed at two seeds), the survivors' and the gates'
module proofs (12 of 12), flat timing, clock skew, gate arrivals (890 hold
buffers, ``fabric_clk`` spread 10.9 ps), the hand-off, gate share and the
spare report; on the ECO'd top, scan shift, flat timing, clock skew, gate
arrivals, the hand-off of the ECO'd views and reset-x on the patched RTL
and its synthesis, and the ECO report (63 changed nets on M1 to M4, the
other nets' entries equal to release 1.4's, 222 spare cells left).

1. Verdicts
===========

Each check's status in the three release runs:

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - Check
     - Tile (t20)
     - Top (d20)
     - ECO 1 (e8)
   * - ``lock``
     - pass
     - pass
     - pass
   * - ``design``
     - pass
     - pass
     - pass
   * - ``bench``
     - pass
     - pass
     - pass
   * - ``coverage``
     - pass
     - pass
     - pass
   * - ``mutants``
     - pass
     - pass
     - pass
   * - ``gatesim``
     - pass
     - pass
     - pass
   * - ``size``
     - pass
     - pass
     - pass
   * - ``equiv``
     - pass
     - pass
     - pass
   * - ``rtl``
     - pass
     - pass
     - pass
   * - ``structure``
     - pass
     - pass
     - pass
   * - ``crossings``
     - pass
     - pass
     - pass
   * - ``frozen``
     - n/a
     - n/a
     - pass
   * - ``placement``
     - pass
     - pass
     - pass
   * - ``macros``
     - n/a
     - pass
     - pass
   * - ``grid``
     - pass
     - pass
     - pass
   * - ``routing``
     - pass
     - pass
     - pass
   * - ``antenna``
     - n/a
     - n/a
     - n/a
   * - ``power``
     - pass
     - pass
     - pass
   * - ``ir``
     - pass
     - pass
     - pass
   * - ``drc``
     - pass
     - pass
     - pass
   * - ``lvs``
     - pass
     - pass
     - pass
   * - ``corners``
     - pass
     - pass
     - pass
   * - ``parasitics``
     - pass
     - pass
     - pass
   * - ``slack``
     - pass
     - pass
     - pass
   * - ``clocks``
     - pass
     - pass
     - pass
   * - ``electrical``
     - pass
     - pass
     - pass
   * - ``sdc``
     - pass
     - pass
     - pass
   * - ``constrained``
     - pass
     - pass
     - pass
   * - ``exceptions``
     - pass
     - pass
     - pass
   * - ``rebuilt``
     - n/a
     - n/a
     - n/a
   * - ``levels``
     - n/a
     - pass
     - pass
   * - ``goals``
     - pass
     - pass
     - pass
   * - ``faults``
     - n/a
     - n/a
     - n/a
   * - ``record``
     - pass
     - pass
     - pass

2. The Clean Clone's Layouts
============================

The clean clone's tile, top and ECO'd top equal the working checkout's runs
t19, d19 and e7 by hash: the final DEF, netlist, LEF and both Liberty
views of the tile, the final DEF, netlist and LEF of the top and of the
ECO'd top, the ECO'd top's slow view, and every flow stamp of the tile. The
ECO writes only under its own folders, so the tile's database, views and
stamps are release 1.4's, and the ECO'd top's LEF equals release 1.4's
byte for byte (``make eco1`` compares them).

3. An Attempt that Did Not End
==============================

A first ``make signoff SIGNOFF_FLAGS=--release`` from a clean clone of
1d00a98 gave SIGNOFF FAIL at the tile on its mutants alone (25 of 30, run
t20a): mutant 21's equivalence proof did not end within the command's
fixed CPU time, as in the record run t19. The top's run then stopped when
the machine's disk filled and the session's shell was restarted, and the
ECO's never started. The pending row ``nassa_tile:mutants:all`` was added
for the failure seen twice; in run t20 the proof ended in time and the tile
passed with nothing failing under the row.
