..
   ===========================================================================
   d14_balance.rst : the top's tree balanced below its clock gates
   ===========================================================================

====================================================================
Runs b1 to b8 and d14: the Top's Tree Balanced Below Its Clock Gates
====================================================================

1. Cause
========

In release 1.2 (run d13) the tree builder built a tree over the 22 gates of
``clk`` from the gated tap's root, and one below each gate, each on its own.
On the final layout with its extracted wires (``make gate-arrivals``, which
measures each gate's registers late at SS and early at FF against the mean
of the control region's 187 plain ``clk`` registers), the gates' groups
spread from -22.7 to +29.5 ps at SS and from -12.6 to +11.4 ps at FF, and
five were more than 15 ps off at SS. ``fabric_clk``'s 20 plain registers
hung on the builder's tree next to the port at 104.5 ps at SS, while those
behind its three gates arrived at 174 to 216 ps: its port registers spread
111.7 ps at SS.

The top's hold buffers, counted as the instances that timing repair names
``hold<N>`` in the final netlist (the count that gave 1,954 in release 1.1
and 4,714 in release 1.2), are listed below by the kind of their first
endpoint. Release 1.1's layout was rebuilt from its commit (c7e4972) for the
split; it gave 1,954 again.

.. list-table::
   :header-rows: 1

   * - Kind of endpoint
     - Release 1.1
     - Release 1.2 (d13)
     - Release 1.3 (d14)
   * - output port (``site_out_data`` nearly all)
     - 1,046
     - 1,973
     - 0
   * - tile input (``site_in_data``)
     - 133
     - 4
     - 30
   * - register scan input
     - 351
     - 1,537
     - 141
   * - register data input
     - 424
     - 1,196
     - 678
   * - other
     - 0
     - 4
     - 3
   * - all
     - 1,954
     - 4,714
     - 852

All three columns come from the script of ``make gate-arrivals``, release
1.1's on its rebuilt layout (run r11b, not signed off).

Two causes stood behind release 1.2's rise. The scan and data inputs paid
for the skew between gate groups: 1,537 buffers at scan inputs (888 at the
sequencer's), where a shift path runs straight from a register of one group
to one of another. The output ports paid for padding that no limit asks
for: at sign-off those paths met hold by 23 ps or more without any buffer,
and at global routing by 29 ps or more, yet the placer's hold repair added
about 1,900 buffers there after global routing. That repair pads ends that
already meet the margin against crosstalk (tool notes), and in release 1.2
the margin at those ends was met by 30 ps and more.

2. Fix
======

Nassa-DSL Design Specification, section 9.2, gives the plan and the Design
Review, items B1 to B8, its review. In short:

- Each gate of ``clk`` has 0 to 8 delay cells in front of its clock pin.
  The gated root drives them directly (the builder's level between root
  and gates is gone) and the gated tap is one repeater shorter. The trim
  sets the gated tap's chain and each gate's cells against the aim at the
  tree, and the ECO stage sets each gate's cells once more on the extracted
  wires of the routed layout, against the control region's plain registers.
- ``fabric_clk`` drives a root buffer; its 20 plain registers hang behind a
  delay chain and a driver on a leaf net of their own, trimmed to the
  latest group at the tree and again in the ECO stage.
- The top's scan chains visit one gate's flops after another: 19 crossings
  between groups on ``clk``, 3 on ``fabric_clk``.
- Every hold repair of the top keeps no slack in hand beyond its margin.
- The control region's and the gates' aim allows 9 ps at SS and 7 ps at FF
  for the global-route wires' misjudgement (runs b4 to b8 below).
- The ECO's margins rose from 11 to 13 ps for hold and from 8 to 11 ps for
  setup, since sign-off read hold up to 1.7 ps and setup up to 6 ps worse
  than the ECO's own extraction.

3. Attempts
===========

Each attempt is the top's flow from the floorplan to the final layout, with
the tile unchanged. Timing is the ECO's own reading where sign-off was not
run. The attempts that were dropped are kept in the table.

.. list-table::
   :header-rows: 1
   :widths: 6 34 10 14 12 24

   * - Run
     - Change
     - Hold buffers
     - Gates over 15 ps
     - fabric spread, SS
     - Timing
   * - b1
     - delay cells per gate, builder's level removed, fabric root and
       chain, scan order by gate
     - 3,023
     - 3 at SS (worst +22.1 ps)
     - 60.3 ps
     - not read
   * - b2
     - b1 and hold repair without padding
     - 870
     - 7 at SS (worst +25.8 ps)
     - 60.8 ps
     - ECO: setup +8.7, hold +11.1 ps
   * - b3
     - b2, gated tap one repeater shorter, ECO trims the gates' cells on
       extracted wires
     - 1,023
     - 0
     - 60.6 ps
     - not read; the trim took every ``fabric_clk`` register for a plain one
   * - b4
     - b3 with the plain ``fabric_clk`` registers found from the gates
     - 995
     - 0
     - 16.9 ps
     - sign-off: setup +4.6, hold +9.8 ps; flat setup -2.4 ps
   * - b5
     - b4, ECO margins 13 ps hold and 11 ps setup
     - 995
     - 0
     - 16.9 ps
     - sign-off: setup +7.1, hold +11.5 ps; flat setup -1.2 ps
   * - b6
     - b5, the ECO also trims the control region's and the gated chain on
       extracted wires
     - -
     - -
     - -
     - ECO after: setup -171.9, hold -2.6 ps; dropped
   * - b7
     - b5, aim of control region and gates 18 ps later at SS, 15 ps at FF
     - -
     - -
     - -
     - ECO: setup +2.6 before, -3.1 ps after; dropped
   * - b8 (d14)
     - b5, that aim 9 ps later at SS and 7 ps at FF
     - 852
     - 0
     - 16.9 ps
     - sign-off: setup +8.7, hold +10.9 ps; flat setup +11.8, hold +8.5 ps

Runs b4 to b7 show the trade that the aim sets. The port paths into the
tiles have narrow windows, and the tiles' views and flat timing count their
budgets from different references: the tiles' views from the mean of the
top's own registers, flat timing from the mean of all registers, the tiles'
nearly all. With the top's registers trimmed on global-route wires to the
aim, extraction put the control region and the gates 15 to 20 ps earlier
than the tiles (run b4): hold by the tiles' views then called for delay on
the stream inputs, which flat timing read as a setup miss (b4, b5). With the
whole difference allowed for, setup by the views failed (b7). Half of it
(b8) passes both. In b6 the ECO changed the chains and then set the gates'
cells on wires that the new chain nets did not yet have, and the result was
dropped.

4. Each Gate, Before and After
==============================

Mean arrival of each gate's registers less that of the control region's
plain registers, late at SS and early at FF, on the final layout's extracted
wires (``make gate-arrivals``; release 1.2 read on its final layout with
the same script).

.. list-table::
   :header-rows: 1
   :widths: 40 10 15 15 10 10

   * - Gate
     - Flops
     - 1.2 SS (ps)
     - 1.2 FF (ps)
     - 1.3 SS
     - 1.3 FF
   * - ``u_cdc.u_gate_bundle_hold``
     - 153
     - +6.9
     - +3.1
     - -1.6
     - -1.8
   * - ``u_command.gen_entry[0].u_gate_entry``
     - 66
     - +7.0
     - +2.2
     - +4.9
     - +1.1
   * - ``u_command.gen_entry[1].u_gate_entry``
     - 66
     - +14.8
     - +4.9
     - -0.2
     - -1.3
   * - ``u_command.gen_entry[2].u_gate_entry``
     - 66
     - +13.3
     - +4.4
     - +5.5
     - +1.2
   * - ``u_command.gen_entry[3].u_gate_entry``
     - 66
     - +7.9
     - +2.6
     - +4.1
     - +0.8
   * - ``u_config.u_gate_config``
     - 52
     - +1.6
     - +0.3
     - +3.2
     - -1.5
   * - ``u_credits.gen_request[0].u_gate_request``
     - 27
     - +8.0
     - +2.2
     - -0.7
     - -1.7
   * - ``u_credits.gen_request[1].u_gate_request``
     - 27
     - +1.0
     - -1.1
     - -8.3
     - -7.0
   * - ``u_credits.u_completed.u_gate_count``
     - 33
     - -0.4
     - -0.2
     - +8.2
     - +3.0
   * - ``u_credits.u_gate_used``
     - 36
     - -22.7
     - -12.6
     - +6.7
     - -0.3
   * - ``u_credits.u_issued.u_gate_count``
     - 33
     - -4.3
     - -1.9
     - +6.5
     - +2.2
   * - ``u_credits.u_saturated.u_gate_count``
     - 33
     - -3.3
     - -1.3
     - +6.3
     - +2.4
   * - ``u_sequencer.u_gate_out_index``
     - 24
     - -0.6
     - -1.9
     - -6.5
     - -5.3
   * - ``u_sequencer.u_gate_row``
     - 25
     - -4.8
     - -4.5
     - +1.2
     - -2.3
   * - ``u_sequencer.u_gate_setup``
     - 170
     - +24.3
     - +9.4
     - -2.8
     - -4.4
   * - ``u_sequencer.u_gate_stride``
     - 38
     - +11.8
     - +5.0
     - +1.3
     - -3.8
   * - ``u_sequencer.u_gate_stride_product``
     - 48
     - +29.5
     - +10.9
     - +6.5
     - -1.5
   * - ``u_sequencer.u_gate_walk_bounds``
     - 138
     - +26.1
     - +11.4
     - -3.5
     - -3.6
   * - ``u_sequencer.u_gate_walk_position``
     - 136
     - +19.2
     - +7.4
     - -6.3
     - -5.7

The spread within a gate's group is 0.4 to 9.1 ps at SS in release 1.3.
``fabric_clk`` (late at SS, ps): plain registers 104.5 -> 182.3, F1
(``u_ahb_regs.u_gate_data``) 174.1 -> 185.6, F2 (``u_cdc.u_gate_write``)
178.1 -> 170.9, F3 (``u_cdc.u_gate_bundle_copy``) 214.9 -> 177.5; its 226
port registers spread 111.7 -> 16.9 ps at SS and 52.8 -> 10.7 ps at FF.
The control region's plain registers moved from 543.1 to 554.1 ps at SS and
from 303.6 to 307.4 ps at FF. ``make clock-skew``: every column's spine
registers within 7.0 ps at SS and 6.8 ps at FF of its tiles' mean (limit
27 ps); the top's own registers, spine aside, 8.3 ps after the tiles' mean
at SS and 5.6 ps after it at FF.

5. Timing, Power and Area
=========================

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.2 (d13)
     - Release 1.3 (d14)
   * - setup, worst, func SS (sign-off)
     - +6.1 ps
     - +8.7 ps, ``site_in_valid[5]`` into tile 5 north
   * - hold, worst, FF, both modes (sign-off)
     - +11.2 ps
     - +10.9 ps, ``gen_col[1].u_link.done[2]`` to ``gen_col[0].u_link.done[2]``
   * - flat setup, SS / flat hold, FF
     - +13.3 / +5.7 ps
     - +11.8 / +8.5 ps
   * - hold buffers
     - 4,714
     - 852
   * - placed cells of the top (fill, decap, taps left out)
     - 15,115
     - 10,986
   * - use of the control region / spine / core
     - 35.0 / 6.9 / 11.3 %
     - 30.8 / 5.9 / 9.2 %
   * - the top's own power at the workload, TT
     - 2.525 mW
     - 2.466 mW

The macro's power at the workload with its tiles is 174.6 mW (release 1.2:
174.7 mW), the static drop 1.59 % (1.55 %), port skew at SS 10.5 ps
(release 1.2: 83.0 ps on ``fabric_clk``). The outline is kept
(644.544 x 219.24 um). Sign-off's record run of d14 ran every check but
the bench, coverage, mutants and the decks, whose inputs (RTL, bench) or
kind of layout (the tile) did not change or which the release runs take;
all that ran passed but ``goals``, which found no bench figures in a run
without the bench. The top's own power by kind
(``make power-split``, the same workload and bench):

