..
   ===========================================================================
   t05_d05_rebuild.rst : both levels rebuilt from committed files
   ===========================================================================

==========================================
t05 and d05: Both Levels Rebuilt from Git
==========================================

Both levels were rebuilt on a new machine from an empty build folder at
commit e6d0863, whose RTL, constraints and flow equal those of runs t04 and
d04. Each level took under five minutes from synthesis to GDS, at a fixed
thread count.

1. Tile (t05)
=============

The sign-off command was run whole on the rebuilt tile with ``--record``.
Every figure equals run t04 to the digits that ``runs/signoff.csv`` keeps,
so that file did not change.

.. code-block:: text

   PASS  slack        30 of 30 items passed, 388 s
   PASS  rtl          5 of 5 items passed, 501 s
   PASS  coverage     3 of 3 items passed, 624 s
   PASS  mutants      2 of 2 items passed, 1117 s
   figures: ... setup_slack_ns=0.026807 hold_slack_ns=0.009299 timed_endpoints=29202 ...
   SIGNOFF PASS nassa_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

2. Top (d05)
============

The top was rebuilt with the tree builder's clock tree, as in run d04, and
the sign-off command was started whole on it. The checks below ended before
the run was stopped in DRC, because the designed trunk of run d06 replaced
this layout. The top bench was being edited while this run compiled it, so
its bench, coverage and mutants results are not counted.

.. code-block:: text

   PASS  slack        36 of 36 items passed, 78 s
   PASS  rtl          6 of 6 items passed, 266 s
   PASS  gatesim      20 of 20 items passed, 287 s
   PASS  clocks       16 of 16 items passed, 300 s
   PASS  ir           2 of 2 items passed, 470 s
   PASS  lvs          7 of 7 items passed, 561 s
   OPEN  mutants      1 of 2 items passed, 1950 s

The flat timing and clock skew checks were first run on this layout. They
agree with the top's own report on hold and on every register-to-register
path, and read setup 12.4 ps worse on port paths, because the port budgets
count from the mean arrival of every register that the timer sees, tile
registers included, when the design is flat.

==========================================  ==========  ==========
Figure (d05, tree builder)                  SS          FF
==========================================  ==========  ==========
setup, top report on Liberty views          +22.4 ps    -
setup, flat                                 +9.9 ps     +195.9 ps
hold, top report on Liberty views           -           +4.7 ps
hold, flat                                  +26.7 ps    +4.7 ps
worst column, tile against spine arrival    17.7 ps     10.4 ps
==========================================  ==========  ==========
