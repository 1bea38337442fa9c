..
   ===========================================================================
   r1_5_release.rst : release 1.5, make signoff and the release runs
   ===========================================================================

=====================================================================
Release 1.5: Runs t21, d21, e9 and n23, Release Checks
=====================================================================

Release 1.5 is commit 1e64450. It adds the derivative ``nassa_dsl16``
(sixteen tiles in two rows of eight, on release 1.4's tile, with ECO 1's
function in its RTL) to release 1.4 with ECO 1, whose files are unchanged.
The commit holds the figures of the record runs t19, d19 and e7 (release
1.4 with ECO 1) and n22 (the derivative) in ``runs/signoff.csv``, and four
pending rows of the project: ``eco1:slack_within_2_ps``,
``nassa_tile:mutants:all`` and ``nassa_dsl16:mutants:all`` (tool rows for
the mutants) and ``dsl16:slack_at_least_5_ps`` (the derivative's +5 ps
targets).

``make signoff SIGNOFF_FLAGS=--release`` was run on 2026-12-25 from a
clean clone of 1e64450 placed beside the lock (``THREADS=4``, 4 sign-off
jobs), with no other run on the machine. It rebuilt the tile, the top, ECO 1
and the derivative from the committed files to GDS, ran the whole sign-off
command with ``--release`` at the tile (run t21), the top (run d21), ECO 1
(run e9, started once d21 had judged its mutants) and the derivative (run
n23, started once e9 had judged its mutants), and every own check with its
fault case on release 1.4, on the ECO'd top and on the derivative, those of
ECO 1 and the derivative once n23 had judged its mutants.

It took 13,436 s (224 minutes) and exited 2, since one sign-off run and one
own check failed:

- SIGNOFF PASS with ``--release`` at the tile (t21, 28 passed), the top
  (d21, 30 passed, its ``levels`` check reading t21) and ECO 1 (e9, 31
  passed, frozen 17 of 17), each ``record`` check passing against the
  commit's own figures.
