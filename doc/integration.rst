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

1.1 The Derivative nassa_dsl16
------------------------------

The derivative ``nassa_dsl16`` (Design Specification, section 15) is a
second macro of the same engine, with sixteen tiles and the saturation
interrupt.
``make dsl16`` builds it, and its ``make dsl16-checks`` writes its hand-off
files into the derivative's build folder (``handoff/nassa_dsl16``), the same
set as the top's under the name ``nassa_dsl16``, and checks them. Its tile is
the top's, the same master and the same GDS cell, so both macros can stand
on one chip. Its outline is 857.088 x 219.78 um (188,370.8 um2), its
stream pins lie on the north and south edges in line with its sixteen
tiles, and its ports are listed in the interface specification, section 10.
Its clock insertions, the mean arrival at the registers that time its ports
(run n36), are ``clk`` 608 ps at SS and 397 ps at FF, and ``fabric_clk``
163 ps and 91 ps. It takes 236.44 mW at the workload at TT.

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
arrival at the registers that time the ports (the hand-off's figures of
release 1.6's layout, run d22). The chip's tree should be balanced to these
figures at the macro's clock pins. Release 1.2's clock gates lengthened the
fabric clock's tree from 117 to 187 ps at SS, since most of its registers
sit behind a gate; release 1.3 drives that clock into a root buffer and
brings its plain registers to the gated ones.

=================  ===========  ===========
Clock              SS           FF
=================  ===========  ===========
``clk``            513 ps       329 ps
``fabric_clk``     169 ps       93 ps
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

10. Known Weaknesses
====================

This section holds every weakness that the project's README listed up to
release 1.3, with those that the records of that release's runs add. None
of release 1.3's fails a check. Release 1.4's weaknesses are added by its
record.

10.1 Timing, Clocks and Power
-----------------------------

- The top's setup margin is thin, +8.7 ps at SS by the tiles' views (run
  d15), on the stream inputs into the tiles. Their hold and setup windows
  are both narrow because the tile's input-to-ready paths use most of the
  period.
- The tiles' views count the port budgets from the top's own registers and
  flat timing counts them from all registers, so the top's registers are
  aimed between the two references (run d14).
- The trim allows 9 ps at SS and 7 ps at FF for what the global-route wires
  misjudge against extraction. This is a measured correction (runs b4 to
  b8), and a new floorplan or tree may need it measured anew.
- Hold repair no longer pads ends that meet its margin against crosstalk,
  and no check of the project or of the sign-off command analyses
  crosstalk. The output ports that lost about 1,970 such buffers meet hold
  by 33.6 ps in flat timing (run d14).
- The ECO stage trims the gates' delay cells on extracted wires, repairs
  hold to 13 ps and keeps setup to 11 ps on its own extraction. Sign-off
  reads hold up to 1.7 ps and setup up to 6 ps worse than that extraction.
  In release 1.3 the stage added 86 buffers, resized 31 cells and rerouted
  241 nets with no router violation (run d14).
- Flat timing reads the top's hold 2.4 ps worse than the top's own report,
  +8.5 against +10.9 ps on ``site_in_valid[0]`` into tile 0 at FF (run
  d15). It counts the port budgets from the mean clock arrival of every
  register that the timer sees, tile registers included.
- Flat timing gives every tile copy the same SPEF and treats coupling as
  ground.
- The sign-off command times each output half the reference register's
  early-to-late spread more leniently than the mean clock arrival that the
  budgets name, and each input that much more strictly, because of the way
  OpenSTA applies a reference pin (17.3 ps at SS on the tile's clock in
  release 1.1). The hand-off SDC of each mode and corner reproduces the
  sign-off timing of that corner to 0.00 ps and so keeps that offset
  (sections 7 and 9).
- The fabric clock's plain registers now arrive with its gated ones, 182 ps
  at SS against 105 ps before (run d14). Section 2 gives the insertion
  delays that the chip's tree should match.
- The gates' delay cells cost more power than the plan derived, 44 cells in
  front of the 22 gates against about 15. The top's own power therefore fell
  from 2.525 to 2.466 mW rather than to the 2.44 mW expected (run d14,
  Design Specification, section 9.2).

10.2 Verification
-----------------

- The top's mutants pass at the limit, 26 of 30 (86.7 % against 85 %) and
  17 of 20 control mutants (run d15). The sign-off command does not try its
  proofs on the flat top (Design Specification, section 12.2).
- Of the top's seven surviving mutants, ``make survivor-proofs`` proves 0,
  1 and 6, the last under its interface rule. Mutants 10, 94, 102 and 108
  rest on reading the RTL or the netlist's structure (Design Specification,
  section 12.2). Mutant 102 survives because gate C9 closes in the state
  where it would have spoiled a held value, as the Design Review expected
  in finding G4.
