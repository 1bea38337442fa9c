..
   ===========================================================================
   integration.rst : notes for chip integration of Nassa-DSL
   ===========================================================================

===============================
Nassa-DSL Integration Notes
===============================

1. Delivery
===========

Nassa-DSL is delivered as one hard macro, ``nassa_dsl``, with NUM_TILES
copies of the hardened tile ``nassa_tile`` inside. The chip carries eight
engines, each an instance of the same macro. ``make handoff`` takes the
routed database of each level as it stands, writes its hand-off files into
``build/handoff/LEVEL`` and checks them (sections 7 and 8). It redoes no
layout stage, and it stops with the name of the missing file when a level
has no routed database, no final netlist or no SPEF.

The files of the top are listed below. The tile's folder holds the same set
under the name ``nassa_tile``, for timing the macro with its netlist.

=======================  ==============  ==================================================
File                     Corner or mode  Content
=======================  ==============  ==================================================
``nassa_dsl.gds``        all             layout, with the tile's layout merged in
``nassa_dsl.lef``        all             abstract: outline, pins, obstructions
``nassa_dsl_SS.lib``     SS              timing model, 0.63 V, 100 C
``nassa_dsl_FF.lib``     FF              timing model, 0.77 V, 0 C
``nassa_dsl.v``          all             final netlist, tiles as macro instances, no fill
``nassa_dsl_SS.spef``    SS              parasitics of the top's own nets
``nassa_dsl_FF.spef``    FF              parasitics of the top's own nets
``nassa_dsl_func.sdc``   func            constraints of mode func, reading alone
``nassa_dsl_shift.sdc``  shift           constraints of mode shift, reading alone
``manifest.csv``         all             the files above with their checksums
=======================  ==============  ==================================================

Each timing model is written in a session of its own with one corner
loaded, from constraints without input drivers and with ``scan_en`` free, so
that it keeps the scan arcs. Both models name their library ``nassa_dsl``,
so a timer must load them by corner. ASAP7's extraction rules hold one
corner, so the SS and FF SPEF files are one extraction, with coupling
capacitance, and carry the same checksum.

At chip level the macro is timed by its Liberty model, and the port budgets
of section 4 apply. To time the macro itself, a timer reads the top's
netlist and SPEF with the ASAP7 cell libraries of one corner, the tile's
model of that corner, and the SDC of one mode. For flat timing it reads the
tile's netlist in place of its model, and the tile's SPEF once for each
tile instance, by that instance's path.

The manifest has one row for each file, with the columns below. A hand-off
folder without ``manifest.csv`` did not pass its checks.

==================  ============================================================
Column              Content
==================  ============================================================
``file``            name of the file in the folder
``kind``            gds, lef, liberty, netlist, spef or sdc
``corner_or_mode``  SS or FF, func or shift, or ``-``
``sha256``          checksum of the file
``bytes``           size of the file
``source``          build file that it was copied or made from
``source_time``     modification time of that build file (UTC)
``run``             name of the ``make handoff`` run (``HANDOFF_RUN``)
``commit``          ``git describe`` of the checkout, followed by ``modified``
                    when the checkout had uncommitted changes
==================  ============================================================

2. Clocks and Resets
====================

The macro has two clocks, which are asynchronous to each other.

=================  ===========  ==============================================
Clock              Period       Use
=================  ===========  ==============================================
``clk``            0.889 ns     compute, command port, site-store streams
``fabric_clk``     2.0 ns       AHB-Lite slave and interrupt
=================  ===========  ==============================================

In mode shift both clocks run at 10 ns and ``scan_en`` is held at 1.

The macro's own clock trees give the insertion delays below, as the mean
arrival at the registers that time the ports (run d09, from the hand-off
constraints). The chip's tree
should be balanced to these figures at the macro's clock pins.

=================  ===========  ===========
Clock              SS           FF
=================  ===========  ===========
``clk``            507 ps       327 ps
``fabric_clk``     117 ps       72 ps
=================  ===========  ===========

