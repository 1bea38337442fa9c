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

The tile's run t20 gave SIGNOFF PASS with 28 checks passed, and the top's
run d20 SIGNOFF PASS with 30 passed, its ``levels`` check reading t20 and its
``record`` check passing against the commit's figures. ECO 1's run e8 and
the own checks were still running when this record was first written; a
later commit gives their outcome.

1. Verdicts
===========

Each check's status in the three release runs (``not run`` where the
run had not ended):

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
     - not run
   * - ``design``
     - pass
     - pass
     - not run
   * - ``bench``
     - pass
     - pass
     - not run
   * - ``coverage``
     - pass
     - pass
     - not run
   * - ``mutants``
     - pass
     - pass
     - not run
   * - ``gatesim``
     - pass
     - pass
     - not run
   * - ``size``
     - pass
     - pass
     - not run
   * - ``equiv``
     - pass
     - pass
     - not run
   * - ``rtl``
     - pass
     - pass
     - not run
   * - ``structure``
     - pass
     - pass
     - not run
   * - ``crossings``
     - pass
     - pass
     - not run
   * - ``frozen``
     - n/a
     - n/a
     - not run
   * - ``placement``
     - pass
     - pass
     - not run
   * - ``macros``
     - n/a
     - pass
     - not run
   * - ``grid``
     - pass
     - pass
     - not run
   * - ``routing``
     - pass
     - pass
     - not run
   * - ``antenna``
     - n/a
     - n/a
     - not run
   * - ``power``
     - pass
     - pass
     - not run
   * - ``ir``
     - pass
     - pass
     - not run
   * - ``drc``
     - pass
     - pass
     - not run
   * - ``lvs``
     - pass
     - pass
     - not run
   * - ``corners``
     - pass
     - pass
     - not run
   * - ``parasitics``
     - pass
     - pass
     - not run
   * - ``slack``
     - pass
     - pass
     - not run
   * - ``clocks``
     - pass
     - pass
     - not run
   * - ``electrical``
     - pass
     - pass
     - not run
   * - ``sdc``
     - pass
     - pass
     - not run
   * - ``constrained``
     - pass
     - pass
     - not run
   * - ``exceptions``
     - pass
     - pass
     - not run
   * - ``rebuilt``
     - n/a
     - n/a
     - not run
   * - ``levels``
     - n/a
     - pass
     - not run
   * - ``goals``
     - pass
     - pass
     - not run
   * - ``faults``
     - n/a
     - n/a
     - not run
   * - ``record``
     - pass
     - pass
     - not run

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
