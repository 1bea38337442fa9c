..
   ===========================================================================
   r1_2_release.rst : release 1.2, make signoff and the release runs
   ===========================================================================

==============================================
Release 1.2: Runs t10 and d13, Release Checks
==============================================

Release 1.2 is commit 13be4cc. ``make signoff`` was run from a clean clone
of that commit (``FLOW_HOME`` set, ``THREADS=4``, 4 sign-off jobs), beside
the record and release runs and a CI run of another clean clone. It rebuilt
both levels from the committed files to GDS (runs t10 and d13), ran the
whole sign-off command at each level and then every own check with its
fault case. It took 7,124 s (119 minutes) and exited 2: the tile had SIGNOFF PASS,
and every check of the top passed but ``record``, which compared the top's
figures with the ``runs/signoff.csv`` of the release commit, still release
1.1's (setup slack, cell area, synthesized cells and excepted endpoints
moved by more than 2 %). Every own check passed and every fault case failed
as it must. The clone has no lock to compare, so the lock check
was not applicable there.

In the working checkout, at the same commit and with the lock present, the
whole sign-off command was run at each level with ``--record``, which wrote
``runs/signoff.csv``, and then with ``--release``, each into a folder of its
own. The working checkout's layouts are those of runs d12 and t08: a
``make final-tile views-tile final-top views-top`` there at the release
commit redid no stage, and the clean clone's top layout equals them
(section 3).

1. Verdicts
===========

The table gives each check's verdict in the tile's release run, in the
top's run of ``make signoff`` in the clean clone and in the top's record and
release runs. The tile's record run and its ``make signoff`` run gave the
same verdicts as its release run, with the lock not applicable in the clean
clone and the record not applicable in the record run.

.. list-table::
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - Check
     - nassa_tile, release
     - nassa_dsl, make signoff
     - nassa_dsl, record run
     - nassa_dsl, release
   * - lock
     - PASS
     - N/A, no lock in the clone
     - PASS
     - PASS
   * - design
     - PASS
     - PASS
     - PASS
     - PASS
   * - bench
     - PASS
     - PASS
     - PASS
     - PASS
   * - coverage
     - PASS
     - PASS
     - PASS
     - PASS
   * - mutants
     - PASS, 26 of 30
     - PASS, 26 of 30
     - PASS, 26 of 30
     - PASS, 26 of 30
   * - gatesim
     - PASS
     - PASS
     - PASS
     - PASS
   * - size
     - PASS
     - PASS
     - PASS
     - PASS
   * - equiv
     - PASS
     - PASS
     - PASS
     - PASS
   * - rtl
     - PASS
     - PASS
     - PASS
     - PASS
   * - structure
     - PASS
     - PASS
     - PASS
     - PASS
   * - crossings
     - PASS
     - PASS
     - PASS
     - PASS
   * - frozen
     - N/A, nothing frozen
     - N/A, nothing frozen
     - N/A, nothing frozen
     - N/A, nothing frozen
   * - placement
     - PASS
     - PASS
     - PASS
     - PASS
   * - macros
     - N/A, no macro
     - PASS
     - PASS
     - PASS
   * - grid
     - PASS
     - PASS
     - PASS
     - PASS
   * - routing
     - PASS
     - PASS
     - PASS
     - PASS
   * - antenna
     - N/A, no kit rules
     - N/A, no kit rules
     - N/A, no kit rules
     - N/A, no kit rules
   * - power
     - PASS
     - PASS
     - PASS
     - PASS
   * - ir
     - PASS
     - PASS
     - PASS
     - PASS
   * - drc
     - PASS
     - PASS
     - PASS
     - PASS
   * - lvs
     - PASS
     - PASS
     - PASS
     - PASS
   * - corners
     - PASS
     - PASS
     - PASS
     - PASS
   * - parasitics
     - PASS
     - PASS
     - PASS
     - PASS
   * - slack
     - PASS
     - PASS
     - PASS
     - PASS
   * - clocks
     - PASS
     - PASS
     - PASS
     - PASS
   * - electrical
     - PASS
     - PASS
     - PASS
     - PASS
   * - sdc
     - PASS
     - PASS
     - PASS
     - PASS
   * - constrained
     - PASS
     - PASS
     - PASS
     - PASS
   * - exceptions
     - PASS
     - PASS
     - PASS
     - PASS
   * - rebuilt
     - N/A, no rebuilt view
     - N/A, no rebuilt view
     - N/A, no rebuilt view
     - N/A, no rebuilt view
   * - levels
     - N/A, no hardened block
     - PASS
     - PASS
     - PASS
   * - goals
     - PASS
     - PASS
     - PASS
     - PASS
   * - faults
     - N/A, no fault listed
     - N/A, no fault listed
     - N/A, no fault listed
     - N/A, no fault listed
   * - record
     - PASS
     - FAIL, release 1.1's figures
     - N/A, record run
     - PASS
   * - verdict
     - SIGNOFF PASS
     - SIGNOFF FAIL
     - SIGNOFF PASS
     - SIGNOFF PASS