``rst_n`` may be asserted and released at any time. It must stay low for at
least 16 cycles of ``clk`` and 4 cycles of ``fabric_clk`` with both clocks
running. ``fabric_rst_n`` must be released in step with ``fabric_clk``, as
the AHB system's reset normally is, and must stay low for at least 4 cycles
of ``fabric_clk``. Either reset may be applied alone. The other domain keeps
running, and its crossings are cleared as the specification states.

3. Site Store
=============

The site store serves two request ports (row 0 north, row 1 south) and one
input stream and one result stream for each tile. It must observe the rules
below.

1. For every accepted request it sends the site's 61 beats on the named
   tile's input stream, in the order of the requests to that tile.
2. A tile holds up to CREDIT_LIMIT sites (reset value 3). To keep a tile
   busy at three credits, the store must answer a request within about 180
   cycles of ``clk``. A slower store lowers the throughput but never the
   correctness.
3. While ``site_flush`` is 1, the store drops every request of this engine
   that it has not finished and every partial site. After ``site_flush``
   falls it sends no beat of a dropped site. ``site_flush`` stays 1 for at
   least 16 cycles of ``clk`` after the compute reset is released.
4. A tile's result stream may be held by ``site_out_ready`` at any time. A
   held result stalls that tile after its next site and costs throughput
   only.

4. Port Timing
==============

The budgets below are counted from the mean clock arrival at the macro's
registers.

======================================  ==============  ==========  ===========
Ports                                   Clock           Input max   Output max
======================================  ==============  ==========  ===========
``site_*``, ``cmd_*``                   ``clk``         444 ps      400 ps
``ahb_*``, ``irq``, ``fabric_rst_n``    ``fabric_clk``  800 ps      800 ps
every port in mode shift                both            3.0 ns      3.0 ns
======================================  ==============  ==========  ===========

Inputs are timed with a BUFx4_ASAP7_75t_R driver. Loads are 4 fF, and 8 fF
on the AHB-Lite ports.

5. Power
========

The macro's supplies are VDD and VSS, carried on M7, M8 and M9. M8 and M9
belong to the macro's grid, and the chip's bumps land on its M9 straps at a
50 um pitch per rail. The static drop budget is 3 % per rail, shared as
0.5 % inside a tile and 2.5 % from the top's feed points to the tile pins.

6. Scan
=======

The macro has 2N+2 scan chains (section 6 of the interface specification).
Chains 0 to 2N-1 pass through one north and one south tile. Chain 2N holds
the top's ``clk`` flops and chain 2N+1 its ``fabric_clk`` flops. Every chain
input and output is ANDed with ``scan_en``, so the scan ports carry no path in
mode func. ASAP7 scan flops have only an inverted output, so the data of a
chain is inverted at every flop. Each tile chain holds 1,817 or 1,818 flops,
so a top chain through two tiles holds about 3,635. Chain 2N holds 1,541
flops and chain 2N+1 holds 226.

7. Hand-off Constraints
=======================

The project's constraints count every port budget from the mean clock
arrival at the macro's registers. A helper of the sign-off command picks the
register clock pin nearest that mean at every loaded corner and names it as
the ``-reference_pin`` of each port delay. A chip team's timer has no such
helper. ``make handoff`` therefore reads each mode's constraints on the
routed database with SS and FF loaded in one session, as the flow reads
them, and writes the chosen pins into the hand-off SDC as plain
``set_input_delay`` and ``set_output_delay`` commands with
``-reference_pin``. A ``set_propagated_clock [all_clocks]`` stands where the
helper was sourced, because the helper set the clocks propagated. The rest
of each file is the project's SDC unchanged, with the shared port
constraints inlined. Each file's comments give the mean arrival of each
clock at SS and FF, and ``build/handoff/reports/LEVEL_sdc.txt`` names the
reference pins.

Each hand-off SDC is checked against the project's SDC on the same routed
layout and SPEF. Worst setup and hold slack are compared at SS and FF over
all paths, over paths from the inputs and over paths to the outputs, in
each mode, in the two kinds of session listed below.

=====================================  =================================  ========
Session                                Reading of the project's SDC       Limit
=====================================  =================================  ========
SS and FF in one session               as the flow reads it               1 ps
one corner in each session             as the sign-off command reads it   8 ps
=====================================  =================================  ========

