..
   ===========================================================================
   t12_spares.rst : spare cells at both levels, runs t12 to t19 and d16 to d19
   ===========================================================================

==========================================
Spare Cells: Runs t12 to t19, d16 to d19
==========================================

Release 1.4 places the spare clusters of the Nassa-DSL Design
Specification, section 13, at both levels. The tile took eight runs to fit
them within its outline and 62 % and keep its margins; the top was rebuilt
on four of the tiles. All runs used 4 threads. Slacks are the sign-off
command's ``slack`` check (extraction of its own) unless a row says the
final report or the top's ECO stage gave them.

1. Tile Runs
============

.. list-table::
   :header-rows: 1
   :widths: 7 38 12 12 10 21

   * - Run
     - Change against the run before
     - Setup (ps)
     - Hold (ps)
     - Routed use
     - Outcome
   * - t12
     - 12 clusters placed after global placement, release 1.3's repairs
     - +1.2
     - +9.3
     - not kept
     - hold repair at global route turned the port buffer of
       ``site_in_valid`` into an HB2 delay cell: 28 ps more on the input
       path to ``u_input.ready``
   * - t13
     - hold repair leaves the port buffers as they are
     - -4.2 (final report)
     - -
     - 62.2 %
     - the delay moved behind the buffer, still on the shared trunk; over
       62 %
   * - t14
     - hold margin 8 ps in place of 10
     - +32.8
     - +7.3
     - 62.1 %
     - timing met, 0.1 point over the limit; the top on it (d16) had
       +1.7 ps of setup and 1,624 hold buffers
   * - t15
     - timing repair limited to 61.8 % of the core
     - as t14
     - as t14
     - 62.1 %
     - hold repair stops with an error at the limit; with the limit on
       setup repair alone nothing changed, since setup repair does not
       reach it
   * - t16
     - area recovery from paths with 25 ps of setup to spare, after hold
       repair
     - -450 (final report)
     - -
     - 61.7 %
     - discarded: the recovery broke setup by far
   * - t17
     - hold repair keeps no crosstalk padding beyond its margin (10 ps), as
       the top's since release 1.3; no utilization limit
     - +22.1
     - +7.3
     - 61.3 %
     - the tile fits; its stream inputs kept only 8 to 18 ps of hold at FF
       (release 1.3: 23 to 46), and the top on it (d17) ended its ECO stage
       at -28.0 ps of setup with 2,174 hold buffers
   * - t18
     - the stream and reset inputs keep 20 ps more hold, on the branches
       behind the port buffers, leaving 30 ps of setup
     - +21.1
     - +7.0
     - 61.4 %
     - inputs keep 23 to 31 ps of hold; the top on it (d18) signed off at
       +0.3 ps of setup: the tile's setup requirement at ``site_in_valid``
       was 114.2 ps (release 1.3: 100.3), its clock insertion 192 ps (202)
   * - t19
     - setup repair takes the stream inputs' budget as 20 ps longer
     - +31.1
     - +7.8
     - 61.5 %
     - release 1.4's tile: ``site_in_valid``'s setup requirement 90.6 ps

The settings of t19 are those of specification section 13.4. The tile's
die, core, pins and four chains are release 1.3's; each chain takes the six
spare flops of its grid column, and the chains hold 1,818 to 1,828 flops
(spread 0.55 %). ``make check-routed-tile`` passes on t19 with 6,044 um2 of
the 9,824 um2 core in cells.

2. Top Runs
===========

.. list-table::
   :header-rows: 1
   :widths: 8 8 14 14 14 42

   * - Run
     - Tile
     - Setup (ps)
     - Hold (ps)
     - Hold buffers
     - Outcome
   * - d16
     - t14
     - +1.7
     - +6.6
     - 1,624
     - first top with its 15 clusters; setup short of 5 ps
   * - d17
     - t17
     - -28.0 (ECO stage)
     - +12.0 (ECO stage)
     - 2,174
     - the top's hold repair on the tiles' stream inputs took their setup
   * - d18
     - t18
     - +0.3
     - +6.3
     - 795
     - hold restored, setup short at ``site_in_valid``
   * - d19
     - t19
     - +12.1
     - +9.1
     - 890
     - release 1.4's top

On d19 ``make flat-timing`` gives +19.96 ps of setup at SS
(``site_in_valid[8]`` into tile 8) and +8.13 ps of hold at FF, ``make
clock-skew`` a worst column offset of 6.4 ps, and ``make gate-arrivals``
every gate within 13.5 ps of the control region's plain registers at SS and
8.8 ps at FF (release 1.3: 8.3 and 7.0), a ``fabric_clk`` port spread of
10.9 ps at SS and 890 hold buffers. Why the gates' offsets grew against
release 1.3 was not traced.

3. Spare Cells
==============

``make spare-report`` on t19 and d19:

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 16 40

   * - Level
     - Clusters
     - Spare cells
     - Area (um2)
     - Share of the level's cells
   * - tile
     - 12
     - 204
     - 22.22
     - 0.56 % of 36,366 (limit 0.5 %)
   * - top
     - 15
     - 255
     - 27.77
     - 2.26 % of 11,260 (limit 2 %)

Each cluster has two ties besides (24 in the tile, 30 at the top). The top's
clusters sit at the registers' centre of each control-region unit (two for
``u_ahb_regs``, one for the fabric side of ``u_cdc``) and of each column's
link registers. Distance in um from each unit's registers' mean place to
the nearest spare, d19:

.. list-table::
   :header-rows: 1

   * - Unit
     - Registers
     - ``clk`` flop
     - ``clk`` gate
     - ``fabric_clk`` flop
     - ``fabric_clk`` gate
   * - ``u_ahb_regs``
     - 23
     - 10.6
     - 10.1
     - 2.5
     - 2.8
   * - ``u_cdc``
     - 368
     - 3.8
     - 3.0
     - 3.5
     - 2.9
   * - ``u_command``
     - 272
     - 0.8
     - 0.2
     - 102.1
     - 101.7
   * - ``u_config``
     - 55
     - 0.6
     - 0.3
     - 41.9
     - 40.0
   * - ``u_credits``
     - 220
     - 0.8
     - 0.3
     - 33.8
     - 30.9
   * - ``u_reset``
     - 18
     - 0.1
     - 0.3
     - 152.5
     - 149.5
   * - ``u_sequencer``
     - 696
     - 3.9
     - 2.0
     - 103.0
     - 100.1

The ``fabric_clk`` logic lives in ``u_ahb_regs`` and ``u_cdc``, within
3.5 um of a fabric spare flop; the other units have none. Distances are
Manhattan, to the spare cell's origin.

4. Not Done
===========

- Run t12's routed utilization was not kept: its build folder was rebuilt
  by a later run before it was measured.
- The tile's clusters sit on a fixed grid; their distance to each tile unit
  was not measured.