Last lines of the release runs:

.. code-block:: text

   SIGNOFF PASS nassa_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS nassa_dsl: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The release runs took 1,048 s (tile) and 3,995 s (top, 3,992 s of it in the
DRC deck).

2. Figures
==========

The figures of the top's record run, which ``runs/signoff.csv`` now
holds, equal those of the ``make signoff`` run and of run d12 to the last
digit; the tile's equal release 1.1's.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - nassa_tile
     - nassa_dsl, release 1.1
     - nassa_dsl, release 1.2
   * - die area
     - 10,391.2 um2
     - 141,309.8 um2
     - 141,309.8 um2
   * - setup slack at SS
     - +20.2 ps
     - +24.2 ps
     - +6.1 ps
   * - hold slack at FF, both modes
     - +8.7 ps
     - +4.6 ps
     - +11.2 ps
   * - static IR drop, worst rail
     - 0.243 %
     - 1.85 %
     - 1.55 %
   * - power, workload at TT
     - 14.3 mW
     - 177.1 mW
     - 174.7 mW
   * - the top's own logic
     - -
     - 4.956 mW
     - 2.525 mW
   * - synthesized cells
     - 30,576
     - 6,934
     - 5,619
   * - placed cells (with 12 tiles)
     - 36,674
     - 13,676 (453,764)
     - 15,115 (455,203)
   * - flops behind a clock gate
     - 5,977 of 7,270
     - 0 of 1,767
     - 1,443 of 1,767
   * - throughput
     - -
     - 124.98 sites/us
     - 124.98 sites/us
   * - mutants, all / control
     - 26 of 30 / 20 of 20
     - 25 of 30 / 18 of 20
     - 26 of 30 / 17 of 20

The own checks of ``make signoff`` gave the figures below.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Check
     - Result
   * - flat timing, setup at SS / hold at FF
     - +13.3 ps / +5.7 ps
   * - clock skew, worst column offset
     - 12.5 ps at SS, 6.6 ps at FF (limit 27); control region +7.3 and
       +7.1 ps from the tiles' mean, reported
   * - routed tile utilization
     - 61.6 % (limit 62 %)
   * - SLVT share, tile / design
     - 12.3 % / 11.9 % (limit 32 %)
   * - stage balance, routed tile at SS
     - 71.7 to 79.0 % of the period
   * - latency on the routed netlist
     - 127 cycles, spread 0
   * - scan shift, tile / top
     - 4 chains of 1,817 or 1,818 flops / all 26 chains of the top (24 of
       3,634 or 3,636 flops, 1,541 and 226), gates held open by ``scan_en``
   * - four-state reset
     - no unknown control output
   * - reset stepping
     - 273 runs at each of two seeds
   * - survivors' module proofs
     - mutants 0, 1 and 6 proved; two fault cases fail on the outputs
   * - clock gates against release 1.1
     - six modules proved; six wrong enables fail
   * - gate share
     - 82.2 % of the tile's flops, 81.7 % of the top's, 82.2 % of the
       design's
   * - region use of the top
     - control region 8,359 cells, 35.0 %; spine 2,374 cells, 6.9 %
   * - hand-off
     - run handoff-20261225T000144Z: every check passed, each of the eight
       SDCs within 0.00 ps of sign-off timing at its corner

