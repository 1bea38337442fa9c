..
   ===========================================================================
   r1_6_respin.rst : runs t22, d22 and n24 to n34, release 1.6
   ===========================================================================

==================================
Release 1.6: Runs t22, d22, n24-34
==================================

1. Cause
========

Two faults of the top's control logic were in release 1.4's RTL, so in the
macro that shipped (release 1.4 with ECO 1) and in ``nassa_dsl16``. A tile
mask that names no tile of the macro, then a command, left the engine busy
for good: the command queue took its ready from the enable alone, the
sequencer held its first site with no tile to take it, and every write that
would restore the mask was answered ERROR. A fabric reset alone could apply
the last configuration write, even one answered ERROR, where the write
toggle's synchronizer resolved one ``clk`` edge before the link reset's.

The top's RTL now holds the saturation interrupt that ECO 1 had put into
release 1.4's layout in metal, and both mends: the command queue's enable
is the enable ANDed with the OR of ``tile_mask[NUM_TILES-1:0]``, and the
write toggle is cleared one ``fabric_clk`` cycle after the link reset
rises (commits d49b276 and 7dfdcf9). The tile is unchanged. Each level was
laid out anew in this project's build, from committed files, and judged by
the sign-off command and the project's own checks.

2. Tests of the Mends
=====================

.. list-table::
   :header-rows: 1
   :widths: 30 50 20

   * - Test
     - Release 1.4's RTL
     - This RTL
   * - top bench, ``walk`` run, case ``mask_no_tile``
     - ``restoring the tile mask after 0000: write of ffff0001 to 004
       answered ERROR``, and four more misses
     - pass
   * - ``make cdc-order``, 36 trials
     - 9 trials fail: ``the fabric reset changed LATTICE to 0a0b0c0d``
     - 36 pass
   * - ``make cdc-order-fault``
     - -
     - both copies fail as they must

The ID stays 0x4E445333. The reset-stepping bench now expects that value;
with release 1.4's 0x4E445331 it failed at power-on. The gating proof of
``dsl_ahb_regs`` against release 1.1 leaves out bit 1 of the read data,
which the saturation registers add, and failed at step 3 without that.

3. Tile and Top
===============

The tile's layout was rebuilt from the same files as release 1.5's. Run t22
gave SIGNOFF PASS, 28 passed, with setup +31.06 ps and hold +7.81 ps, its
``record`` check passing against release 1.5's figures. Run d22 is the top
laid out from the new RTL, judged with ``signoff run --record``: SIGNOFF
PASS, 29 passed (``record`` not applicable since it wrote the figures, in
commit fa70c3f).

=============================  ===================  ================
Figure                         Release 1.5 (d21,    Run d22
                               ECO 1's e9)
=============================  ===================  ================
setup at SS, worst             +12.1 ps, +9.6 ps    +10.6 ps
hold at FF, worst              +9.1 ps              +8.6 ps
synthesized cells of the top   5,619                5,646
mutants, all and control       26/30, 17/20 (d15)   26/30, 17/20
static IR drop, top's share    1.48 %               1.45 %
power at the workload, TT      177.16 mW            177.16 mW
=============================  ===================  ================

The top's surviving mutants are those of the earlier runs (0, 1, 6, 10, 94,
102 and 108).

Every own check of the top passed, and every fault case failed as it must
(``make -k`` of the list in ``make signoff``, log kept in the build).

=============================  ==================================================
Check                          Result on run d22
=============================  ==================================================
``flat-timing``                setup +11.99 ps at SS, hold +7.54 ps at FF
                               (``cmd_data[2]`` into the command queue)
``clock-skew``                 worst column offset 11.4 ps at SS, 5.0 ps at FF
``gate-arrivals``              worst gate 14.9 ps from the control region at SS,
                               10.8 ps at FF; ``fabric_clk`` spread 12.1 ps;
                               832 hold buffers
``spare-report``               255 spare cells in 15 clusters, 2.25 % of 11,344
``gate-share``                 82.2 % of the tile's flops and 81.4 % of the
                               top's behind a gate
``scan-shift-top``             26 chains shift clean
``reset-x``, ``reset-step``,   pass, 273 runs at each of two seeds; 36 trials
``cdc-order``
``gating-proofs``,             12 of 12 tasks, survivors 0, 1 and 6 proved
``survivor-proofs``
``handoff``, ``port-margins``  every check passed
``power-split``                the top's own logic 2.51 mW
=============================  ==================================================

``spare-report`` stopped on run d22 at first: the tree builder put the two
spare flops of cluster ``spare_col2`` on two leaves of column 2's tree, and
the report told a cluster's domain by one clock net. The rule of the
derivative's copy, which counts the leaves of one tree as its root's net,
moved into the project's script (commit 300279c).

4. Derivative
=============

The derivative's layout with the new RTL missed setup at the tiles' stream
inputs. The table gives sign-off's slack (``--only slack,clocks,electrical``)
where it ran, else the flow's final report.

