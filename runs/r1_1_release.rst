..
   ===========================================================================
   r1_1_release.rst : release 1.1, make signoff and the release runs
   ===========================================================================

==============================================
Release 1.1: Runs t09 and d11, Release Checks
==============================================

Release 1.1 is commit c7e4972. ``make signoff`` was run from a clean clone
of that commit with an empty environment (``FLOW_HOME`` set, 6 sign-off
jobs), beside a CI run of another clean clone. It rebuilt both levels from
the committed files to GDS (runs t09 and d11), ran the whole sign-off
command at each level and then every own check with its fault case. It took
4,635 s (77 minutes) and exited 0. The routed DEF of the tile equals that of
runs t07 and t08 line for line, and the top's equals run d10's. The clone
has no lock to compare, so the lock check was not applicable there.

In the working checkout, on the same layouts and with the lock present, the
whole sign-off command was then run at each level with ``--record``, which
wrote ``runs/signoff.csv`` (the command refuses ``--record`` together with
``--release``), and then with ``--release`` (the tile's into a folder of its
own).

1. Verdicts
===========

The table gives each check's verdict in the tile's release run and in the
top's record and release runs. The tile's record run and the ``make
signoff`` runs gave the same verdicts, with the lock not applicable in the
clean clone and the record not applicable in a record run.

==============  ======================  ======================  ======================
Check           nassa_tile, release     nassa_dsl, record run   nassa_dsl, release
==============  ======================  ======================  ======================
lock            PASS                    PASS                    PASS
design          PASS                    PASS                    PASS
bench           PASS                    PASS                    PASS
coverage        PASS                    PASS                    PASS
mutants         PASS, 26 of 30          OPEN, 25 of 30          FAIL, 25 of 30
gatesim         PASS                    PASS                    PASS
size            PASS                    PASS                    PASS
equiv           PASS                    PASS                    PASS
rtl             PASS                    PASS                    PASS
structure       PASS                    PASS                    PASS
crossings       PASS                    PASS                    PASS
placement       PASS                    PASS                    PASS
macros          N/A, no macro           PASS                    PASS
grid            PASS                    PASS                    PASS
routing         PASS                    PASS                    PASS
antenna         N/A, no kit rules       N/A, no kit rules       N/A, no kit rules
power           PASS                    PASS                    PASS
ir              PASS                    PASS                    PASS
drc             PASS                    PASS                    PASS
lvs             PASS                    PASS                    PASS
corners         PASS                    PASS                    PASS
parasitics      PASS                    PASS                    PASS
slack           PASS                    PASS                    PASS
clocks          PASS                    PASS                    PASS
electrical      PASS                    PASS                    PASS
sdc             PASS                    PASS                    PASS
constrained     PASS                    PASS                    PASS
exceptions      PASS                    PASS                    PASS
levels          N/A, no hardened block  PASS                    PASS
goals           PASS                    PASS                    PASS
record          PASS                    N/A, record run         PASS
frozen          N/A, nothing frozen     N/A, nothing frozen     N/A, nothing frozen
rebuilt         N/A, no rebuilt view    N/A, no rebuilt view    N/A, no rebuilt view
faults          N/A, no fault listed    N/A, no fault listed    N/A, no fault listed
verdict         SIGNOFF PASS            SIGNOFF OPEN            SIGNOFF FAIL (release)
==============  ======================  ======================  ======================

The release bars admit no open item, so the top's release run fails on its
mutants, and the design is not signed off. Last lines of the release runs:

.. code-block:: text

   SIGNOFF PASS nassa_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   FAIL  mutants      1 of 2 items passed, 1585 s
   SIGNOFF FAIL nassa_dsl (not signed off): 29 passed; failed: mutants; not applicable: frozen, antenna, rebuilt, faults


2. Figures
==========

The sign-off figures of the ``make signoff`` runs are given below; the
record runs wrote the same into ``runs/signoff.csv``.

================================  ================  ================
Figure                            nassa_tile        nassa_dsl
================================  ================  ================
die area                          10,391.2 um2      141,309.8 um2
setup slack at SS                 +20.2 ps          +24.2 ps
hold slack at FF                  +8.7 ps           +4.6 ps
static IR drop                    0.243 %           1.85 %
power, workload at TT             14.3 mW           177.1 mW
placed cells                      36,674            13,676 (453,764
                                                    with 12 tiles)
throughput                        -                 124.98 sites/us
mutants, all / control            26 of 30 / 20     25 of 30 / 18
                                  of 20             of 20
================================  ================  ================

The own checks of ``make signoff`` gave the figures below, and each fault
case failed as it must.

======================================  =======================================
Check                                   Result
======================================  =======================================
flat timing, setup at SS / hold at FF   +7.6 ps / +8.9 ps
clock skew, worst column offset         12.7 ps at SS, 5.6 ps at FF (limit 27)
routed tile utilization                 61.6 % (limit 62 %)
SLVT share, tile / design               12.3 % / 11.9 % (limit 32 %)
stage balance, routed tile at SS        71.7 to 79.0 % of the period
latency on the routed netlist           127 cycles, spread 0
scan shift                              4 chains of 1,817 or 1,818 flops
four-state reset                        no unknown control output
reset stepping                          273 runs at each of two seeds
survivors' module proofs                mutants 0, 1, 2 and 7 proved; three
                                        fault cases fail on the outputs
floorplan and channels                  pass, channels 5.184 um
hand-off                                run handoff-20261224T185702Z: outline
                                        area in the models, nothing beyond
                                        the outline, each of the four SDCs a
                                        level within 0.00 ps of sign-off
                                        timing at its corner
======================================  =======================================

3. Changes since Release 1.0
============================

- The top's rows stop one row inside its north and south die edges: the
  die is 644.544 x 219.24 um (was 218.7 um high), and its GDS, pins and
  obstructions lie within the outline (run d10). Setup at the top rose
  from +13.8 to +24.2 ps and hold fell from +8.7 to +4.6 ps.
- Hand-off: models with the outline's area, a check that fails on any
  overhang, one SDC per mode and corner compared in single-corner sessions,
  and the cause of the 20 ps OpenSTA difference (Integration Notes, 7.1).
- The floorplan script is split by level; a top change leaves the tile's
  stamps and layout alone (record d10_margin_patience.rst, section 3).
- The top's sign-off runs with ``patience = 3`` (run m1). Its mutants'
  equivalence preparation now ends, but each proof keeps 20 s of CPU, and
  no survivor is decided.
- ``make survivor-proofs``: module proofs of four of the top's survivors,
  in ``make signoff`` and CI. The top's pending row now starts with
  'tool:' and names only proofs that the project holds.
- CI: 22 steps in 1,275 s (tools/README.rst).

4. Not Run or Not Signed Off
============================

- The top's mutants: 25 of 30 caught against 26, open under a 'tool:' row.
  The design is not signed off.
- The clean-clone run had no lock to compare; the record and release runs
  did.
- Antenna rules are not checked, as ASAP7 has none. LVS traces metal and
  vias to cell pins without extracting devices, as the kit has no deck.
- The DRC deck ran on the windows the command samples (36 of 121 at the
  tile's release run).
- The netlists are not stepped through resets, and the reset-stepping test
  starts from two-state random values.
