..
   ===========================================================================
   n1_dsl16.rst : the derivative nassa_dsl16, runs n1 to n22
   ===========================================================================

======================================
Derivative nassa_dsl16: Runs n1 to n22
======================================

The derivative ``nassa_dsl16`` has sixteen tiles in two rows of eight, on
release 1.4's tile, with ECO 1's function in its RTL (Nassa-DSL Design
Specification, section 15). ``make dsl16-src`` writes its sources from
release 1.4's files with ECO 1's patches and those in ``dsl16/``, and ``make
dsl16`` builds it from its own copy of the flow. Each run below changed the
derivative's flow patch and rebuilt the top from its floorplan (about 70 s
for the whole layout flow, 75 s for sign-off's timing alone). Runs n1 to n3
came before the plan's review and gave its figures; the others followed it.

1. Floorplan
============

Runs n1 and n2 stopped at global routing. With release 1.4's 15.552 um
control region and 7.02 um spine (run n1) the placer spread 452 of the
sequencer's cells along the spine of columns 1 to 3, and global routing
ended with 54 overflows, its tightest gcell 113% full at column 2. A 17.28 um
control region and a 7.56 um spine (run n2) routed with no overflow, the
tightest gcell at 96%. The die is 857.088 x 219.78 um (188,371 um2, goal
201,200 um2). On the routed top of run n22, 212 nets cross a line 1 um east
of the control region, within the 242 that half of the spine's 484
horizontal tracks allow; the same count on release 1.4's routed top gives
208. (The count takes every net with pins on both sides of the line, tiles
at their centres, and differs in method from the 224 of run d08.)

2. The Stream Inputs of the Tiles
=================================

From run n3 every miss was at the tiles' stream inputs, chiefly
``site_in_valid``. The top's input budgets count from its reference register,
whose clock runs 650 to 690 ps at SS, and the tiles' pins take theirs at 390
to 450 ps, with no common-path credit between them. The longer trunk of
eight columns adds some 100 ps to both paths, so the derates take about
20 ps more of the window between setup at SS and hold at FF than in release
1.4 (section 15.11 of the specification gives the offsets). Hold repair on
these pins then cost setup at SS about 1.6 times what it gave at FF.

.. list-table::
   :header-rows: 1
   :widths: 7 45 48

   * - Run
     - Change
     - Outcome (sign-off's figures where sign-off ran)
   * - n3
     - the release's flow at sixteen tiles
     - ECO stage: 477 hold buffers on the stream pins; setup -45.5 ps at
       ``gen_col[0].u_north/site_in_valid``
   * - n4
     - hold margins for the +5 ps target of the derivative: 8 ps in the
       ECO stage, 9 ps in the flow (release 1.4: 13 and 14)
     - sign-off setup -13.7 ps at the same pin, 12 ends; hold +8.7 ps
   * - n5
     - control region and gated tap aimed 6 ps earlier at SS and 6 ps
       later at FF
     - worse, setup -17 ps: a delay cell moves both corners one way, and the
       trim moved the control region 17 ps earlier at SS; undone
   * - n6
     - the port buffers in front of the tiles' stream inputs made LVT
     - sign-off setup -6.9 ps at ``gen_col[3].u_north/site_in_valid``, whose
       hold repair turned the buffer back to RVT (+1.7 to +11.0 ps)
   * - n7
     - the taps of late columns sized up on extracted wires
     - column 0 became 16 ps later, not earlier; undone
   * - n8
     - the stream pins kept out of the ECO's hold repair at 8 ps and
       repaired at 1 ps after it
     - setup +8.4 ps, hold -0.6 ps in the ECO session: the repair left the
       pins of column 0 alone
   * - n9
     - clock nets on M5 to M7 (M4 taken out), since the taps of columns 0
       to 3 ran on M4 across the crowded spine
     - ECO setup +16.4 ps, hold -5.8 ps: all stream pins moved toward hold
   * - n10
     - the stream pins' last repair at 2 ps with 4 ps of setup kept
     - sign-off slack PASS, setup +2.1 ps, hold +1.8 ps; ``gate-arrivals``
       failed: six gates of the sequencer 27 to 55 ps late at SS, 3,407 hold
       buffers
   * - n11
     - a region holding the control units west of the tiles
     - the placer packed them: 3,271% at the tightest gcell, global
       routing failed; undone
   * - n12
     - top placement density at its lower bound plus 0.35 (0.20 before)
     - the sequencer stayed in column 0's spine (355 cells; n10: 274 and
       176 in columns 0 and 1); gates 17 to 24 ps late, 2,111 hold buffers
   * - n13
     - gated tap two repeaters below the control tap, one delay cell kept in
       front of every gate
     - ``gate-arrivals`` gates within 15 ps; 2,587 hold buffers, 1,507 of
       them at the tiles' inputs; stream hold -16 ps before the ECO
   * - n14
     - control region and gates aimed 35 ps (SS) and 25 ps (FF) after the
       tiles
     - ``gate-arrivals`` PASS, 1,830 hold buffers; stream setup -39 ps
   * - n15
     - aims of 20 ps (SS) and 16 ps (FF)
     - ``gate-arrivals`` PASS, 2,108 hold buffers; stream windows 19 to
       23 ps, columns 0 to 2 short of hold by up to 3.7 ps
   * - n16, n17
     - a buffer in front of the stream pins short of hold
     - no pin met the rule (n16), then the pins were not found (n17)
   * - n18
     - the same, pins found by the tiles' cells
     - 6 pins buffered; sign-off setup -1.7 ps at
       ``gen_col[2].u_north/site_in_valid``
   * - n19
     - in place of a buffer, the pin's port buffer made RVT (BUFx6f)
     - sign-off slack PASS, setup +2.2 ps, hold +0.2 ps
   * - n20
     - the port buffer made BUFx2 RVT
     - sign-off setup -4.7 ps at ``gen_col[0].u_south/site_in_valid``
   * - n21
     - the port buffer made BUFx4f RVT
     - sign-off slack PASS, setup +2.2 ps, hold +1.6 ps; ``gate-arrivals``
       PASS