3. The Tile Is Release 1.1's
============================

The ECO stage and the clock gates leave the tile alone. The clean clone of
release 1.2 built the tile from scratch; its files and content stamps equal
those of the clean clone of release 1.1 (run t09):

.. list-table::
   :header-rows: 1
   :widths: 30 26 26 18

   * - File
     - Release 1.1 (SHA-256, first 16)
     - Release 1.2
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
   * - ``route/nassa_tile.odb``
     - e970ec4290b59cfc
     - e970ec4290b59cfc
     - equal
   * - stamp ``cts``
     - 76b903e81f4a38e6
     - 76b903e81f4a38e6
     - equal
   * - stamp ``final``
     - 01cea77ea52d4c19
     - 01cea77ea52d4c19
     - equal
   * - stamp ``floorplan``
     - 8fb8f7c1abb999f5
     - 8fb8f7c1abb999f5
     - equal
   * - stamp ``grt``
     - 56c486ec22c046de
     - 56c486ec22c046de
     - equal
   * - stamp ``place``
     - 20681acab0e734c3
     - 20681acab0e734c3
     - equal
   * - stamp ``route``
     - 15569f778c9e8415
     - 15569f778c9e8415
     - equal
   * - stamp ``views``
     - cfd26aea9e8c735b
     - cfd26aea9e8c735b
     - equal
   * - ``final/nassa_tile.gds``
     - ac7a6dae6d5dee73
     - b3e983f8020484bc
     - time stamps only

The GDS streams differ only in their time stamps: ``flow/gds_hash.py``,
which hashes the stream with the library's and each structure's time
stamps set to zero, gives d073f6afa340b2aa for both. The tile's release run
gave SIGNOFF PASS with the figures of release 1.1 to the last digit, and its
record run left ``runs/signoff.csv`` unchanged.

4. Changes since Release 1.1
============================

- 22 clock gates in the top's own logic hold 1,443 of its 1,767 flops
  (Design Specification, section 9.1), on a trunk tap of their own, after a
  review of the plan by a reader given only the requirements and the plan
  (Design Review, G1 to G7). The top's own power at the workload fell from
  4.956 to 2.525 mW, the macro's from 177.1 to 174.7 mW.
- ``make gating-proofs``: each gated module's outputs proved equal to
  release 1.1's in every cycle; six wrong enables fail.
- A timing ECO stage after detailed routing (``flow/top_eco.tcl``), from
  whose database the final views come. On release 1.1's layout it took hold
  from +4.6 to +10.7 ps (run e1); in release 1.2's layout it found nothing
  under its margins.
- The top's mutants pass (26 of 30, 17 of 20 control); the pending row is
  removed, and ``make survivor-proofs`` follows the new draw.
- ``make scan-shift-top``: all 26 chains of the top shift on the final
  netlists, gates held open by ``scan_en``.
- The integration notes give the new reference pins and clock insertion
  (the fabric clock's tree grew from 117 to 182 ps at SS).
- CI: 24 steps in 1,400 s (tools/README.rst).

5. Not Run or Not Signed Off
============================

- ``make signoff`` in the clean clone failed the top's ``record`` check
  alone, since the release commit's ``runs/signoff.csv`` still held release
  1.1's figures; the record run wrote release 1.2's, and the release run
  was judged against them. A clean checkout of the commit that adds the
  records holds them.
- The clean-clone run had no lock to compare; the record and release runs
  did.
- Antenna rules are not checked, as ASAP7 has none. LVS traces metal and
  vias to cell pins without extracting devices, as the kit has no deck.
- The DRC deck ran on the windows the command samples (36 of 121 at the
  tile, 286 of 1,430 at the top).
- The command did not try its proofs on the top's survivors beyond 20 s of
  CPU each; none was decided, and the mutants pass on the bench alone.
- The netlists are not stepped through resets, and the reset-stepping test
  starts from two-state random values.