.. list-table::
   :header-rows: 1
   :widths: 7 45 48

   * - Run
     - Change
     - Outcome
   * - n24
     - release 1.5's derivative flow on the new RTL
     - the ECO stage stopped on a variable that only a pin needing the
       port-buffer swap had set
   * - n25
     - the variable set before the loop (commit 34ec60f)
     - setup -35.6 ps at ``gen_col[3].u_south/site_in_data[13]``, 279
       ends: four to five hold buffers in front of column 3's stream pins,
       whose hold at FF stood at +72 ps
   * - n26
     - stream pins short of setup give up hold buffers in front of their
       port buffer, keeping 8 ps of hold
     - setup -14.0 ps, 31 ends, all in column 3
   * - n27
     - the same, down to the stream margin of 2 ps
     - the flow's final report -10.0 ps
   * - n28
     - hold buffers taken anywhere on the port path
     - setup -2.2 ps at ``site_out_ready`` of column 7, 6 ends; the
       stream windows run from setup +16.5 / hold +3.2 ps in column 0 to
       -2.2 / +21.1 ps in column 7
   * - n29
     - control region and gates aimed 6 ps earlier at SS
     - the trim missed the aim by 17 ps, the flow's final -0.3 ps; undone
   * - n30
     - the last repeater of each column's tap sized to centre its stream
       pins, before the hold buffers come off
     - setup -3.8 ps at column 4, 9 ends
   * - n31
     - the sizing after the hold buffers, a change only for 2 ps gained
     - sign-off slack PASS: setup +1.4 ps (column 3), hold +3.2 ps
       (column 0)
   * - n32
     - a hold cost of 10 ps a buffer in place of 15 ps
     - the ECO stage took the only buffer off a port and stopped
   * - n33
     - the port keeps one buffer
     - the layout of n31, sign-off slack PASS
   * - n34
     - ``make dsl16`` at commit 1729c9e, judged with ``signoff run
       --record`` and ``make dsl16-checks``
     - SIGNOFF OPEN, 28 passed, the mutants under their tool row; setup
       +1.4 ps, hold +3.2 ps. Own checks: 3,214 hold buffers against
       2,450 and 289 spare cells, 1.90 % of 15,211 against 2 %, failed
   * - n35
     - every other stream pin with hold to spare gives up hold buffers,
       down to 8 ps plus sign-off's 3 ps (trial in a copy of the build)
     - 1,614 hold buffers, 2.12 % spares, ``gate-arrivals`` PASS; sign-off
       slack PASS, setup +2.2 ps, hold +3.2 ps
   * - n36
     - ``make dsl16`` at commit fec7926, the record run
     - see below

The gradient of run n28 is that of the tiles' clocks along the spine: the
matched taps put the east columns' tiles up to 15 ps earlier than the west
ones on the extracted wires. From run n31 the ECO stage sizes the last
repeater of columns 3, 5, 6 and 7 to BUFx4f, BUFx6f, BUFx6f and BUFx8.

Run n36 is ``make dsl16`` at commit fec7926, whose final DEF, netlist, LEF
and GDS (hashed without dates by ``flow/gds_hash.py``) equal those of the
trial n35. Its ECO stage took 622 hold buffers off stream pins short of
setup and 1,599 off the others, and sized four column taps. The sign-off
command, run with ``--record``, gave SIGNOFF OPEN, 28 passed, open on its mutants alone (25 of 30 under the tool row, the same survivors 0, 5, 12, 24 and 28 as run n34).

=============================  ========================  ========================
Figure                         Run n22 (release 1.5)     Run n36
=============================  ========================  ========================
setup at SS, worst             +2.2 ps                   +2.2 ps (column 3)
hold at FF, worst              +1.6 ps                   +3.2 ps (column 0)
flat hold at FF                -7.3 ps, 82 ends          -6.1 ps, 244 ends
hold buffers                   2,108                     1,614
spare cells, share             2.05 % of 14,068          2.12 % of 13,626
static IR drop                 1.33 % VDD, 1.48 % VSS    1.33 % VDD, 1.50 % VSS
power at the workload, TT      236.59 mW                 236.44 mW
mutants                        25 of 30                  25 of 30
=============================  ========================  ========================

``make dsl16-checks`` on run n36 passed every check and every fault case
failed as it must, but ``flat-timing``, whose hold at FF misses by 6.1 ps at
``site_in_valid`` of column 1, under the pending row of the derivative's
+5 ps targets. ``clock-skew`` gave 10.3 ps at SS and 5.8 ps at FF, worst
column, and ``gate-arrivals`` 11.0 ps at SS and 9.1 ps at FF, worst gate.
``make survivor-proofs-dsl16`` with its fault case passed on the new
draw's numbers (0, 5, 24 and 28).

5. What Was Not Run
===================

No clean clone was built and no run had the release bars (``--release``).
The sign-off runs and own checks ran in the project's working build, from
committed files, one level after another; the tile's layout is built from
the same files as release 1.5's, but its hashes were not compared with
release 1.5's clean clone, whose build is not on this machine. ECO 1's own
flow, checks and sign-off configuration were not run: they are outside the
build and run at commit 1e64450.
