..
   ===========================================================================
   t06_d07_make_signoff.rst : make signoff from a clean clone
   ===========================================================================

==============================================
t06 and d07: make signoff from a Clean Clone
==============================================

``make signoff`` was run in a clean clone of commit 859ac22, with an empty
build folder, ``SIGNOFF_JOBS=10`` and the flow's fixed thread counts. It
synthesized both levels, took them to GDS and views, ran the sign-off
command whole on each, and then the project's own checks with their fault
cases. The whole run took 54 minutes, most of it the top's mutants and DRC.
Both routed DEFs are identical to those of runs t05 and d06, apart from
their header, so every figure of those runs stands.

1. Sign-off
===========

The verdict lines of both levels are given below.

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 529 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS nassa_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

   OPEN  mutants      1 of 2 items passed, 1580 s
   PASS  drc          3 of 3 items passed, 2324 s
   PASS  levels       1 of 1 items passed, 0 s
   OPEN  goals        1 of 2 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF OPEN nassa_dsl (not signed off): 28 passed; open: mutants, goals; not applicable: frozen, antenna, rebuilt, faults

The top's ``record`` check now compares its figures with
``runs/signoff.csv`` and passes. Only the two rows of ``signoff/pending``
stay open.

2. Own Checks
=============

Every own check passed, and every fault case failed as it must. Some lines
of the log are given below.

.. code-block:: text

   PASS  channels between tiles <= 10 um    5.184 to 5.184 um
   PASS  wide_channel   check exit 1, item 'channels between tiles <= 10 um' failed
   PASS  utilization <= 62%                 60.9% of the core (6076 um2)
   check-routed-tile-fault: a 50% limit fails, as it must
   PASS  SLVT share of the tile     12.8%  (4701 of 36626 cells, limit 32%)
   PASS  SLVT share of the design   12.4%  (56412 of 453486 cells, 12 tiles, limit 32%)
   latency on build/nassa_tile/final/nassa_tile.v: 127 cycles, spread 0, limit 140
   scan-shift-fault: a broken chain fails, as it must
   RESET X CHECK PASS: no unknown control output from cycle 40 to 400
   flat_timing_no_spef: the check fails on annotation, as it must
   flat_timing_uncertainty: the check fails on setup, as it must
   clock_skew_1ps: the check fails on skew, as it must