- The tile's mutants reach 26 of 30 only because the sign-off command proves
  mutant 21 equivalent within its fixed 20 s of CPU. One CI run overran that
  time on a loaded machine, and patience does not lengthen it, so CI runs
  the tile's front end alone (tool notes, section 5).
- The reset-stepping test starts from random two-state register values, not
  unknowns, and steps the RTL only, in 273 runs a seed at two seeds. Three
  reset bugs tried in the crossing logic pass it, since none changes a port
  with minimum-length resets in zero-delay simulation (Design Specification,
  section 12.1). The missing block of a take in a clear is caught by the
  crossing-order bench, whose synchronizers resolve in two or three edges
  (``make cdc-order``, Design Specification, section 12.4). That bench
  covers the configuration write's crossing alone, in its module bench, with
  a fabric reset of the minimum length; the status request and the
  saturation hold rest on reasoning.
- The module proofs start both copies with every register at 0 and read the
  RTL, so a difference that would show only from other power-up values is
  not covered (Design Specification, section 12.2).
- The proofs of the gated modules use a behavioural model of the ICG cell,
  since the formal front end cannot read the kit's model, and hold
  ``scan_en`` at 0 (Design Specification, section 12.3).

10.3 Layout and Decks
---------------------

- The DRC deck runs on the windows that the sign-off command samples, 36 of
  the tile's 121 and 286 of the top's 1,430. In release 1.3 the decks ran
  258 rules on those windows (runs t11 and d15).
- Antenna rules are not checked, because ASAP7 has none, and the antenna
  check stands as not applicable in runs t11 and d15. LVS traces metal and
  vias to cell pins without extracting devices, because the kit has no deck
  (release 1.2, runs t10 and d13).
- Tile utilization is 61.6 % against 62 %, within 38 um2 of cells (run
  t11).
- The final global route of each level leaves a few tracks of overflow,
  which detailed routing clears with no violation. The run table gives 2
  tracks at the tile (run t11) and 4 at the top (run d13), and no figure
  for the top's runs d14 and d15.

10.4 Flow and Records
---------------------

- The RTL was frozen at commit ea47412 and has changed since only for
  release 1.2's clock gates (Design Review, findings G1 to G7 and the
  finding that the top had no gate) and for the sign-off ``rtl`` check's
  failure on the gated queue entries. Every change under ``rtl/`` names in
  its commit message the report, review finding or failing test that calls
  for it.
- ``make signoff`` at commit f434028 does not run ``make gate-arrivals``.
  That check was run by hand on run d14 and on the clean clone's layout of
  release 1.3, and ``make signoff`` runs it from commit 6012c46 on.
- Run d14's record run, whose figures release 1.3 holds for the ``record``
  check, left out the bench, coverage, mutants and decks. The release runs
  t11 and d15 and ``make signoff`` ran them.
- CI of release 1.3 was run alone on the machine and passed 24 steps in
  1,161 s. Its steps were not timed one by one (tool notes, section 5).
- The tile's synthesis input stamp hashes the tool make include with the
  tile's sources. That include now names the placer's repair options for
  the top, so release 1.3's clean clone synthesized the tile again, to the
  same netlist, and its GDS differs from release 1.2's in time stamps only
  (run t11).
- Release 1.1's count of 1,954 hold buffers comes from its layout rebuilt
  from commit c7e4972 (run r11b), which was not signed off.
- At release 1.2's commit 13be4cc the recorded sign-off figures are still
  release 1.1's, so ``make signoff`` there fails the top's ``record`` check
  alone (run d13). Release 1.2's figures are in commit 7d490a7.
- Releases 1.0 and 1.1 are not signed off at the top. In both the top's
  release run fails on its mutants alone, 25 of 30 against 85 %, and
  ``make signoff`` gives SIGNOFF OPEN (runs d09 and d11).

10.5 Release 1.4 and ECO 1
--------------------------

These items hold for release 1.4's macro with ECO 1 (commit 40c905e). From
release 1.6 the saturation interrupt is part of the top's RTL, and ECO 1's
scripts run at commit 1e64450 only.

- ECO 1's setup at SS in mode func is 2.51 ps below release 1.4's (+9.60
  against +12.12 ps), over the 2 ps asked, while every other mode and
  corner and every hold figure lies within 0.01 ps. No path changed: the
  sign-off constraints count the input budgets from the register nearest
  the mean clock arrival, and the ECO moved that mean by 0.005 ps, enough
  to pass the reference to a register whose clock arrives 2.5 ps later
  (run e7). On release 1.4's earlier top d18 the same ECO left it in place
  (run e6). It stands as a pending row of the project's own.
- Every gate of the top's ``clk`` lies within 13.5 ps of the control
  region's plain registers at SS and 8.8 ps at FF (limit 15 ps), against
  8.3 and 7.0 ps in release 1.3; why the offsets grew with the spares was
  not traced (run d19).