.. list-table::
   :header-rows: 1

   * - Kind
     - d13 (mW)
     - d14 (mW)
   * - flops
     - 0.559
     - 0.559
   * - control and fabric trees
     - 0.167
     - 0.138
   * - trees below the gates
     - 0.122
     - 0.065
   * - clock gates
     - 0.011
     - 0.011
   * - trunk, spine, chains and the gates' delay cells
     - 1.088
     - 1.180
   * - other logic, hold buffers included
     - 0.579
     - 0.512
   * - the top without tiles
     - 2.525
     - 2.466

The fall, 0.059 mW, is below the 0.09 mW that section 9.2 derives: the
final layout has 44 delay cells in front of the 22 gates (about 15 were
expected), 4 in ``fabric_clk``'s chain and one more in the control region's
chain, and the trunk's kind rose by 0.092 mW against the 0.035 mW expected.
The builder's level under the gated root (-0.057 mW below the gates) and the
hold buffers (-0.067 mW in other logic) came out as expected.

6. Not Run or Open
==================

- Sign-off reads no crosstalk: the padding that the placer's hold repair no
  longer adds was against crosstalk, and no check of this project measures
  it. The output ports' hold at FF is +33.6 ps in flat timing.
- The trim's allowance of 9 ps at SS and 7 ps at FF is a measured
  correction for the global-route wires, from runs b4 and b7, not a model of
  them; a change of the floorplan or the tree may need it measured anew.
- The attempts b1 to b7 were not run through the decks or the whole
  sign-off command; b4, b5 and b8 were read by sign-off's slack check, and
  b4 also by its clock, electrical and power checks.
- The 2-flop difference between section 9.1's split of the flops by clock
  (228 and 1,539) and the final netlist's clock trace (226 and 1,541) is not
  traced further.