- **SIGNOFF FAIL at nassa_dsl16** (n23, 29 passed, failed: mutants). Its
  mutants are 25 of 30 of the ``all`` draw against the 26 needed, the same
  five survivors as in runs n10 and n22. The failure falls under the tool
  row ``nassa_dsl16:mutants:all``, and the release bars allow no open item,
  so the derivative is **not signed off**. Its ``control`` draw passed, and
  every other check passed, ``record`` among them (17 of 17 against run
  n22's figures).
- Every own check passed and every fault case failed as it must on release
  1.4 and on the ECO'd top. On the derivative every own check passed and
  every fault case failed as it must, but ``flat-timing`` failed: hold at FF
  -7.32 ps at 82 endpoints, the ``site_in_valid`` inputs of the tiles, as in
  run n22 (the pending row ``dsl16:slack_at_least_5_ps``).

The memory in use on the machine peaked at 37.7 GB (sampled each minute),
while n23 prepared its flat top for the mutants' proofs beside e9; the
largest single process held 29.9 GB.

1. Verdicts
===========

Each check's status in the four release runs, from their logs:

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - Check
     - Tile (t21)
     - Top (d21)
     - ECO 1 (e9)
     - nassa_dsl16 (n23)
   * - ``lock``
     - pass
     - pass
     - pass
     - pass
   * - ``design``
     - pass
     - pass
     - pass
     - pass
   * - ``bench``
     - pass
     - pass
     - pass
     - pass
   * - ``coverage``
     - pass
     - pass
     - pass
     - pass
   * - ``mutants``
     - pass
     - pass
     - pass
     - fail (25 of 30, tool row)
   * - ``gatesim``
     - pass
     - pass
     - pass
     - pass
   * - ``size``
     - pass
     - pass
     - pass
     - pass
   * - ``equiv``
     - pass
     - pass
     - pass
     - pass
   * - ``rtl``
     - pass
     - pass
     - pass
     - pass
   * - ``structure``
     - pass
     - pass
     - pass
     - pass
   * - ``crossings``
     - pass
     - pass
     - pass
     - pass
   * - ``frozen``
     - n/a
     - n/a
     - pass
     - n/a
   * - ``placement``
     - pass
     - pass
     - pass
     - pass
   * - ``macros``
     - n/a
     - pass
     - pass
     - pass
   * - ``grid``
     - pass
     - pass
     - pass
     - pass
   * - ``routing``
     - pass
     - pass
     - pass
     - pass
   * - ``antenna``
     - n/a
     - n/a
     - n/a
     - n/a
   * - ``power``
     - pass
     - pass
     - pass
     - pass
   * - ``ir``
     - pass
     - pass
     - pass
     - pass
   * - ``drc``
     - pass
     - pass
     - pass
     - pass
   * - ``lvs``
     - pass
     - pass
     - pass
     - pass
   * - ``corners``
     - pass
     - pass
     - pass
     - pass
   * - ``parasitics``
     - pass
     - pass
     - pass
     - pass
   * - ``slack``
     - pass
     - pass
     - pass
     - pass
   * - ``clocks``
     - pass
     - pass
     - pass
     - pass
   * - ``electrical``
     - pass
     - pass
     - pass
     - pass
   * - ``sdc``
     - pass
     - pass
     - pass
     - pass
   * - ``constrained``
     - pass
     - pass
     - pass
     - pass
   * - ``exceptions``
     - pass
     - pass
     - pass
     - pass
   * - ``rebuilt``
     - n/a
     - n/a
     - n/a
     - n/a
   * - ``levels``
     - n/a
     - pass
     - pass
     - pass
   * - ``goals``
     - pass
     - pass
     - pass
     - pass
   * - ``faults``
     - n/a
     - n/a
     - n/a
     - n/a
   * - ``record``
     - pass
     - pass
     - pass
     - pass

The tile's mutants passed with three survivors (15, 16 and 32); the command
noted that nothing failed under ``nassa_tile:mutants:all``. The row stays,
since mutant 21's proof has ended in some runs and not in others (t19,
t20a). Run n23 took 5,432 s: its mutants were judged at 3,167 s, and its
DRC, on 379 of the die's 1,892 windows, ended last.

2. The Derivative's Figures
===========================

=============================  ======================================
Figure                         Run n23 (equal to run n22)
=============================  ======================================
setup at SS, worst             +2.2 ps (func)
hold at FF, worst              +1.6 ps (func)
bench throughput               166.65 sites/us, site interval 108
die area                       188,370.8 um2
static IR drop                 1.48 % (worst rail)
power at the workload, TT      236.59 mW
=============================  ======================================

The own checks on the derivative gave run n22's figures: 16 tiles with the
south row flipped and 5.184 um channels, SLVT 13.9 % of 595,908 cells,
82.1 % of 118,185 flops behind a gate, all 34 chains shifting clean, reset-x
on the RTL and its synthesis, reset stepping (255 and 249 runs at two seeds),
clock skew within 27 ps in every column, gate offsets within 15 ps at SS and
FF, 2,108 hold buffers, a ``fabric_clk`` spread of 10.9 ps at SS, 289 spare
cells in 17 clusters, the hand-off, the port margins, and the module proofs
of survivors 0, 5, 23 and 27 (mutant 27's reach task 749 s).

3. The Clean Clone's Layouts
============================

The clean clone's layouts equal those they must, by hash (the GDS streams
with their dates left out, by ``flow/gds_hash.py``):

- the tile's final DEF, netlist, LEF, GDS and its three Liberty views, the
  top's final DEF, netlist, LEF, GDS and both views, and the ECO'd top's
  DEF, netlist, LEF, GDS and both views equal release 1.4's clean clone
  (runs t20, d20 and e8);
- the derivative's final DEF, netlist, LEF, GDS and both views equal run
  n22's in the working build.

4. What Was Not Run
===================

The sign-off command was not given ``--seed``, so the DRC of each level ran
on its drawn windows alone (the derivative's 379 of 1,892). CI was not run
beside the release; its time at the release commit is measured alone and
given in ``tools/README.rst``.
