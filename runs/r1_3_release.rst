..
   ===========================================================================
   r1_3_release.rst : release 1.3, make signoff and the release runs
   ===========================================================================

==============================================
Release 1.3: Runs t11 and d15, Release Checks
==============================================

Release 1.3 is commit f434028. It holds the top's figures of run d14 in
``runs/signoff.csv`` (the record run of the whole sign-off command but its
bench, coverage, mutants and decks, at this layout), so that a clean clone
of the commit compares against its own figures.

In the working checkout at that commit, with the lock present, the whole
sign-off command was run with ``--release`` at each level, each into a
folder of its own, beside the clean clone's ``make signoff`` below:

- tile (run t11): SIGNOFF PASS, 28 passed, 1,546 s;
- top (run d15): SIGNOFF PASS, 30 passed, 4,420 s, its ``record`` check
  passing against the commit's own figures.

``make signoff`` was run from a clean clone of f434028 placed beside the
lock, so that its sign-off runs had the lock to compare (``FLOW_HOME`` set,
``THREADS=4``, 4 sign-off jobs), beside the two release runs. It rebuilt
both levels from the committed files to GDS, ran the whole sign-off command
at each level and then every own check with its fault case. It took
6,841 s (114 minutes) and exited 0: SIGNOFF PASS at the tile (28 passed)
and at the top (30 passed, its ``record`` check passing against the
commit's figures), every own check passed and every fault case failed as
it must. On the clean clone's layout ``make gate-arrivals`` passed by hand
(852 hold buffers, every gate within its limit, ``fabric_clk`` spread
16.9 ps) and its fault case failed as it must.

1. Verdicts
===========

The table gives each check's verdict in the tile's release run, the top's
release run, and the top's run in ``make signoff`` in the clean clone. The
tile's run in ``make signoff`` gave SIGNOFF PASS with the same verdicts as
its release run.

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - Check
     - Tile, release (t11)
     - Top, release (d15)
     - Top, make signoff
   * - ``lock``
     - PASS
     - PASS
     - PASS
   * - ``design``
     - PASS
     - PASS
     - PASS
   * - ``bench``
     - PASS
     - PASS
     - PASS
   * - ``coverage``
     - PASS
     - PASS
     - PASS
   * - ``mutants``
     - PASS
     - PASS
     - PASS
   * - ``gatesim``
     - PASS
     - PASS
     - PASS
   * - ``size``
     - PASS
     - PASS
     - PASS
   * - ``equiv``
     - PASS
     - PASS
     - PASS
   * - ``rtl``
     - PASS
     - PASS
     - PASS
   * - ``structure``
     - PASS
     - PASS
     - PASS
   * - ``crossings``
     - PASS
     - PASS
     - PASS
   * - ``frozen``
     - N/A
     - N/A
     - N/A
   * - ``placement``
     - PASS
     - PASS
     - PASS
   * - ``macros``
     - N/A
     - PASS
     - PASS
   * - ``grid``
     - PASS
     - PASS
     - PASS
   * - ``routing``
     - PASS
     - PASS
     - PASS
   * - ``antenna``
     - N/A
     - N/A
     - N/A
   * - ``power``
     - PASS
     - PASS
     - PASS
   * - ``ir``
     - PASS
     - PASS
     - PASS
   * - ``drc``
     - PASS
     - PASS
     - PASS
   * - ``lvs``
     - PASS
     - PASS
     - PASS
   * - ``corners``
     - PASS
     - PASS
     - PASS
   * - ``parasitics``
     - PASS
     - PASS
     - PASS
   * - ``slack``
     - PASS
     - PASS
     - PASS
   * - ``clocks``
     - PASS
     - PASS
     - PASS
   * - ``electrical``
     - PASS
     - PASS
     - PASS
   * - ``sdc``
     - PASS
     - PASS
     - PASS
   * - ``constrained``
     - PASS
     - PASS
     - PASS
   * - ``exceptions``
     - PASS
     - PASS
     - PASS
   * - ``rebuilt``
     - N/A
     - N/A
     - N/A
   * - ``levels``
     - N/A
     - PASS
     - PASS
   * - ``goals``
     - PASS
     - PASS
     - PASS
   * - ``faults``
     - N/A
     - N/A
     - N/A
   * - ``record``
     - PASS
     - PASS
     - PASS

Mutants: the tile 26 of 30 (86.7 %, 4 others proved equivalent) and 20 of
20 control; the top 26 of 30 (86.7 %) and 17 of 20 control, as in release
1.2, since no RTL changed. The decks ran 258 rules on the windows that the
command samples.

2. Figures against Release 1.2
==============================

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure (top, sign-off)
     - Release 1.2 (d13)
     - Release 1.3 (d15)
   * - setup, worst, SS
     - +6.1 ps
     - +8.7 ps, ``site_in_valid[5]`` into tile 5 north
   * - hold, worst, FF, both modes
     - +11.2 ps
     - +10.9 ps, ``gen_col[1].u_link.done[2]`` to ``gen_col[0].u_link.done[2]``
   * - flat setup / flat hold
     - +13.3 / +5.7 ps
     - +11.8 / +8.5 ps
   * - port skew at SS, worst clock
     - 83.0 ps (``fabric_clk``, limit 100)
     - 10.5 ps
   * - power at the workload, TT, with tiles / the top's own
     - 174.7 / 2.525 mW
     - 174.6 / 2.466 mW
   * - static drop, worst rail
     - 1.55 %
     - 1.59 %
   * - cell area of the top (tiles aside)
     - 1,845.8 um2
     - 1,490.7 um2
   * - wire length
     - 96,617 um
     - 95,994 um
   * - hold buffers
     - 4,714
     - 852
   * - placed cells of the top
     - 15,115
     - 10,986

The tile's figures equal release 1.2's (setup +20.2 ps, hold +8.7 ps,
14.3 mW, drop 0.243 %).

3. The Tile and the Top Rebuilt
===============================

The clean clone built the tile from scratch. Its files and content stamps
equal those of release 1.2's clean clone (SHA-256, first 16 digits):

.. list-table::
   :header-rows: 1
   :widths: 34 24 24 18

   * - File
     - Release 1.2
     - Release 1.3
     - Verdict
   * - ``final/nassa_tile.odb``
     - efa8749570899258
     - efa8749570899258
     - equal
   * - ``final/nassa_tile.def``
     - 57fc83d8cc6141d7
     - 57fc83d8cc6141d7
     - equal
   * - ``final/nassa_tile.v``
     - 4d6e7eede26d1174
     - 4d6e7eede26d1174
     - equal
   * - ``final/nassa_tile.sdc``
     - 39d5e085a25bb7dc
     - 39d5e085a25bb7dc
     - equal
   * - ``final/nassa_tile.lef``
     - f591965f67dea90d
     - f591965f67dea90d
     - equal
   * - ``final/nassa_tile_slow.lib``
     - f1db91100c6935c5
     - f1db91100c6935c5
     - equal
   * - ``final/nassa_tile_fast.lib``
     - 02e1f874c49aa8b7
     - 02e1f874c49aa8b7
     - equal
   * - ``synth/nassa_tile.v``
     - e84ad58a244a197c
     - e84ad58a244a197c
     - equal
   * - stamps ``floorplan``, ``place``, ``cts``, ``grt``, ``route``,
       ``final``, ``views`` (files hashed)
     - 99489738c4ae94d7, 4407b4bf79fd3455, 47c97e9e877bde5f,
       429d0d290ab9652e, cd1bad37b1b8c5d4, d011590e146590b3,
       57de11486ac7063b
     - the same
     - equal
   * - synthesis input stamp ``synth/inputs.sha256``
     - 3abff981b871ea7a
     - 788ca8354395b938
     - differs
   * - ``final/nassa_tile.gds``
     - b3e983f8020484bc
     - 2d65dc6bb531e3dd
     - time stamps only

The synthesis input stamp hashes ``tools/tools.mk`` with the tile's sources,
and that file now names the placer's repair options for the top, so the
tile was synthesized again, to the same netlist. The GDS streams differ only
in their time stamps: ``flow/gds_hash.py`` gives d073f6afa340b2aa for both.

The clean clone's top equals run d14's layout: ``final/nassa_dsl.odb``
5b66897b69f58764, ``.def`` d5a5fd04aac99403, ``.v`` 4995257d271e3e04 and
``.sdc`` 97dc2e381f14ee18 in both, and the GDS equal by ``flow/gds_hash.py``
(e5ee0b3ce4a27fa8). The release runs read run d14's files.

4. Changes since Release 1.2
============================

- The top's tree is balanced below its clock gates (Design Specification,
  section 9.2; Design Review, B1 to B8; the record of runs b1 to b8 and
  d14): a matched delay in front of each gate, trimmed at the tree and on
  extracted wires in the ECO stage; ``fabric_clk``'s plain registers behind
  a trimmed chain; scan chains ordered by gate; hold repair without the
  placer's crosstalk padding; the control region's and the gates' aim
  allowing for the global-route wires.
- ``make gate-arrivals`` with its fault case (added to ``make signoff``
  after the release commit, in 6012c46).
- RTL, testbenches, bench data, constraints and the tile are release 1.2's.

5. CI and What Was Not Run
===========================

- CI (``.ci/run``) on a clean clone of f434028, alone on the machine: 24
  steps passed in 1,161 s (19.4 minutes); its steps were not timed one by
  one (tool notes, section 5).
- The bench, coverage, mutants and decks were not part of run d14's record
  run; the release runs and ``make signoff`` ran them.
- ``make signoff`` at f434028 does not run ``make gate-arrivals``; it was run
  on run d14 and on the clean clone's layout by hand (see above).