- The tile's repair takes its stream inputs 20 ps tighter for setup and
  keeps 20 ps more hold there than its constraints ask (Design
  Specification, section 13.4). Both figures were set from runs t17 to t19,
  not derived; a new tile floorplan or tree may need them set anew.
- ECO 1's map names release 1.4's nets by the instances that drive them,
  some made by the layout flow's repairs. It stops if one is missing or if
  a tapped net reaches M5, so a rebuilt release 1.4 needs the map checked
  again.
- The ECO's routing session holds every other net as special wiring read
  from DEF, and the changed database is read from the spliced DEF with its
  pins put in the abstract's order. A database attribute that DEF does not
  carry is not kept; none that the flow's final steps read was found
  missing, but the database was not compared field by field.
- The ECO's bench measured the saturation interrupt's delay from 12 clk and
  6 ``fabric_clk`` edges to 20 clk and 10 ``fabric_clk`` edges. A copy of
  the RTL with the event three or four ``fabric_clk`` cycles late passes
  every run, since its delays still meet the bound, and the wrap of
  SATURATED at 2^32 is not run.
- The tile's spare clusters stand on a fixed grid; their distance to each
  of the tile's units was not measured.
- The tile's mutants pass by one: mutant 21 is equivalent, but the sign-off
  command's proof of it ran out of its fixed CPU time in the record run t19
  and in the release attempt t20a, leaving 25 of 30, and ended in time in
  the release run t20. A tool row in the pending list stands for the
  failure; the tile's bench and RTL are locked.
- ECO 1's bench has two runs for the seven cases asked, since the sign-off
  command allows twelve to a bench; each case is a part of its run with its
  own start line and error count.
- CI takes 2,363 s alone on the machine, over the 20 minutes aimed at,
  because ECO 1's front end and its mutants follow the top's in one lane:
  each prepares the flat top for its mutants' proofs in some 22 GB.


10.6 The Derivative nassa_dsl16
-------------------------------

- The derivative misses its own targets of +5 ps at the tiles' stream
  inputs. Sign-off reads setup +2.2 ps and hold +3.2 ps at the top (run
  n36), and flat timing reads hold -6.1 ps at ``site_in_valid`` of column 1
  at FF, with 244 ends below zero, all at stream inputs. The top's input
  budgets count from a register whose clock path takes no common-path
  credit with the tiles' pins, so the derates of the eight-column trunk
  take some 20 ps more of the window between setup and hold than at twelve
  tiles, and the tiles' views read hold at these inputs about 7 ps better
  than flat timing does. Three approaches (repair margins, the clock's aims
  and layers, the port buffers' cells; runs n4 to n21) left sign-off's
  window at 4 to 6 ps. Until the tile keeps more hold in hand at its stream
  inputs (section 15.11 of the Design Specification derives 27 ps and more),
  the chip must treat the derivative's stream inputs at FF as flat timing
  gives them. The miss stands as a pending row of the project's own.
- The derivative's mutants end at 25 of 30, one short of the bars. The five
  survivors change no port in RTL simulation; a tool row stands for the
  failure, with module proofs of the survivors that a proof can express.
- The aims of the derivative's control region and gates (20 ps after the
  tiles at SS, 16 ps at FF) and its placement density were set from runs
  n12 to n15, not derived. The control region's plain registers, against
  which the gates are judged, include the spine's spare flops, which widen
  that group's spread to 39 ps at SS.
- The ECO stage's last rule makes the port buffer of a stream pin that still
  misses hold a BUFx4f RVT cell. In run n22 it changed six, those of
  ``site_in_valid`` in columns 0 to 2, and in run n32 none.
- The ECO stage takes hold buffers off the stream pins' port paths wherever
  hold has room, down to 2 ps on pins short of setup and to 8 ps plus 3 ps
  elsewhere, so the earlier stages' hold repairs matter little to the
  result (run n36: 2,221 taken off, 1,614 left). Their margins and the
  hold cost of 10 ps a buffer were set from runs n25 to n35, not derived.
- The ECO stage's sizing of the columns' tap ends counts sign-off's reading
  of the stream pins as 6 ps worse for setup and 3 ps worse for hold than
  its own. Both figures were measured on one layout (run n28), not derived,
  and the sizes it chooses were judged by the stage's own timing, which read
  column 4 some 8 ps better than sign-off in run n30.
- The derivative is built from a copy of the top's files with patches.
  Its flow patch also changes one check in the copy: the gate share counts
  sixteen tiles. Its bench differs from the top's in four places: sixteen
  tiles, the ID and TILES, a longer extreme sweep so that every tile takes
  each extreme site, and a wait for a saturated site in flight before the
  resets of the saturation tests.
