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

==========================  ==============  ==================================================
File                        Corner or mode  Content
==========================  ==============  ==================================================
``nassa_dsl.gds``           all             layout, with the tile's layout merged in
``nassa_dsl.lef``           all             abstract: outline, pins, obstructions
``nassa_dsl_SS.lib``        SS              timing model, 0.63 V, 100 C
``nassa_dsl_FF.lib``        FF              timing model, 0.77 V, 0 C
``nassa_dsl.v``             all             final netlist, tiles as macro instances, no fill
``nassa_dsl_SS.spef``       SS              parasitics of the top's own nets
``nassa_dsl_FF.spef``       FF              parasitics of the top's own nets
``nassa_dsl_func_SS.sdc``   func at SS      constraints of mode func at SS, reading alone
``nassa_dsl_func_FF.sdc``   func at FF      constraints of mode func at FF, reading alone
``nassa_dsl_shift_SS.sdc``  shift at SS     constraints of mode shift at SS, reading alone
``nassa_dsl_shift_FF.sdc``  shift at FF     constraints of mode shift at FF, reading alone
``manifest.csv``            all             the files above with their checksums
==========================  ==============  ==================================================

Each timing model is written in a session of its own with one corner
loaded, from constraints without input drivers and with ``scan_en`` free, so
that it keeps the scan arcs. Both models name their library ``nassa_dsl``,
so a timer must load them by corner. The area of each model is the macro's
footprint, its outline of 141,309.8 um2 (10,391.2 um2 for the tile), which
``make handoff`` takes from the SIZE of the LEF in place of the cell area
that the router writes. ASAP7's extraction rules hold one corner, so the SS
and FF SPEF files are one extraction, with coupling capacitance, and carry
the same checksum.

At chip level the macro is timed by its Liberty model, and the port budgets
of section 4 apply. To time the macro itself, a timer reads the top's
netlist and SPEF with the ASAP7 cell libraries of one corner, the tile's
model of that corner, and the SDC of one mode at that same corner. For flat
timing it reads the tile's netlist in place of its model, and the tile's
SPEF once for each tile instance, by that instance's path.

The manifest has one row for each file, with the columns below. A hand-off
folder without ``manifest.csv`` did not pass its checks.

==================  ============================================================
Column              Content
==================  ============================================================
``file``            name of the file in the folder
``kind``            gds, lef, liberty, netlist, spef or sdc
``corner_or_mode``  SS or FF, mode and corner of an SDC (``func SS``), or ``-``
``sha256``          checksum of the file
``bytes``           size of the file
``source``          build files that it was copied or made from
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
arrival at the registers that time the ports (sign-off's figures of release
1.3's layout, run d14). The chip's tree should be balanced to these figures
at the macro's clock pins. Release 1.2's clock gates lengthened the fabric
clock's tree from 117 to 187 ps at SS, since most of its registers sit
behind a gate; release 1.3 drives that clock into a root buffer and brings
its plain registers to the gated ones, 168 ps at SS.

=================  ===========  ===========
Clock              SS           FF
=================  ===========  ===========
``clk``            522 ps       334 ps
``fabric_clk``     168 ps       95 ps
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
register clock pin nearest that mean and names it as the ``-reference_pin``
of each port delay. A chip team's timer has no such helper, and the register
nearest the mean is another one at each corner. ``make handoff`` therefore
reads each mode's constraints on the routed layout with one corner loaded,
in OpenROAD as the sign-off command reads them, and writes one SDC for each
mode and corner. Each port delay in it is the budget with the clock arrival
at the chosen pin added for an input and subtracted for an output, the
arrival written as a figure of that corner. A ``-max`` takes the pin's late
arrival and a ``-min`` its early one, which is how OpenSTA, the timer of the
sign-off command, applies a reference pin. A
``set_propagated_clock [all_clocks]`` stands where the helper was sourced,
because the helper set the clocks propagated. The rest of each file is the
project's SDC unchanged, with the shared port constraints inlined. A file
holds for its own corner only, and its comments name the pin and the mean
arrival of the registers.

The arrivals in the top's files are listed below, in ps (hand-off run
handoff-20261224T235139Z, release 1.2, whose clock gates changed the
registers nearest the mean; the pins differ by mode).