3. Record Run n22
=================

Run n22 is run n21's flow at commit 5a78692, built by ``make dsl16`` in the
project's own build (its DEF equals run n21's), and judged by ``signoff run
--record`` and ``make dsl16-checks``. Release 1.4's tile, top and ECO'd top,
built in the same session from the release's files, equal the release
run's clean clone by DEF, netlist, LEF, Liberty and GDS records (the GDS
hashed without its dates by ``flow/gds_hash.py``).

The sign-off command's verdict was SIGNOFF OPEN: every check passed but the
mutants, 25 of 30 of the ``all`` draw against 26 needed, which stand as a
tool row (specification, section 15.12). Its figures are below.

=============================  ====================================
Figure                         Run n22
=============================  ====================================
setup at SS, worst             +2.2 ps
hold at FF, worst              +1.6 ps
bench throughput               166.65 sites/us, site interval 108
die area                       188,370.8 um2
static IR drop                 1.33 % VDD, 1.48 % VSS
power at the workload, TT      236.59 mW
=============================  ====================================

The project's own checks gave the results below. Each fault case failed as
it must.

============================  ========================================================  =======
Check                         Result                                                    Verdict
============================  ========================================================  =======
``check-floorplan``           16 tiles, south row MX, channels 5.184 um, pins by edge    pass
``vt-share``                  13.9 % SLVT of 595,908 cells                               pass
``gate-share``                82.1 % of 118,185 flops behind a gate, 16 tiles           pass
``scan-shift-top``            34 chains shift clean                                      pass
``reset-x``                   no unknown control output after reset                      pass
``reset-step``                255 runs, the write window at 29 and 30 cycles            pass
``clock-skew``                17.1 ps at SS and 7.7 ps at FF, worst column              pass
``gate-arrivals``             gates 11.0 ps at SS, 9.4 ps at FF; 2,108 hold buffers;     pass
                              ``fabric_clk`` spread 10.9 ps
``spare-report``              289 spare cells in 17 clusters, 2.05 % of 14,068 cells    pass
``handoff``                   every file and check of both folders                       pass
``port-margins``              hold to keep in hand 54.0 ps, setup 33.6 ps (section      pass
                              15.11)
``flat-timing``               setup +196.1 ps across the tiles' edge, hold -7.3 ps at   fail
                              ``site_in_valid`` of column 1, 82 ends
``survivor-proofs-dsl16``     mutants 0, 5, 23 and 27 equal at their modules             pass
============================  ========================================================  =======

Flat timing's miss and the +5 ps targets stand as the pending row
``dsl16:slack_at_least_5_ps``. Flat timing reads the stream inputs' hold
6.6 ps worse than the flow's final report, which times the tiles by their
views.
