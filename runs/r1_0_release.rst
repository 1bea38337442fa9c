..
   ===========================================================================
   r1_0_release.rst : release 1.0, make signoff and the release runs
   ===========================================================================

=============================================
Release 1.0: Runs t08 and d09, Release Checks
=============================================

Release 1.0 is commit d4f7051. ``make signoff`` was run from a clean clone
of that commit with an empty environment (``FLOW_HOME`` set, 8 sign-off
jobs). It rebuilt both levels from the committed files to GDS (runs t08 and
d09), ran the whole sign-off command at each level and then every own check
with its fault case. It took 58 minutes and exited 0. The routed DEFs of
both levels equal those of runs t07 and d08 line for line. The clone has no
lock beside it, so the lock check had nothing to compare there.

``signoff run --release`` was then run at both levels on the same layouts
in the working checkout of the same commit, where the lock is present.

1. Verdicts
===========

The table gives each check's verdict in the release runs. The ``make
signoff`` runs gave the same verdicts, with the lock not applicable and the
top's mutants OPEN under their pending row in place of FAIL.

==============  ======================  ======================
Check           nassa_tile (t08)        nassa_dsl (d09)
==============  ======================  ======================
lock            PASS                    PASS
design          PASS                    PASS
bench           PASS                    PASS
coverage        PASS                    PASS
mutants         PASS, 26 of 30          FAIL, 25 of 30
gatesim         PASS                    PASS
size            PASS                    PASS
equiv           PASS                    PASS
rtl             PASS                    PASS
structure       PASS                    PASS
crossings       PASS                    PASS
placement       PASS                    PASS
macros          N/A, no macro           PASS
grid            PASS                    PASS
routing         PASS                    PASS
antenna         N/A, no kit rules       N/A, no kit rules
power           PASS                    PASS
ir              PASS                    PASS
drc             PASS                    PASS
lvs             PASS                    PASS
corners         PASS                    PASS
parasitics      PASS                    PASS
slack           PASS                    PASS
clocks          PASS                    PASS
electrical      PASS                    PASS
sdc             PASS                    PASS
constrained     PASS                    PASS
exceptions      PASS                    PASS
levels          N/A, no hardened block  PASS
goals           PASS                    PASS
record          PASS                    PASS
frozen          N/A, nothing frozen     N/A, nothing frozen
rebuilt         N/A, no rebuilt view    N/A, no rebuilt view
faults          N/A, no fault listed    N/A, no fault listed
verdict         SIGNOFF PASS            SIGNOFF FAIL (release)
==============  ======================  ======================

In ``make signoff`` the top's verdict was SIGNOFF OPEN, with 28 checks
passed and only the mutants open. The release bars admit no open item, so
the release run of the top fails on them, and the design is not signed off.

.. code-block:: text

   SIGNOFF PASS nassa_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   FAIL  mutants      1 of 2 items passed, 2174 s
         fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
   SIGNOFF FAIL nassa_dsl (not signed off): 29 passed; failed: mutants; not applicable: frozen, antenna, rebuilt, faults

2. Figures
==========

The sign-off figures of both release runs are given below. They equal
those of ``runs/signoff.csv``.

================================  ================  ================
Figure                            nassa_tile        nassa_dsl
================================  ================  ================
die area                          10,391.2 um2      140,961.8 um2
setup slack at SS                 +20.2 ps          +13.8 ps
hold slack at FF                  +8.7 ps           +8.7 ps
static IR drop                    0.243 %           1.84 %
power, workload at TT             14.3 mW           177.0 mW
throughput                        -                 124.98 sites/us
latency, spread                   127, 0 cycles     -
site interval                     108 cycles        108 cycles
================================  ================  ================

The own checks of ``make signoff`` gave the figures below, and each fault
case failed as it must.

======================================  =======================================
Check                                   Result
======================================  =======================================
flat timing, setup at SS / hold at FF   +13.3 ps / +6.1 ps
clock skew, worst column offset         8.4 ps at SS, 5.1 ps at FF (limit 27)
routed tile utilization                 61.6 % (limit 62 %)
SLVT share, tile / design               12.3 % / 11.9 % (limit 32 %)
stage balance, routed tile at SS        71.7 to 79.0 % of the period
latency on the routed netlist           127 cycles, spread 0
scan shift                              4 chains of 1,817 or 1,818 flops
four-state reset                        no unknown control output
reset stepping                          273 runs at each of two seeds
floorplan and channels                  pass, channels 5.184 um
hand-off                                files, SDC comparison and LEF,
                                        Liberty and GDS check pass
======================================  =======================================

3. Not Run or Not Signed Off
============================

- The top's mutants: 25 of 30 caught against 26. The pending row gives the
  reason for each survivor. This is the only miss of the release.
- The clean-clone run had no lock to compare; the release runs did.
- Antenna rules are not checked, as ASAP7 has none. LVS traces metal and
  vias to cell pins without extracting devices, as the kit has no deck.
- The top's DRC ran on the windows the command samples.
- The netlists are not stepped through resets, and the reset-stepping test
  starts from two-state random values.