.. list-table::
   :header-rows: 1
   :widths: 8 12 8 42 10 10 10

   * - Mode
     - Clock
     - Corner
     - Register clock pin
     - Mean
     - Early
     - Late
   * - func
     - ``clk``
     - SS
     - ``u_sequencer.stride_sum[1]$_DFF_P_/CLK``
     - 515.3
     - 476.9
     - 553.6
   * - func
     - ``clk``
     - FF
     - ``u_cdc.bundle_hold[5]$_DFF_P_/CLK``
     - 331.0
     - 306.8
     - 355.1
   * - func
     - ``fabric_clk``
     - SS
     - ``u_cdc.write_data_q[29]$_DFF_P_/CLK``
     - 182.2
     - 153.0
     - 179.1
   * - func
     - ``fabric_clk``
     - FF
     - ``u_cdc.write_data_q[29]$_DFF_P_/CLK``
     - 101.4
     - 85.8
     - 99.5
   * - shift
     - ``clk``
     - SS
     - ``u_reset.u_reset_sync.stage[1]$_DFF_P_/CLK``
     - 509.1
     - 472.2
     - 546.0
   * - shift
     - ``clk``
     - FF
     - ``u_sequencer.offset_step[1][15]$_DFF_P_/CLK``
     - 326.2
     - 303.4
     - 349.0
   * - shift
     - ``fabric_clk``
     - SS
     - ``u_ahb_regs.irq_enable$_SDFFE_PP0P_/CLK``
     - 98.1
     - 91.8
     - 104.8
   * - shift
     - ``fabric_clk``
     - FF
     - ``u_ahb_regs.irq_enable$_SDFFE_PP0P_/CLK``
     - 54.6
     - 51.1
     - 58.2

Each hand-off SDC is checked in sessions of one corner. The project's SDC is
read with the sign-off helper on the routed layout in OpenROAD, as the
sign-off command reads it, and the hand-off SDC with the hand-off netlist and
SPEF, the cell libraries and the tile's model in plain OpenSTA, as a chip
team reads them. The worst setup and hold slack over all paths, from the
inputs and to the outputs, and the worst slack at every endpoint of a path
from an input and at every output, must agree to 1 ps. A session that
fails, a loaded net without parasitics, an endpoint timed on one side only,
or a hand-off SDC that still loads the helper fails the check.
``build/handoff/reports/LEVEL_sdc.txt`` gives the slacks, the pins and
their arrivals. The largest differences of run handoff-20261224T235139Z are
listed below.

==========  =====  ============  ============
Level       Mode   SS            FF
==========  =====  ============  ============
nassa_tile  func   0.00 ps       0.00 ps
nassa_tile  shift  0.00 ps       0.00 ps
nassa_dsl   func   0.00 ps       0.00 ps
nassa_dsl   shift  0.00 ps       0.00 ps
==========  =====  ============  ============

7.1 Reference Pins in Other Timers
----------------------------------

A plain OpenSTA reading of the tile's earlier hand-off files gave output
slack about 20 ps away from the figure that the hand-off check then took as
the project's timing. Reproduced on the layout of run t08 at SS, the hold
slack of ``site_out_data[34]`` was 123.6 ps in OpenSTA against 100.8 ps,
and the setup slack of ``tile_saturated`` 147.7 ps against 124.7 ps. The
check then read both SDCs in the router's own timer. That timer times an
output delay with a ``-reference_pin`` from the pin's early clock arrival
for setup and its late arrival for hold, and credits the clock path that
the pin shares with the launching register. OpenSTA takes the late arrival
for setup and the early one for hold, with no credit. The gap is the pin's
spread between early and late arrival less that credit, 22.9 ps at SS and
12.2 ps at FF at the tile's outputs. The router's timer also models several
inputs of a gate switching at once, which OpenSTA does not, and that moved
the tile's worst input path by 5.2 ps at FF.