With one corner loaded, the helper may pick another register at each
corner. That register shares a different part of the clock tree with the
launching registers, so its clock reconvergence credit differs as well as
its arrival. The limit of those rows is the clocks' hold uncertainty. In
run handoff-20261224T105639Z (the layouts of runs t08 and d09) the sessions with both
corners agreed to 0.00 ps at both levels, and the sessions of one corner
differed by up to 3.7 ps at the top (output setup at FF) and 3.3 ps on the
tile's output hold at FF. A session
that fails, a loaded net without parasitics, or a hand-off SDC that still
loads the helper fails the check.

8. Hand-off Checks
==================

The top's LEF, Liberty models, netlist and GDS are read as an integrator
reads them, and the check fails on any item below that is not met. The
tile's files get the same check with its own floorplan and M1 to M6.

=========================  =====================================================
Item                       Requirement
=========================  =====================================================
outline                    LEF size equal to the die of the floorplan
ports                      the same ports with the same directions in the LEF,
                           both Liberty models and the netlist
pin sides and layers       every pin on the side, layer and place where the
                           floorplan puts it; AHB-Lite, command, clock, reset
                           and scan pins on the west edge on M4, as section 8
                           of the Nassa-DSL Design Specification states
tile rows                  stream and request pins on M5 on the edge of their
                           tile's row (section 1 of the Nassa-DSL Interface
                           Specification), each stream pin in line with its
                           pin on the tile's LEF
obstructions               M1 to M9 blocked over the whole outline
arcs                       at SS and at FF, an arc at every port, or the port is
                           a clock, or it is an input that the sign-off
                           configuration lists as unread and the netlist leaves
                           unread
corners                    the same arcs at SS and FF, and every
                           clock-to-output delay smaller at FF than at SS
GDS                        one top cell, ``nassa_dsl``, the tile drawn, no empty
                           cell, and a drawing that covers the outline
=========================  =====================================================

Every run of ``make handoff`` also runs each check on the bad inputs below
and fails if a check passes one of them.

============================================  ====================  ========
Bad input                                     Check                 Fails on
============================================  ====================  ========
func SDC with its reference pins removed      constraints           timing
LEF with ``ahb_sel`` on the north edge        integrator's check    pins
LEF without the M3 obstruction                integrator's check    obs
FF model without the arcs of ``cmd_valid``    integrator's check    arcs
SS model given as the FF model                integrator's check    corners
============================================  ====================  ========

9. Limits of the Views
======================

The inputs below have no timing arc in either model, because the AHB-Lite
slave answers each transfer on its own and reads neither the burst type,
the protection nor the lock, and ``ahb_trans[1]`` alone tells an active
transfer from IDLE and BUSY. The netlist connects them to nothing, so the
chip may tie them or leave them driven.

=====================  ============
Input                  AHB-Lite
=====================  ============
``ahb_burst[2:0]``     HBURST
``ahb_prot[3:0]``      HPROT
``ahb_mastlock``       HMASTLOCK
``ahb_trans[0]``       HTRANS[0]
=====================  ============

The check reports the points below without failing on them (run
handoff-20261224T105639Z).

- The LEF has no SYMMETRY statement, so a placer that honours it will not
  flip or rotate the macro.
- The drawing reaches up to 0.027 um beyond the outline on the north and
  south edges (wires on M5 to M7, and the M1, M2 and M9 supply shapes by
  0.009 um), and the obstructions of every layer cover that margin.
  Abutting cells or macros need that clearance.
- Every pin lies inside the obstruction of its own layer, the M9 supply
  straps included. A router must reach the pins from their own shapes.
- The supply pins include the M1 and M2 rails besides the M8 and M9 straps.
  The chip's grid connects to the M9 straps (section 5).
- The Liberty area is the macro's cell area, 73,926.5 um2, and not its
  outline of 140,961.8 um2.
- The hand-off SPEF is the flow's extraction of the final database. The
  sign-off command extracts its own, and its files of SS, FF and TT are one
  extraction too.