The sign-off command times in OpenROAD, whose timer is OpenSTA, so the
earlier files agreed with sign-off, to 0.2 ps of the project's SDC read in
OpenSTA. The sign-off command's own timing of the same tile layout (release
run of t08, with its own extraction) gives 122.7 ps for the hold slack
above. The fault was ours in two places. The check compared the files in a
timer that neither the sign-off command nor a chip team's OpenSTA uses, so
it reported agreement to 0.00 ps while both of those timers put the tile's
outputs more than 20 ps away from its figures. The files also left the
clock arrival to each timer's reading of ``-reference_pin``. The check now runs in OpenROAD and OpenSTA as
described above, and the files carry the arrival as figures, so a timer's
convention for reference pins no longer enters. Read with the router's
timer, the new tile files give output slack within 0.15 ps of OpenSTA at
both corners. Its input paths still differ by up to 5.1 ps through its
model of switching inputs.

8. Hand-off Checks
==================

The top's folder, LEF, Liberty models, netlist and GDS are read as an
integrator reads them, and the check fails on any item below that is not
met. The tile's files get the same check with its own floorplan and M1 to
M6.

=========================  =====================================================
Item                       Requirement
=========================  =====================================================
files                      the files of section 1, an SDC for each mode and
                           corner, and no other file beside the manifest
outline                    LEF size equal to the die of the floorplan
overhang                   no obstruction or pin shape of the LEF, on any layer,
                           and no shape of the GDS beyond the outline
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
area                       the area of both Liberty models equal to the area
                           of the LEF outline, to 0.01 um2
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
and fails if a check passes one of them. A case counts only where the
unmodified files pass the same item; the overhang cases are made from the
tile's files.
A level that fails its check does not stop the other level, the fault cases
or the summary of failures at the end of the run.

=========================================================  ==================  ========
Bad input                                                  Check               Fails on
=========================================================  ==================  ========
top's func SDC of SS without its clock arrivals            constraints         timing
top's func SDC of SS read at FF                            constraints         timing
top's LEF with ``ahb_sel`` on the north edge               integrator's check  pins
top's LEF without the M3 obstruction                       integrator's check  obs
top's FF model without the arcs of ``cmd_valid``           integrator's check  arcs
top's SS model given as the FF model                       integrator's check  corners
models of either level with the cell area                  integrator's check  area
tile's LEF with its M1 obstruction 0.027 um further north  integrator's check  overhang
tile's LEF with ``clk`` reaching 0.027 um past its edge    integrator's check  overhang
tile's GDS with a shape 0.027 um past the north edge       integrator's check  overhang
tile's folder with a per-mode SDC, one SDC of FF missing   integrator's check  files
=========================================================  ==================  ========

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

Up to release 1.0 the top's rows touched its north and south die edges, so
its drawing reached 0.027 um beyond the outline on 21 GDS layers, its
obstructions of every layer covered that margin, and its VDD and VSS pins
reached 0.009 um beyond it on M1 and M2. Its core now starts one row inside
both edges (Design Specification, section 8.2), and its drawing, pins and
obstructions lie within the outline (run handoff-20261224T172847Z, on the
layout of run d10).

The check reports the points below without failing on them (run
handoff-20261224T172847Z).

- The LEF has no SYMMETRY statement, so a placer that honours it will not
  flip or rotate the macro.
- Every pin lies inside the obstruction of its own layer, the M9 supply
  straps included. A router must reach the pins from their own shapes.
- The supply pins include the M1 and M2 rails besides the M8 and M9 straps.
  The chip's grid connects to the M9 straps (section 5).
- The hand-off SPEF is the flow's extraction of the final database. The
  sign-off command extracts its own, and its files of SS, FF and TT are one
  extraction too.

Because OpenSTA takes a reference pin's late arrival for the setup of an
output and its early arrival for the hold, the sign-off command times each
output against a clock that is half the pin's spread away from the mean
arrival that the budgets name, and each input half that spread the other
way. That is 17.3 ps at SS and 9.1 ps at FF on the tile's ``clk``, and
36.3 ps and 22.8 ps on the top's. The outputs are timed the more lenient
way in both checks and the inputs the stricter way. The hand-off files keep
the sign-off command's timing, so a chip team that splits a path between the
macro's budget and its own should allow for that spread.
