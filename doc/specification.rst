..
   ===========================================================================
   specification.rst : Nassa-DSL design specification
   ===========================================================================

==============================
Nassa-DSL Design Specification
==============================

1. Overview
===========

Nassa-DSL applies the clover-improved Wilson operator to a stream of lattice
sites. It is built in ASAP7 as a hierarchical hard macro of two levels. The
tile, ``nassa_tile``, is hardened once and placed NUM_TILES times. The top,
``nassa_dsl``, holds the AHB-Lite register file, the lattice sequencer, the
per-tile credit counters and the tiles. Each tile starts a new site every 108
cycles of the 1.125 GHz compute clock, so 16 tiles deliver 166.7 million sites
per second. Every result is bit-exact against the reference model
(``model/nassa_model.py``).

Ports, formats and registers are given in the Nassa-DSL Interface
Specification. This document gives the arithmetic, the tile schedule, the
clocks and resets, the floorplan and the budgets.

2. Levels, Clocks and Modes
===========================

The names below are used unchanged in the RTL, the constraints, the flow and
the sign-off configuration.

=================  ===================  ==========================================
Item               Name                 Value
=================  ===================  ==========================================
tile level         ``nassa_tile``       hardened partition, one master
top level          ``nassa_dsl``        NUM_TILES tiles and the control logic
compute clock      ``clk``              0.889 ns (func), 10 ns (shift)
fabric clock       ``fabric_clk``       2.0 ns (func), 10 ns (shift), asynchronous
compute reset      ``rst_n``            active low, asynchronous at the top
fabric reset       ``fabric_rst_n``     active low, synchronous to ``fabric_clk``
modes              ``func``, ``shift``  ``scan_en`` held at 0 and 1
=================  ===================  ==========================================

Every flop is a plain D flop. Control state has a synchronous reset, because
no ASAP7 scan flop has an asynchronous reset. Data registers that are always
written before they are read (operand buffers, products, accumulators and
results) have no reset. Clock gates are ASAP7 ICG cells behind the
wrapper ``lib_clock_gate``, whose test enable is ``scan_en`` and whose enable
is ORed with the local reset, so that every gated flop sees its reset edge.

3. Arithmetic
=============

3.1 Number formats
------------------

A spinor component, a clover entry and a link entry are each a 16-bit two's
complement mantissa. The value of a spinor mantissa ``m`` with the spinor's
exponent ``e`` (8-bit two's complement) is ``m * 2**(e - 15)``. A clover
mantissa uses the clover exponent in the same way. A link entry is a Q1.15
value ``l * 2**-15`` with the hopping parameter folded in.

3.2 Operator
------------

For the site ``x`` the tile computes

    r(x) = A psi(x)
         + sum over mu of  (1 - gamma_mu) L_mu(x) psi(x + mu)
                         + (1 + gamma_mu) L_mu(x - mu)^dagger psi(x - mu)

where ``A`` is the block-diagonal clover term (two Hermitian 6x6 blocks) and
``L`` is the link with the factor ``-kappa`` already applied by the site store.
The link beats of direction ``-mu`` carry ``L_mu(x - mu)`` as stored, and the
tile forms the conjugate transpose.

The spin basis is chiral (DeGrand-Rossi). The gamma matrices, rows listed
top to bottom, are given in the table below.

=========  ==========================================================
Matrix     Rows
=========  ==========================================================
gamma_x    (0,0,0,i)  (0,0,i,0)  (0,-i,0,0)  (-i,0,0,0)
gamma_y    (0,0,0,-1) (0,0,1,0)  (0,1,0,0)   (-1,0,0,0)
gamma_z    (0,0,i,0)  (0,0,0,-i) (-i,0,0,0)  (0,i,0,0)
gamma_t    (0,0,1,0)  (0,0,0,1)  (1,0,0,0)   (0,1,0,0)
=========  ==========================================================

3.3 Projection and reconstruction
---------------------------------

With ``s = +1`` for a forward direction and ``s = -1`` for a backward one, the
projector ``(1 - s gamma_mu)`` forms two half-spinor components ``h0`` and
``h1`` of three colors, and the two lower spins of the result follow from
them. The following table gives every case. Lane 0 multiplies ``h0`` and lane
1 multiplies ``h1``.

=====  ====================  ====================  ====================  ====================
mu     h0                    h1                    lane 0 lower target   lane 1 lower target
=====  ====================  ====================  ====================  ====================
x      psi0 - s*i*psi3       psi1 - s*i*psi2       spin 3, factor s*i    spin 2, factor s*i
y      psi0 + s*psi3         psi1 - s*psi2         spin 3, factor s      spin 2, factor -s
z      psi0 - s*i*psi2       psi1 + s*i*psi3       spin 2, factor s*i    spin 3, factor -s*i
t      psi0 - s*psi2         psi1 - s*psi3         spin 2, factor -s     spin 3, factor -s
=====  ====================  ====================  ====================  ====================

The upper target of lane 0 is spin 0 and of lane 1 spin 1, each with factor
+1. The projection is exact: each part of ``h`` is the sum of two 16-bit
values and is held in 17 bits. For color ``i`` the lane forms
``chi[i] = sum over j of W[i][j] * h[j]``, with ``W = L`` for a forward
direction and ``W[i][j] = conj(L[j][i])`` for a backward one, one product
``W[i][j] * h[j]`` per cycle in the order ``i`` outer, ``j`` inner. Every
product is added to the upper target of color ``i`` and, multiplied by the
factor, to the lower target of color ``i``.

3.4 Clover term
---------------

Block ``b`` (0 or 1) acts on the 6-vector ``v[3*k + c] = psi(x)[spin 2b+k][color c]``
for ``k`` in 0 and 1. Row ``r`` of the block targets spin ``2b + r div 3`` and
color ``r mod 3``. Lane 0 applies block 0 and lane 1 applies block 1, one
product ``A[r][c] * v[c]`` per cycle, ``r`` outer and ``c`` inner. The entry
``A[r][c]`` is the stored diagonal (real) for ``c = r``, the stored upper
entry for ``c > r`` and the conjugate of the stored ``A[c][r]`` for ``c < r``.

3.5 Alignment
-------------

Every product has a term scale: the spinor exponent ``e_n`` for a hopping
term, and ``e_s + e_c`` (site spinor plus clover exponent, 10 bits signed)
for a clover term. The site's largest scale is

    S = max(e_s + e_c, e_n[0], ..., e_n[7]).

Each neighbor spinor's mantissas are shifted right arithmetically by
``min(S - e_n, 15)`` and the site spinor's by ``min(S - e_s - e_c, 15)``
before projection. The shift truncates toward minus infinity. A shift of 15
leaves only the sign (0 or -1), so larger differences are clamped to it.
Every product and accumulator is then at the scale ``2**(S - 30)``.

3.6 Products and accumulation
-----------------------------

Links and clover entries are Booth-recoded (radix 4, eight digits) when
they are written into the operand buffers. A conjugate is formed by negating
the stored digits of the imaginary part, never the operand, so that an entry
of -32768 is conjugated exactly. A product of a 17-bit spinor part and a
16-bit entry is exact. Each of the 24 accumulators (4 spins, 3 colors, real
and imaginary) is 40 bits. The largest possible sum is below ``2**37``, so an
accumulator never wraps.

3.7 Renormalization
-------------------

After the site's last product the renormalizer treats the 24 accumulator
values ``a`` as follows.

1. ``n(a)`` is the least width in which ``a`` is a two's complement number
   (1 for 0 and -1). ``N`` is the largest ``n(a)`` of the site, and
   ``k = N - 16`` (from -15 to 24).
2. The raw exponent is ``E = S - 15 + k``.
3. If ``E < -128``, ``k`` is raised by ``-128 - E`` and the exponent is -128.
   If ``E > 127``, ``k`` is lowered by ``E - 127`` and the exponent is 127.
4. Each mantissa is ``a * 2**-k`` rounded to nearest, ties to even
   (exact when ``k`` is 0 or less). After step 3, ``k`` lies between -112
   and 24, so the hardware must saturate a nonzero value that a long left
   shift would carry out of 16 bits rather than shift it.
5. A mantissa outside -32768 to 32767 is saturated to the nearer bound.
6. The saturation flag of the site is set if a mantissa was saturated or
   the exponent was clamped in step 3.

The result is the 24 mantissas with the exponent ``E`` (after step 3).

4. Tile
=======

4.1 Units
---------

The tile is built from the units listed below, one module each.

======================  ===============================================================
Unit                    Function
======================  ===============================================================
``tile_input``          port register, beat counter, acceptance windows
``tile_unpack``         header decode, largest scale, alignment shift, projection
``tile_operands``       site spinor, recoded clover, two direction buffers, operand registers
``tile_lane`` (x2)      17-bit by recoded 16-bit complex multiply, carry-save result
``tile_accumulators``   2 banks of 12 complex 40-bit accumulators, single-cycle loop
``tile_renormalizer``   leading-sign detect, exponent, 24 shifters, rounding, saturation
``tile_output``         result beats and skid buffer
``tile_sequencer``      108-step product schedule, operand selects, bank swap, lane stall
======================  ===============================================================

4.2 Product schedule
--------------------

A site has 108 product steps per lane. Steps 0 to 35 are the clover rows
(six steps a row), and steps ``36 + 9d`` to ``44 + 9d`` are direction ``d``
(``d`` = 0 to 7 for +x, -x, +y, -y, +z, -z, +t, -t), nine steps each in the
order of section 3.3. A step is issued when its operands are loaded into
the operand registers, and its product is registered one cycle later. The
sequencer issues at most one step a cycle. A step is issued only when the
beats that it needs have passed the unpacker: clover row ``r`` needs the
first 6, 8, 10, 11, 12 and 12 spinor and clover beats for ``r`` = 0 to 5,
and a direction needs all six of its beats. It
never waits for a beat of a later site, so a site whose own beats are
complete always finishes, whether or not another site follows. The first
step of a site also waits until its accumulator bank has been released by
the renormalizer.

Every step carries a valid bit through the lanes. The valid bits run on the
free clock and are loaded with 0 in a cycle in which no step is issued, so a
lane whose operands are held by its stalled clock gate never delivers the
same product twice. An accumulator adds only a valid product.

4.3 Input acceptance
--------------------

The beats of a site are accepted in order. The header is accepted when the
previous site's beats are all accepted and its product step 99 has been
issued (or the tile is idle), so that the new site's first step follows the
previous site's last. The spinor and clover beats follow when the clover
buffer is free. The six beats of direction ``d`` are accepted when direction
buffer ``d mod 2`` is free, which it is once the products of direction
``d - 2`` (of the previous site, for ``d`` below 2) have been issued.

With an input offered without gaps and an output never held, every site is
accepted and computed on the same schedule, shown in the table below, with
the header at cycle 0.

=====================================  =====================
Event                                  Cycle
=====================================  =====================
header accepted                        0
site spinor and clover beats           1 to 12
direction 0 and 1 beats                13 to 24
direction d beats (d from 2)           36 + 9d to 41 + 9d
steps issued                           8 to 115
products registered                    9 to 116
renormalizer stages                    118 and 119
result beats                           121 to 127
next header accepted                   108
=====================================  =====================

4.4 Output
----------

The renormalizer takes the finished bank two cycles after the site's last
step and delivers the exponent and 24 mantissas to the output unit, which
sends the header beat and six mantissa beats. ``tile_done`` is a one-cycle
pulse in the cycle after the one in which the last result beat is accepted,
and ``tile_saturated`` pulses with it for a site whose saturation flag is
set. Both are flop outputs, so no path runs from ``site_out_ready`` to an
output pin.

4.5 Latency
-----------

The tile latency is the number of ``clk`` cycles from the edge at which the
header is accepted to the edge at which the last result beat is accepted,
with an input offered without gaps and ``site_out_ready`` held at 1. It is
the same for every site. The RTL gives LATENCY = 127 cycles, against the
limit of 140. The tile's own ``rst_n`` must be low for at least 2 cycles,
and the tile accepts its first header in the second cycle after it is
released.

4.6 Stage balance
-----------------

The delay of a datapath stage is that of its worst path at SS with 5% OCV,
from the output of the launching register to the data input of the
capturing register. Every arithmetic stage must take at least 60% of the
period. The operand fetch, a select into the operand registers, and the
single-cycle accumulator loop are not held to this floor.

The worst path of every stage of the routed tile of run t08 is given in the
table below, timed with the built clock tree and the sign-off extraction at
SS. The arithmetic stages take 71.7% to 79.0% of the period.

.. list-table::
   :header-rows: 1

   * - Stage
     - Registers
     - Worst path
     - Delay (ps)
     - Share
   * - ``align_project``
     - input and alignment registers to operand buffers
     - ``u_input.beat_data[73]`` to ``u_operands.g_direction[0].g_half[1].stored[33]``
     - 659.0
     - 74.1%
   * - ``operand_fetch``
     - operand buffers to operand registers
     - ``u_operands.g_site[0].stored[110]`` to ``u_operands.operand_real[31]``
     - 489.1
     - 55.0%
   * - ``multiply``
     - operand registers to lane products
     - ``u_operands.operand_imag[14]`` to ``g_lane[0].u_lane.real_sum[23]``
     - 702.6
     - 79.0%
   * - ``accumulate``
     - lane products and accumulators to accumulators
     - ``g_lane[1].u_lane.real_carry[11]`` to ``u_accumulators.g_bank[0].g_color[2].g_spin[2].stored[79]``
     - 682.2
     - 76.7%
   * - ``max_find``
     - accumulators to renormalizer shift count
     - ``u_accumulators.g_bank[1].g_color[1].g_spin[3].stored[39]`` to ``u_renormalizer.shift[2]``
     - 637.9
     - 71.7%
   * - ``normalize``
     - renormalizer shift count and accumulators to results
     - ``u_renormalizer.shift[5]`` to ``u_renormalizer.result_increment[18]``
     - 696.7
     - 78.4%

5. Top
======

5.1 Sweeps
----------

A command names an origin and an extent in x, y, z and t and a parity. The
lattice sequencer walks the box in x-fastest order, with coordinates taken
modulo the lattice dimensions, and skips sites of the wrong parity (the
parity of a site is that of ``x + y + z + t``). The linear site index is
``x + LX * (y + LY * (z + LZ * t))`` modulo ``2**24``. Commands wait in
order in a queue of four entries. The sequencer takes the next command for
its setup while it walks the current one, so up to six commands are
outstanding, four in the queue, one in setup and one in the walk. The
sequencer's output register can still hold the last site of the command
before, since the next walk is loaded without waiting for its hand-out.

5.2 Hand-out and credits
------------------------

Each tile may hold up to CREDIT_LIMIT sites between hand-out and the
acceptance of its last result beat. A site is handed to an enabled tile with
a credit, by a request on its row's site-request port. Within a row the tiles
are taken round-robin, and when both rows can take the next site the row
that did not take the last one is chosen. A row can take a site when its
request port holds no request and one of its enabled tiles had a credit in
the cycle before, since the row's pick is registered. A credit is taken when
the request is placed and returned by the tile's ``tile_done``. It can be
taken again 4 cycles of ``clk`` after the tile's last result beat is
accepted, and one more for each column between the tile and the control
region. The done register of the tile's column, the credit count, the
row's pick and the request register each take one of the edges, and the
spine adds one done register for each column between.

5.3 Busy and configuration
--------------------------

The engine is busy while a command is queued, the sequencer is walking or a
site is outstanding. Busy is decided in the ``clk`` domain. A configuration
write crosses to the ``clk`` domain, where it is applied only if the engine
is idle and no command is accepted in the same cycle. Otherwise it is
rejected, except for a CONTROL write that keeps the tile mask, which pauses
or resumes the sweep. The AHB-Lite slave holds the transfer until the answer returns and
responds OKAY for an applied write and ERROR for a rejected one.

6. Resets
=========

6.1 Compute reset
-----------------

``rst_n`` is synchronized by three flops, stretched to the flush length of
16 cycles and carried to each tile through the spine's reset pipeline. The
control logic enters reset at the fifth edge of ``clk`` after ``rst_n``
falls (three synchronizer flops, the stretch and the reset register), and
the queue, sequencer, credits, counters and configuration are cleared at the
sixth. The tiles see the stretch through the spine's COLUMNS + 1 registers
(COLUMNS = NUM_TILES/2) and reset one edge later, COLUMNS + 1 edges after
the control logic, and ``site_flush`` rises with them. The control logic
and the tiles leave reset, and ``site_flush`` falls, at the same edge,
22 + NUM_TILES/2 cycles after ``rst_n`` rises. Each figure is one edge later
when the synchronizer's first flop misses the edge of ``rst_n``. The cycles
at the ports are given in the Nassa-DSL Interface Specification, section 5.
The fabric domain sees the reset through a two-flop synchronizer and answers
a configuration write that was waiting with ERROR.
The minimum length of ``rst_n`` is 16 cycles of ``clk`` and 4 cycles of
``fabric_clk``, with both clocks running.

6.2 Fabric reset
----------------

``fabric_rst_n`` resets the AHB-Lite slave, its status copy and the
interrupt. The slave accepts an access in the first cycle after the reset is
released. The compute domain sees the reset through a two-flop synchronizer,
clears its half of the crossings and keeps running. The fabric half clears
the configuration write's toggle one cycle of ``fabric_clk`` after the
link's reset rises, not in the same edge. A ``fabric_clk`` cycle is longer
than a ``clk`` cycle, so the cleared toggle passes its synchronizer no
earlier than the link's reset passes its own, whichever edge each
synchronizer resolves on, and the compute half's clear blocks the take that
the cleared toggle would otherwise start (section 12.4). The minimum length
of ``fabric_rst_n`` is 4 cycles of ``fabric_clk``.

7. Sizing
=========

The tile count is set from the placed cell count of the tile (run t02 of
the run table). The tile places 34,359 cells without taps, against the
plan's 26,000, and the top's own logic about 8,000 to 10,000. The totals
for the allowed tile counts are given below.

==========  =====================================  ==================
NUM_TILES   Placed cells                           From 430,000
==========  =====================================  ==================
12          12 x 34,359 + 8,000 = 420,308          -9,700
14          14 x 34,359 + 8,000 = 489,026          +59,000
16          16 x 34,359 + 8,000 = 557,744          +128,000
==========  =====================================  ==================

NUM_TILES is 12, the count nearest the 430,000 cells of the requirements.
The throughput scales with it to 12 x 1,125 / 108 = 125.0 million sites per
second. The top placed with 12 tiles holds 10,009 cells of its own, port
buffers included, so the design places 422,317 cells.

8. Floorplan
============

8.1 Tile
--------

The tile's core is the synthesized cell area times 1.22, the ratio of routed
cell area (scan swap, repair, hold buffers and taps, fill and decap left out)
to synthesized area in run t06, divided by the 62% utilization target. Its
width follows from a height to width ratio of 1.05 and is a multiple of
1.728 um, the least common multiple of the placement site and the M5 and M7
pitches. Its height is the next even number of 0.27 um rows, so that every
tile pin lands on a track of the top and mirrored rows keep their rails.
The margins from core to die are 1.728 um at the sides and four rows at the
north and south edges. The resulting outline is given below.

=========================  ===========================
Item                       Value
=========================  ===========================
synthesized cell area      4,978.4 um2
core                       96.768 x 101.52 um (376 rows)
die                        100.224 x 103.68 um
die area                   10,391.2 um2
=========================  ===========================

Stream pins are on the north edge on M5, inputs on the west half and outputs
on the east half. Clock, reset, scan and status pins are on the south edge
on M5, with ``clk`` at the centre. The units are placed in a U that follows
the data: input and unpacker together down the west side, operand buffers
and both lanes along the south, accumulators in the centre, renormalizer and
output up the east side. The floorplan script sizes a zone for each unit and seeds
the unit's cells in it before global placement.

8.2 Top
-------

The top is two rows of NUM_TILES/2 tiles facing a central spine. North tiles
stand in R0 and south tiles in MX, so each tile's stream edge faces its die
edge and its control edge faces the spine. The regions between and around
the tiles are sized from what each holds, counted on the routed top of run
d07 and checked on run d08. Cells are counted at a stated density. A net
that runs along a region takes one horizontal track on M2, M4 or M6 (27.8,
20.8 and 15.6 tracks per um), and only half of them are counted, the share
that the global router is given. The row cutter removes the four rows
nearest a tile (the 1 um halo rounded up to rows), and in a strip of seven
rows it kept none. The sizes are derived below.

===================  ==================================  ===================================  ===================
Region               Contents (run d07)                  Rule                                 Size
===================  ==================================  ===================================  ===================
port buffer strip    200 um2 of port and hold buffers    4 rows under the halo and 3 rows     2.16 um (8 rows)
                     along each stream edge              at 50%, and 8 rows since 7 kept
                                                         none
spine                153 nets crossing its west end,     two 1 um halos and the crossing      7.02 um (26 rows)
                     212 um2 of link registers, clock    nets on half of 64 tracks per um
                     taps and delay chains               (4.8 um), the cells take 0.7 um
                                                         at 50%
west control region  1,250 um2 of cells, 220 pins on     cells at 40% over 214 um of height   15.552 um (9 x 1.728)
                     M4, 59 request pins on M5           (14.6 um) and the halo, the pins
                                                         take 10.6 um of the west edge and
                                                         2.8 um of each of the others
channel              tap cells                           three lattice steps, at most 10 um   5.184 um
east margin          tap cells                           the halo on the lattice              1.728 um
north and south      nothing: the die edge               the outer rows' rails and implants   0.27 um (1 row)
margin                                                   reach 0.027 um past the row edge,
                                                         so the rows stop one row short of
                                                         the die edge
===================  ==================================  ===================================  ===================

The clock trunk's repeaters (BUFx12f) and delay chains stand in the spine's
rows, and its feed runs along the spine's centre on double-spaced wires,
within the 5 um between the halos. At 12 tiles the die is 644.544 x 219.24 um
(141,310 um2). Up to release 1.0 the rows reached the north and south die
edges, and the drawing and the abstract stood 0.027 um beyond the outline
(644.544 x 218.7 um then). In run d08, 224 nets cross the spine just east of the control
region, half of its 449 horizontal tracks, and the global router's tightest
gcell there is 95% full, so the spine has no spare height. The old outline,
with a 31.104 um control region, a 12.42 um spine and 4.05 um strips, was
661.824 x 231.12 um (152,959 um2).

The control region holds the register file, the crossings, the command
queue, the sequencer and the credits. The AHB-Lite, command, clock, reset and
scan pins enter on the west edge. Each stream die pin sits on M5 in line with
its tile pin, behind a port buffer in the strip. The floorplan script derives
every coordinate from the tile's LEF and NUM_TILES.

9. Clocks
=========

Inside the tile the clock tree is built by the tree builder from the south
edge's ``clk`` pin. At the top, ``clk`` enters on the west edge at the spine
and runs along it. For six columns a trunk with delay-matched taps feeds the
columns, and each tap drives the facing north and south tile pins directly
and the column's spine registers through a delay matched to the tile's
insertion, so that tile registers and top registers share one mean arrival
at every corner. ``fabric_clk`` stays in the control region. The spine
registers of the reset and done paths are chained from column to column, so
that no register-to-register path spans more than one column pitch.

9.1 Clock Gates of the Top
--------------------------

Release 1.1 gave the top's own 1,767 flops no clock gate: every register
that loads under an enable was synthesized as an enable flop, against the
requirement of clock gating throughout. From release 1.2 the top gates each
register group below with ``lib_clock_gate``, as the tile does: the kit's
ICG cell, ``scan_en`` as its test enable, so that every gated flop shifts in
mode ``shift``, and its enable ORed with the group's local reset, so that a
reset reaches every gated flop with a synchronous reset. A group with no
reset has its clear tied low. Opening it in a reset would change a value
that the other domain may still read (a configuration write or a status
copy in flight) or that nothing needs. Each gate's enable is the condition
under which its registers load in release 1.1, so the registers' values
are those of release 1.1 in every cycle, except where the table says that
the gate narrows a load whose value nothing reads.

.. list-table::
   :header-rows: 1
   :widths: 8 12 34 30 8 8

   * - Gate
     - Domain
     - Registers
     - Enable
     - Flops
     - Clear
   * - F1
     - ``fabric_clk``
     - ``u_ahb_regs``: ``data_write``, ``data_word``, ``data_strobe``
     - an access taken in the idle data phase
     - 15
     - fabric reset
   * - F2
     - ``fabric_clk``
     - ``u_cdc``: ``write_select_q``, ``write_data_q``, ``write_strobe_q``
     - ``write_start``
     - 38
     - low
   * - F3
     - ``fabric_clk``
     - ``u_cdc``: ``bundle_copy``
     - the synchronized request toggle ``status_request_fabric`` differs from ``status_ack``, which holds for one fabric cycle a round, or a compute reset seen in the fabric domain
     - 153
     - fabric reset or link settling
   * - C1
     - ``clk``
     - ``u_cdc``: ``bundle_hold``
     - ``status_capture``
     - 153
     - low
   * - C2
     - ``clk``
     - ``u_config``: ``enable``, ``tile_mask``, ``lattice``, ``credit_limit``
     - ``config_applied``
     - 52
     - compute reset
   * - C3 to C6
     - ``clk``
     - ``u_command``: the four queue entries (``gen_entry[0].stored`` to ``gen_entry[3].stored``), one gate each
     - a push to that entry
     - 4 x 66
     - low
   * - C7
     - ``clk``
     - ``u_sequencer``: ``stride_phase``, ``stride_step``, ``stride_sum``, ``stride_bits``
     - strides not ready, a LATTICE load or the cycle after it
     - 38
     - compute reset
   * - C8
     - ``clk``
     - ``u_sequencer``: ``stride_z``, ``stride_t``
     - last step of a stride product
     - 48
     - low
   * - C9
     - ``clk``
     - ``u_sequencer``: ``setup_origin``, ``setup_coord``, ``setup_extent_m1``, ``setup_parity``, ``setup_offset``
     - a command popped, or setup reducing or multiplying (narrowed, see below)
     - 170
     - low
   * - C10
     - ``clk``
     - ``u_sequencer``: ``origin``, ``extent_m1``, ``origin_offset``, ``parity_mode``
     - ``walk_load``
     - 138
     - low
   * - C11
     - ``clk``
     - ``u_sequencer``: ``coord``, ``step``, ``offset``
     - ``walk_load`` or ``walk_emit``
     - 136
     - low
   * - C12
     - ``clk``
     - ``u_sequencer``: ``row_base``, ``row_parity``
     - a row start without a walk load
     - 25
     - low
   * - C13
     - ``clk``
     - ``u_sequencer``: ``out_index``
     - a kept site emitted
     - 24
     - low
   * - C14
     - ``clk``
     - ``u_credits``: ``used`` of all tiles
     - a hand-out or a return at any tile
     - 36
     - compute reset
   * - C15, C16
     - ``clk``
     - ``u_credits``: each row's request column and site (``gen_request[r].column``, ``gen_request[r].site``), one gate a row
     - a hand-out to that row
     - 2 x 27
     - low
   * - C17 to C19
     - ``clk``
     - ``u_credits``: counters ``u_issued``, ``u_completed``, ``u_saturated``
     - a step that is not zero, or a carry pending
     - 3 x 33
     - compute reset

These 22 gates hold 1,443 of the top's 1,767 flops: 206 of 226 in
``fabric_clk`` and 1,237 of 1,541 in ``clk``. The split by clock is traced
in the final netlist of release 1.3, from each flop's clock pin through the
tree's buffers and the clock gates back to the ``clk`` or ``fabric_clk``
port. The synthesized netlist gives the same split, as do the top's two scan
chains (Nassa-DSL Integration Notes, section 6). The 20 ungated flops of
``fabric_clk`` are the AHB slave's own registers (8), the fabric half of the
crossings (8) and the synchronizers ``u_sync_core_reset`` and
``u_sync_status_request`` (4). A synchronizer belongs to the clock that it
samples on, so ``u_sync_fabric_reset``, which brings the fabric reset into
the compute domain (section 6.2), is counted in ``clk``. Up to release 1.3
this paragraph gave 228 and 1,539, a split written before the netlist
existed; its two extra ``fabric_clk`` flops are most likely that
synchronizer's, which its name places in the fabric domain. These
counts are release 1.3's; the spare flops of section 13 add to both from
release 1.4. Counted on the synthesized
netlists (``make gate-share``, release 1.2), 81.7 % of the top's flops and
5,977 of the tile's 7,270 (82.2 %, its netlist unchanged since release 1.1)
are behind a gate, and 73,167 of the design's 89,007 (82.2 %). C9 loads in release 1.1 in
every idle cycle as well, from the head of the queue. The setup registers
are read only while setup reduces, multiplies or waits to load the walk, so
the gate opens only when a command is popped. C17 to C19 are exact: with a
step of 0 and no carry pending, a counter's next value is its present one.

The groups below stay ungated, each for the reason given.

.. list-table::
   :header-rows: 1
   :widths: 40 8 52

   * - Registers
     - Flops
     - Reason
   * - ``u_sequencer``: ``offset_step``, ``size``
     - 108
     - load in every cycle; a narrower enable would rest on the walk's invariants (strides and lattice held during a walk) rather than on the load condition
   * - spine registers of ``u_link`` (reset, done and saturation chains)
     - 117
     - shift registers that load in every cycle, and the spine's skew rule (section 9) is kept on plain clocks
   * - synchronizers of ``fabric_clk`` (``u_cdc.u_sync_core_reset``,
       ``u_cdc.u_sync_status_request``)
     - 4
     - a synchronizer takes every edge
   * - synchronizers of ``clk`` (``u_reset.u_reset_sync``,
       ``u_cdc.u_sync_fabric_reset``, ``u_cdc.u_sync_write``,
       ``u_cdc.u_sync_status_ack``)
     - 9
     - a synchronizer takes every edge
   * - ``u_credits``: picks, request valids, last column and row, accepted, done and saturation sums
     - 29
     - load in nearly every cycle, or fewer than eight flops a group
   * - ``u_command`` pointers, count and ready; ``u_config`` busy and load flags; ``u_reset`` counters; the crossings' handshake and settling registers; AHB phase, response and interrupt registers; sequencer state and walk control
     - 57
     - load in nearly every cycle or too small to pay for a gate (a gate costs about as much clock power as two to three flops)

The gates of ``clk`` take their clock from a tap of the trunk of their
own, which runs beside the control region's tap, with its own delay chain
and root buffer. The trim sets each chain so that the registers behind the
gates, like the control region's plain registers and each column's spine
registers, arrive at the mean arrival of the tiles' registers at SS and FF:
a gate and the subtree below it take about 50 to 110 ps at SS, which the
gated tap's shorter chain makes up. The flow places each gate at the middle
of its registers, and the tree builder builds a tree below each gate's
output, whose nets the flow finds from the gate cells. The gates of
``fabric_clk`` hang on that clock's own tree. The spine registers are not
gated, so the spine's rule of one mean arrival with the tiles is kept as
before and ``make clock-skew`` checks it.

9.2 Balance Below the Clock Gates
---------------------------------

In release 1.2 the tree builder built a tree over the 22 gates of ``clk``
from the gated tap's root and one below each gate, each on its own, so the
registers behind different gates arrived 52 ps apart at SS and 24 ps at FF
(from ``u_credits.u_gate_used`` at -22.7 ps to
``u_sequencer.u_gate_stride_product`` at +29.5 ps against the control
region's plain registers at SS), and those of ``fabric_clk`` 112 ps apart at
SS: its 20 plain registers hung on the builder's tree next to the port and
arrived 70 to 110 ps before those behind its three gates. Hold repair paid
for the difference on every short path between groups, the scan paths first.
From release 1.3 the tree is balanced as follows; hold repair keeps to what
is left.

- **A matched delay for each gate.** The gated tap's root drives each gate's
  clock pin itself, without a tree of the builder's between (that level took
  25 to 30 ps at FF and made room for no trim). In front of each gate stand 0
  to 8 delay cells of the kind that the trunk's chains use (``BUFx2`` LVT,
  placed beside the gate). The trim measures each gate's registers, late at SS
  and early at FF on global-route wires, against the aim that every other
  group of the trunk has (4 ps before the tiles' latest registers at SS, 16 ps
  after their earliest at FF), and gives each gate the number of cells in
  front of it that comes nearest the aim at both corners (the least of the
  larger miss at SS and at FF, a cell taking about 21 ps at SS and 10.5 ps at
  FF). The gated tap's chain takes the number that all gates share (their
  least), each gate's own cells the rest, and the trim, run on a fresh global
  route a pass, keeps the best of its passes. The gated tap is one repeater
  shorter than the control region's, so that the trim has room either way.
  Global-route wires misjudge the subtrees below the gates against
  extraction, so the ECO stage trims each gate's own cells once more on the
  extracted wires of the routed layout, against the control region's plain
  registers, and routes the changed nets incrementally.
- **Placement of the gates.** Unchanged: each gate at the middle of its
  registers, its delay cells beside it, the root at the middle of the gates.
- **Scan order.** The top's ``clk`` chain visits the flops behind one gate
  after another (the groups in order along the control region from the scan
  input's end, each group in the column snake of before), then the flops
  behind no gate, so a shift path crosses from one gate's subtree to another's
  19 times in the chain instead of at most every few flops; the ``fabric_clk``
  chain likewise, 3 times.
- **fabric_clk.** The port drives a root buffer at the middle of the clock's
  registers. The root drives each of the three gates through its own delay
  cells, and the 20 plain registers through a delay chain and a driver onto
  their own leaf net, which the tree builder builds. The trim brings every
  group to the latest group's mean arrival at SS and FF, at the tree and
  again in the ECO stage. The plain registers become later (about 105 to
  170 ps at SS), the gated ones change little; the integration notes give the
  new insertion.
- **Aim of the control region and the gates.** Global-route wires put the
  control region's and the gates' registers 15 to 20 ps later against the
  tiles than extraction does, since their clock runs back along the spine
  and through the builder's subtrees. Their aim allows 9 ps of it at SS
  and 7 ps at FF: with none, the top's registers ended early and the hold
  that the tiles' views asked on the stream inputs cost setup in flat
  timing; with all of it, setup by the views failed (runs b4 to b8).
- **Hold repair.** The placer's repair, besides reaching the hold margin
  (14 ps), pads ends that meet the margin against crosstalk, which no limit of
  this specification asks for; the flow's repairs keep no slack in hand beyond
  the margin (option from the tool setup, see the project's tool notes). The
  ECO stage keeps its 11 ps margin on extracted wires.

Each gate's registers must arrive within 15 ps of the mean of the control
region's plain registers at SS and at FF, and the port registers of
``fabric_clk`` within a spread of 50 ps at SS, measured on the final layout
with its extracted wires (``make gate-arrivals``, which also counts the hold
buffers and fails above 2,450).

Expected hold buffers. They are counted as the instances that timing repair
names ``hold<N>`` in the top's final netlist, the count that gave release
1.1's 1,954 and release 1.2's 4,714. By the endpoint that each serves, release
1.1's were 1,046 at output ports (``site_out_data``), 133 into the tiles'
``site_in_data`` and 775 at the data and scan inputs of the top's and the
spine's registers; release 1.2's were 1,971 at output ports, 4 into the tiles
and 2,739 at registers, 888 of them at the sequencer's scan inputs. With the
gates balanced, the registers' share should fall back near release 1.1's
(about 800), since the skew between groups is what grew it. The output ports'
share is not skew: at sign-off those paths meet hold by 23 ps or more without
any buffer (release 1.2), and at global routing by 29 ps or more; the
buffers on them are the crosstalk padding, which the repair no longer adds.
The expected total is then about 800 at registers and 100 to 150 into the
tiles, 900 to 1,000 in all.

Expected power. Release 1.2's power table (run d13, TT, the workload) puts
0.084 mW on its 4,714 hold buffers (18 nW each), 1.68 uW on each delay cell
of the trunk, and 0.056 mW on the builder's level between the gated root and
the gates. The change removes that level and about 3,700 hold buffers
(-0.056 and -0.067 mW), and adds about 15 delay cells in front of the gates
of ``clk`` (+0.025 mW) and a root, a driver and a few delay cells on
``fabric_clk`` (+0.01 mW at most). The top's own power should fall by about
0.09 mW, from 2.525 to about 2.44 mW.

Result (run d14, the Nassa-DSL run record of runs b1 to b8 and d14). Every
gate's registers within 8.3 ps of the control region's plain registers at SS
and 7.0 ps at FF; ``fabric_clk``'s port registers spread 16.9 ps at SS; 852
hold buffers (678 at data inputs, 141 at scan inputs, 30 into the tiles, 3
other, none at output ports); the top's own power 2.466 mW, with 44 delay
cells in front of the gates rather than about 15.

10. Power
=========

The tile has M1 and M2 rails and M5 and M6 straps at a 4.32 um pitch, and its
supply pins are the M6 straps. The top carries power on M7, M8 and M9 and
drops onto the tiles' M6 pins. The static drop budget is 3% per rail, shared
as 0.5% inside the tile and 2.5% from the top's feed points to the tile pins.
The feed points model the chip's bumps at a 50 um pitch per rail, each as
the points of the M9 straps under its 16 um pad.

10.1 Saving of the Top's Clock Gates
------------------------------------

At the workload, almost all of the power of the top's own cells is clock
power: in release 1.1 (run d11, sign-off power at TT) the top without its
tiles took 4.956 mW, of which the 1,767 flops took 2.317 mW (1.311 uW a
flop, nearly all at the clock pin) and the control region's and fabric
trees 0.953 mW (0.578 uW for each of their 1,650 sinks). A gated flop and
its share of the tree draw that power only in the cycles in which its gate
is open. The workload hands out a site and takes one back every 8.6 cycles
or so, and the status copy runs a round every 9 to 10 cycles, so the
enables are high in about 7% of the cycles, weighted by the flops behind
them (the walk position, the used counts, the event counters and the
status copies are the busy ones; the queue entries, the configuration and
the walk bounds are almost always closed). The expected saving is then

  1,443 x (1.311 + 0.578) uW x (1 - 0.07) - 22 x 2.5 x 1.311 uW = 2.46 mW,

the last term being the gates' own clock pins at about 2.5 flops each, so
that the top's own power should fall from 4.956 to about 2.5 mW, and the
whole macro's by about 1.4%. The trunk and the spine registers are not
gated and keep their 1.05 mW. Sign-off measured 2.525 mW for the top's own
logic and 174.7 mW for the macro (runs d12 and d13; the record of runs e1,
d12 and m2 gives the figures by kind), and 2.466 mW for the top's own logic
once its tree was balanced (run d14, section 9.2).

11. Budgets
===========

At 889 ps less 27 ps of setup uncertainty, 862 ps remain for a
register-to-register path with 5% OCV at SS. The tile's port budgets add the
top's port buffer and stub, about 60 ps, to the top's budgets. The ports
between the tile and the spine are registered on both sides and split the
period evenly. The budgets of the tile's ports are listed below.

=====================================  ===========  ===========
Tile ports                             Input max    Output max
=====================================  ===========  ===========
``site_in_*``, ``site_out_ready``      505 ps
``site_in_ready``, ``site_out_*``                   460 ps
``rst_n``                              444 ps
``tile_done``, ``tile_saturated``                   444 ps
every port in mode shift               3.0 ns       3.0 ns
=====================================  ===========  ===========

The top's own ports take the budgets below, counted from the mean clock
arrival of the top's registers. In release 1.2 the paths from ``cmd_valid``
and ``site_req_ready`` end at clock gate enables as well as at registers
(section 9.1). A gate takes its enable at its own clock pin, ahead of its
registers' clock, so those paths have that much less time; sign-off times
the gates' enable pins with the rest.

=====================================  ===========  ===========
Top ports                              Input max    Output max
=====================================  ===========  ===========
``clk`` domain, functional mode        444 ps       400 ps
``fabric_clk`` domain, functional      800 ps       800 ps
mode
every port in mode shift               3.0 ns       3.0 ns
=====================================  ===========  ===========

At most 32% of the cells of each tile and of the whole design are SLVT.

12. Verification and Sign-off
=============================

The reference model (``model/nassa_model.py``) gives every expected result,
and its vectors are written by ``model/gen_vectors.py``. The tile and top
testbenches are self-checking. Their sustained workloads print the figures
that the sign-off goals read: ``site_interval_cycles``, ``latency_cycles``
and ``latency_spread_cycles`` at the tile, and ``sites_per_us`` and
``site_interval_cycles`` at the top. The sign-off command judges function,
logic, timing, layout and the decks at each level. The project's own scripts
measure the rest: the floorplan and scan targets, stage balance, and, once
the layouts are routed, utilization, SLVT share, channel width, clock skew
and insertion at the tile pins, flat timing across the hierarchy, latency on
the final netlist, a scan shift simulation and a four-state reset
simulation.

The RTL is frozen at commit ea47412 (RTL last changed in 97365ce). After the
freeze, every RTL change must name in its commit message the report, review
finding or failing test that calls for it.

12.1 Reset Stepping
-------------------

The reset-stepping bench (``tests/reset_step``, run by ``make reset-step``)
checks the reset rules of the Nassa-DSL Interface Specification, section 8,
on the RTL. Every run starts from a random register state, drawn anew with
both clocks stopped, and applies both resets at their minimum lengths,
together or one after the other in either order. It then writes LATTICE,
makes the engine busy in half of the runs with a site request that is never
taken, and starts ``rst_n``, ``fabric_rst_n`` or both together in one cycle
of a window. The windows and steps are listed below. A reference run without
a reset measures each window, and every run of a sweep must reach its window
in the reference's state.

==========================================  =================================  ==================================
Window                                      ``rst_n`` alone and both           ``fabric_rst_n`` alone
==========================================  =================================  ==================================
configuration write, address to answer      each ``clk`` cycle, 4 either side  each ``fabric_clk`` cycle, 3 either side
one round of the status copy                each ``clk`` cycle, 4 either side  each ``fabric_clk`` cycle, 3 either side
==========================================  =================================  ==================================

Each run checks every register after the power-on resets, the answer of the
cut write and whether it was applied, LATTICE and STATUS after the stepped
reset and LATTICE again once writes are taken, HREADYOUT and HRESP in and
out of the fabric reset, a bound on every wait, an access in the first cycle
after the reset, the rejection window of writes around ``rst_n`` and the
length of ``site_flush``. Whether a write was applied is
read in the ``clk`` domain through a hierarchical reference. The results of
``make reset-step`` are given below.

======  ===================  ====  ======  ==============================  ==============================
Seed    Fabric clock phase   Runs  Result  Writes cut by fabric reset,     Writes cut by fabric reset,
                                           applied                         dropped
======  ===================  ====  ======  ==============================  ==============================
1       0.663 ns             273   pass    26                              43
2       1.276 ns             273   pass    29                              42
======  ===================  ====  ======  ==============================  ==============================

The simulator draws the random state in two states, so no register starts
unknown. The four-state reset check stands in for unknown starts. The clock
phases within a seed, the bench's own state and the inputs are not drawn at
random. Only the RTL is stepped, and the counters stay at 0, so a count cut
by a reset is left to the top testbench. ``make reset-step-fault`` runs two
copies of the RTL with a reset bug each, a cut write that takes the stale
answer and a write request that survives the compute reset, and passes only
if the bench fails each on its own check. Three further changes to the
crossings' reset logic pass the bench (no settling count, no hold of the
status copy while the crossings settle, no block of a configuration take in
a clear). By reasoning, none of them changes a port in a zero-delay
simulation with resets of the minimum length. The last of them is caught by
the crossing-order bench (section 12.4), whose synchronizers resolve in two
or three edges.

12.2 Module Proofs of the Top's Surviving Mutants
-------------------------------------------------

The sign-off command's proofs cannot decide a mutant of the flat top within
the CPU time that each is given, so seven of the top's mutants survive the
bench in the draw of release 1.2 (run m2), which still meets the limits: 26
of 30 caught against 85 %, and 17 of 20 control mutants against 70 %. Three
of them, 0, 1 and 6, change
no output of their module, and ``make survivor-proofs`` proves that on a
miter of the original module and a mutated copy, which
``tests/proofs/mutate.py`` writes at run time from the committed RTL. Every
output of the two copies is asserted equal in every cycle. Both copies start
with every register at 0 and their reset asserted in the first cycle, and
all inputs are free after that, but for the interface rule that a harness
assumes. A register without a reset therefore starts at 0 in both copies, so
a difference that would show only from other power-up values is not covered.
A cover task of each harness shows that the assumptions leave the mutated
logic reachable. A task passes only when its status is PASS; an undecided
proof, a time-out (240 s, 600 s for ``dsl_sequencer``) or a missing tool
fails it.

The draw of release 1.2 no longer holds the ``dsl_ahb_regs`` mutant of
release 1.1, so its miter was removed. Mutants 1, 2 and 7 of release 1.1 are
drawn again as 0, 1 and 6 with the same change. The gates of
``dsl_sequencer`` run on the multiclock model with the ICG model of section
12.3 and ``scan_en`` held at 0. Its reach task also holds the clock to one
edge a step, because with a free clock the search had not passed step 75 of
the 81 that the cover needs after 8 minutes.

The harness of each mutant is listed below.

========  ====================  ===============================  ================
Mutant    Module                Assumption                       Method
========  ====================  ===============================  ================
0         dsl_sequencer         ``scan_en`` at 0                 k-induction, 4
1         tile_input            none                             PDR
6         tile_output behind    bank-held rule                   k-induction, 3
          tile_renormalizer
========  ====================  ===============================  ================

Mutant 0 leaves the t coordinate of a finished walk unreturned, and the next
command reloads it before it is used. Mutant 1 sets a bit of
``direction_beat`` during the local beats, and the bit is cleared before the
direction beats. Mutant 6 drops the fit term of one mantissa from the
saturation flag. A mantissa that does not fit occurs only with a clamped
exponent, which sets the flag as well, provided that a finished bank is
neither written nor finished again until the renormalizer releases it
(section 4.2). The flag of ``tile_output`` alone, with its result inputs
free, does differ, so the miter includes the renormalizer. The proofs of 0
and 6 carry lemmas on internal registers, proved with the outputs, so that
the induction closes.

``make survivor-proofs-fault`` must see two proofs fail on the equality of
the outputs: mutant 6 without the bank-held rule, and mutant 23, which the
bench catches, on the tile_input miter. The sequencer's miter has no fault
case.

The other four survivors are not proved. Mutant 10 clocks one accumulator
gate of tile 0 on the falling edge: in zero-delay simulation the register
takes the same sum half a cycle early, and the only output it can change is
bit 32 of tile 0's ``site_out_data`` while ``site_out_valid[0]`` is 0, after
a compute reset timed to the renormalizer's take of bank 1, a value that the
interface leaves undefined. Mutant 94 loads a renormalizer's site number
outside its start cycle, which takes the same number with ``scan_en`` at 0,
because a bank's number is written only while the bank is free. Mutant 108
returns tile 7's credit with none used, which needs tile 7 to finish a site
it was never handed (Nassa-DSL Interface Specification, section 5).
Mutant 102, new in this draw, forces the idle state's match of the setup
case in the logic of ``setup_offset``. The bench sends commands with
y, z and t origins other than 0, whose offsets a cleared multiply step
would spoil, so in the netlist's tree of two-way selects the multiply
branch takes precedence, and the forced match changes ``setup_offset`` only
in the reduce state, where it holds the 0 that the pop loaded. In the full
state, where release 1.1 clocked the registers and the forced match would
have cleared a held offset, gate C9 is closed. These four rest on reading
the RTL or the netlist's structure and on simulations not kept in the
project.

12.3 Module Proofs of the Top's Clock Gates
-------------------------------------------

Each module that gains gates in release 1.2 (section 9.1) must give the
outputs of its release 1.1 copy in every cycle with ``scan_en`` at 0, and
``make gating-proofs`` proves that on a miter of the two. The release 1.1
copies are written by ``tests/gating/make_reference.py`` from commit c7e4972
with their module names suffixed. The miters follow section 12.2: every
output is asserted equal in every cycle, both copies start with every
register at 0 and their reset asserted in the first cycle, and all inputs
are free after that. No interface rule is assumed. The miter of
``dsl_ahb_regs`` ties ``sat_event`` to 0 and leaves bit 1 of the read data
out of the comparison, since the saturation interrupt (section 14), whose
registers have no gate, adds that bit to IRQ_ENABLE and IRQ_STATUS and sets
it in ID.

The clocks are free inputs of the multiclock model, in which every edge is a
step, so a gate and its registers are proved with the clock as it arrives
and not as an enable. The two clocks of ``dsl_cdc`` are free and unrelated.
The kit's model of the ICG cell cannot be read by the formal front end, so
a behavioural model stands in for it: a latch that is transparent while the
clock is low and holds ``ENA | SE``, ANDed with the clock. The reach task of
each miter must see every gate's enable at 1 and at 0 out of reset and its
gated clock pulse. A task passes only when its status is PASS, within
600 s.

The method of each miter is listed below.

=============  ===========  ==========================================
Module         Gates        Method
=============  ===========  ==========================================
dsl_ahb_regs   F1           PDR
dsl_cdc        F2, F3, C1   PDR
dsl_config     C2           PDR
dsl_command    C3 to C6     PDR
dsl_sequencer  C7 to C13    k-induction, 4 steps, with lemmas
dsl_credits    C14 to C19   PDR, with ``dsl_counter`` inside
=============  ===========  ==========================================

PDR does not decide the sequencer's miter in 600 s. Its proof therefore
carries lemmas, proved with the outputs, that every register of the two
copies is equal in every cycle, except the setup registers, which are equal
outside the idle state because C9 loads them there only on a pop.

``make gating-proofs-fault`` must see six copies of the release 1.2 RTL,
each written at run time by ``tests/gating/break_gate.py`` with one wrong
gate enable, fail on the equality of the outputs: F1, F3, C2, C3 to C6 and
C14 on their proofs, and C7 on a bounded run of the sequencer's miter
without the lemmas, which would otherwise fail first.

A register without a reset starts at 0 in both copies, so a difference
that would show only from other power-up values is not covered, nor is
mode ``shift``. The proofs read the RTL, not the netlist.

12.4 Crossing Order
-------------------

Two synchronizers that capture signals launched in one edge of the other
clock can resolve on different edges, by skew or metastability, which
zero-delay simulation of the whole top never shows. The crossing-order bench
(``tests/cdc_order``, run by ``make cdc-order``) simulates ``dsl_cdc`` and
``dsl_config`` with a model of the two-flop synchronizer whose latency is
two or three edges of its clock, set in each instance. Each trial writes
LATTICE once while a command waits, so that the write is rejected and the
write toggle is left at 1, lets the engine turn idle and applies
``fabric_rst_n`` alone for 4 cycles of ``fabric_clk``. LATTICE must keep its
value through the reset (Nassa-DSL Interface Specification, section 8.2),
no configuration take may land while the reset runs or the crossing
settles, and a write after the reset must be applied and answered OKAY. The
trials take every pair of latencies of the write toggle's and the link
reset's synchronizers, at nine phases of ``fabric_clk`` against ``clk``, 36
in all, nine of them with the link reset's synchronizer the later one.

``make cdc-order-fault`` runs two copies of the RTL written by
``tests/reset_step/break_reset.py`` and passes only if the bench fails each
on the changed LATTICE: one clears the write toggle in the same edge as the
link's reset is set, and one takes out the block of a take in a clear (the
take is neither gated nor cleared while ``compute_clear`` is 1). The other
crossings that are cleared from both sides, the status request with its
acknowledge and the saturation event's hold, are not in the bench: by
reasoning, a fabric reset there can let at most one capture of the status
bundle through while the fabric half's copy is held in reset, which changes
no register outside the crossing.

13. Spare Cells
===============

From release 1.4 both levels carry spare cells, so that a late fix can be
made in metal alone, on new masks for the wires and vias but not for the
base layers.

13.1 Cluster Mix
----------------

The mix of one cluster is taken from what a small fix at either level
needs. A register with an enable and a synchronous reset, the most common
late change, takes a scan flop, a mux for the enable and an AND term for the
reset. The kit's only scan flop, SDFHx1, has no Q, so each flop used also
takes an inverter, and the kit has no two-input mux, so a mux is an AO22
whose second select is the first one inverted. A decode or a qualifier takes
NAND, NOR and OAI gates, a compare, a parity or a counter bit an XOR, a long
new branch a buffer, and a hold repair a delay cell. One cluster holds:

=================  =====  ==========================================================
Cell               Count  Use
=================  =====  ==========================================================
SDFHx1             2      registers; scan flops, stitched and clocked like the rest
INVx1              3      the flops' missing Q, a select's complement, a polarity
NAND2xp5           2      decodes and qualifiers
NOR2xp33           3      decodes, qualifiers, an AND of two inverted outputs
AO22x1             2      a two-input mux each, with one inverter for its select
OA21x2             1      an enable or a hold term ANDed with a reset
OAI21xp5           1      an OR of a new term into an existing output
XOR2xp5            1      a compare, a parity or a counter bit
BUFx2              1      a long branch or a second load on a weak net
HB1xp67            1      hold repair of a new path
=================  =====  ==========================================================

That is 17 spare cells of 1.852 um2. Two TIELOx1 (0.044 um2 each) tie every
input of the cluster but the flops' clock, scan enable and scan input, taken
in turn, so that each drives 16 or 17 inputs. All
are LVT, the first flavour at both levels: a swap of flavour changes the
implants and is not a metal-only change, so a spare is built fast, and its
leakage is negligible at this count.

13.2 Counts and Places
----------------------

The tile's cells (release 1.3, run t11: 36,674 cells but fill, decap and
taps) ask for 184 spares at 0.5 %. Twelve clusters give 204 spare cells of
22.2 um2 and 24 ties of 1.0 um2, 0.24 % of the core, which moves the routed
utilization from 61.6 % to about 61.8 %, within the 62 % limit; the record
gives the routed figure with the hold buffers of the new chain links. They
stand at
the centres of a 4 x 3 grid over the core, where the logic fills the core
evenly at 62 %.

The top's own cells (10,986 placed in release 1.3) ask for 220 spares at
2 %. Fifteen clusters give 255 spare cells of 27.8 um2 and 30 ties of
1.3 um2, 2.3 % of the top's own cells once they are added:

- in the control region, at the centre of each unit's cells after global
  placement: ``u_ahb_regs`` (two ``fabric_clk`` clusters, 3 um below and
  3 um above that centre), the fabric side
  of ``u_cdc`` (one ``fabric_clk`` cluster), and ``u_cdc``, ``u_command``,
  ``u_config``, ``u_credits``, ``u_reset`` and ``u_sequencer`` (one ``clk``
  cluster each);
- along the spine, one ``clk`` cluster at the centre of each column's link
  registers.

A cluster's domain is that of its flops. At the top a control-region
cluster's ``clk`` flops hang on the control tap, a spine cluster's on its
column's tap, and the ``fabric_clk`` flops on the plain ``fabric_clk``
leaf. The tile's flops are on its one ``clk``.

Gate share is counted on the synthesized netlists, which hold no spares, so
its figures stand. Counted with the spare flops, which no gate clocks, the
top's share is 1,443 of 1,797 flops (80.3 %), the tile's 5,977 of 7,294
(81.9 %) and the design's 81.9 %.

13.3 Insertion
--------------

The spares are created after global placement, each cluster at its point,
and the detailed placement legalizes them among the logic. Every input but
a flop's clock, scan enable and scan input is tied to the cluster's TIELO,
and outputs are left open. The gates and the ties are marked dont_touch, so
that no repair removes, sizes or buffers them. The flops are left free,
since the tree builder stops on a dont_touch sink, and with their scan
output in a chain none is unloaded. Each spare flop's data input is tied
low, its scan enable joins ``scan_en``'s net, and it is stitched into a
chain of its own domain: the tile splices each into the link of its nearest
chain flop; the top stitches them with its ordered chains, so that the
``clk`` chain and the ``fabric_clk`` chain each take their domain's spares.
A flop that an ECO uses then stays clocked and scanned, and both levels keep
full scan.

The run record gives the spare cells placed at each level, their area, the
routed utilization and timing against release 1.3, and for each unit of the
top's control region the distance to the nearest spare flop and the
nearest spare gate in each domain.

13.4 The Tile's Repairs with Spares
-----------------------------------

With the spares and release 1.3's repairs the tile came out at 62.1 %, and
its hold repair turned the port buffer of ``site_in_valid`` into a delay
cell, which left 1.2 ps of setup (runs t12 to t14, record of the spare-cell
runs). Release 1.4's tile therefore repairs as follows:

- hold repair keeps no slack in hand beyond its 10 ps margin at ends that
  meet it (no padding against crosstalk, which no limit asks for, as at the
  top since release 1.3); this took the tile to 61.3 %;
- hold repair leaves the port buffers as they are, and delays the short
  branches behind them instead;
- the stream and reset inputs keep 20 ps more hold in hand, on those
  branches, for the top: the top's inputs reach them with little delay at
  FF, and release 1.3's tile kept 23 to 46 ps there, where without the
  padding it kept 8 to 18 ps and the top needed 2,174 hold buffers;
- setup repair takes the stream inputs' budget as 20 ps longer than section
  11 gives: the top's registers, from whose mean arrival its input budgets
  count, take their clock some 70 ps after the tile's, and the tile's tree
  with the spare flops is 10 ps shorter than release 1.3's, so the top lost
  its setup margin at ``site_in_valid`` (0.3 ps, run d18).

These are the repair's own settings; the sign-off constraints are those of
section 11.

14. Saturation Interrupt
========================

The top raises the saturation interrupt of the Nassa-DSL Interface
Specification, section 9, from its own logic. The tile is unchanged.
Release 1.4's layout received the same logic by ECO 1, in metal alone on 33
spare cells with M5 and above unchanged; the ECO's scripts, patches and
sign-off configuration (``flow/eco1*``, ``eco/``,
``signoff/nassa_dsl_eco1.toml``) are outside the build and run at commit
1e64450.

14.1 Registers
--------------

Five registers hold the interrupt, named as below in the RTL:

==================================  ==============  ===============================================
Register                            Clock           Next state
==================================  ==============  ===============================================
``u_cdc.sat_pending``               ``clk``         0 on the compute clear; else the counter's
                                                    activity on a status capture; else itself OR
                                                    that activity
``u_cdc.sat_hold``                  ``clk``         ``sat_pending`` on a status capture, else itself
``u_cdc.sat_copy``                  ``fabric_clk``  0 on the copy's reset term; else ``sat_hold`` when
                                                    the copy is taken, else itself
``u_ahb_regs.irq_enable_sat``       ``fabric_clk``  0 in the fabric reset; else ``ahb_wdata[1]`` on
                                                    a write of IRQ_ENABLE's byte 0, else itself
``u_ahb_regs.irq_status_sat``       ``fabric_clk``  0 in the fabric reset; else 1 on the event;
                                                    else 0 on a write of IRQ_STATUS's byte 0 with
                                                    ``ahb_wdata[1]`` at 1, else itself
==================================  ==============  ===============================================

The counter's activity is the enable of SATURATED's clock gate (C19)
without its clear: a nonzero step or a pending carry. It is 1 in the cycle
before the count changes, so ``sat_pending`` rises with the count, and a
status capture, which waits out a carry, takes a count that already holds
the site. The compute clear is the one that clears the status request and
the sweep-done pending bit: the compute reset or the fabric link's reset.
``sat_hold`` crosses to the fabric domain like the status bundle, held
while its request is in flight; ``sat_copy`` is taken and reset with the
bundle's copy, and the event is ``capture_q AND sat_copy``, like the
sweep-done event. The copy's reset term holds the fabric reset, the link's
reset and the compute reset as the fabric domain sees it, so ``sat_copy``
is 0 while the fabric domain sees either reset, and ``capture_q`` is 0 from
the second such cycle. ``sat_hold`` has no reset, as the bundle's holding
register has none: the compute clear zeroes the status request and its
acknowledge, so after a reset no copy is taken before the first capture has
written ``sat_hold`` anew. The five registers are plain registers with an
enable, outside every clock gate. The read of IRQ_ENABLE and IRQ_STATUS
holds bit 1, ``irq`` is ``(status[0] AND enable[0]) OR (status[1] AND
enable[1])``, and the read of ID has bit 1 set (0x4E445333).

14.2 Timing and Checks
----------------------

The new paths lie in the control region. The ``fabric_clk`` paths have the
2 ns period and the AHB ports' 0.8 ns budgets, and the ``clk`` path from the
counter's gate enable to ``sat_pending`` is one gate longer than the gate's
own enable path. The crossings hold one more qualified crossing,
``sat_hold`` to ``sat_copy``. The top testbench is the locked testbench with
the runs of the Nassa-DSL Interface Specification, section 9, added by the
patch ``eco/eco1_tb.patch``, which ``make top-bench`` applies: ``sat_set`` (a
saturated site in the workload sets the bit, and a monitor holds every
saturated site's delay to the bounds of interface 9.2), ``sat_clear`` (a
write of 1 clears it), ``sat_meet`` (a clearing write in the cycle before,
at and after the event's), ``sat_mask`` (the enable masks ``irq``),
``sat_compute_reset`` (a compute reset alone in each ``clk`` cycle of a
status round sets neither bit), ``reset_traffic`` (each reset alone in
mid-traffic) and ``first_access`` (an access in the first cycle after each
reset ends), in the bench runs ``sat`` and ``sat_resets``.

15. Derivative nassa_dsl16
==========================

``nassa_dsl16`` is a second macro of the same engine with sixteen tiles in
two rows of eight, the count that the requirements plan for. At the 0.889 ns
period it delivers 16 / (108 x 0.889 ns) = 166.65 million sites per second.
It is built on the same tile as ``nassa_dsl`` and from the top's RTL, with
the saturation interrupt (section 14). Both macros can stand on one chip, since the derivative's top level, module, views
and cells carry the name ``nassa_dsl16`` and the tile is the same master.

15.1 Sources
------------

The derivative's sources are made from the top's by ``make dsl16-src``,
which copies the RTL, testbenches, tests, model, constraints, flow and
Makefile into a folder of the build and applies, in order:

- the top testbench's patch with the saturation runs (section 14.2);
- the derivative's patches, each a readable diff: NUM_TILES = 16, the ID
  value 0x4E445336 and the TILES register (Nassa-DSL Interface
  Specification, section 10); the top testbench, the reset-x, reset-stepping
  and scan benches at sixteen tiles; and the flow settings of sections 15.3
  to 15.5;
- a rename of the top level, so that every file and name ``nassa_dsl``
  becomes ``nassa_dsl16``.

The copy builds with its own Makefile, and reads the tile's views from this
project's build through a link, so the tile is never built from the copy.
Nothing that the top or the tile builds from changes.

15.2 Contents at Sixteen Tiles
------------------------------

Trial synthesis and placement of the derivative (runs n1 and n2 of the run
record) give the top's contents below, against release 1.4's.

=====================================  ===============  ===============
Item                                   Release 1.4      nassa_dsl16
=====================================  ===============  ===============
synthesized cells of the top           5,619            5,982
synthesized area of the top            899.5 um2        953.6 um2
flops of the top                       1,767            1,865
spine registers (``u_link``)           117              196
clock gates                            22               22
stream ports (north and south edges)   2,352            3,136
west-edge ports                        220              236
request ports (control region)         59               59
scan chains                            26               34
=====================================  ===============  ===============

The spine registers grow as the square of the columns, since the done and
saturation chains carry two bits for each column beyond their own. The
credits grow with the tiles, the rest of the control logic does not. The
design places about 16 x 36,700 + 12,500 = 600,000 cells.

15.3 Floorplan
--------------

The floorplan follows section 8.2 with eight columns. The floorplan script
derives every coordinate from the tile's LEF and NUM_TILES, and the
derivative's flow patch sets the two region sizes that change. The sizes are
derived below.

=====================  ======================================  =====================================  ===================
Region                 Contents at sixteen tiles               Rule                                   Size
=====================  ======================================  =====================================  ===================
control region         about 1,330 um2 of cells (1,250 um2     cells at 40% over 214 um of height     17.28 um
                       in release 1.4, times the synthesized   (15.5 um) and the 1 um halo, 16.5 um   (10 x 1.728)
                       area's growth of 6%), 9 spare clusters  rounded up on the lattice
                       of 19 um2, 236 pins on M4 (11.3 um of
                       the west edge)
spine                  nets crossing its west end (213 on      at most half of its horizontal         7.56 um (28 rows)
                       the placed top of run n2: 64 scan       tracks (64 per um), the rule that
                       nets, 33 done, saturation and reset     release 1.4's spine met in run d08
                       chain nets, the clock feed and the      (224 nets on half of 449 tracks);
                       rest control nets), 196 link            28 rows give 484 tracks, of which
                       registers, the trunk's repeaters        half is 242
channel                tap cells                               three lattice steps, at most 10 um     5.184 um
port buffer strip      port and hold buffers of each stream    as release 1.4 (the tile's edge is     2.16 um (8 rows)
                       edge                                    unchanged)
east margin            tap cells                               the halo on the lattice                1.728 um
=====================  ======================================  =====================================  ===================

The rule of section 8.2 counted the spine's cells and two halos on top of the
nets; run d08 showed that the nets alone, at half the tracks, set the
height, and the derivative keeps that rule. Applied to release 1.4 the
control region's rule gives 15.6 um where 15.552 um stands, so it marks no
growth by itself. Run n1 showed the growth: with the release's 15.552 um
control region and 7.02 um spine, the placer spread 452 of the sequencer's
cells along the spine of columns 1 to 3, and global routing ended with 54
overflows, its tightest gcell at 113% at column 2. With the sizes above (run
n2) it ended with none, its tightest gcell at 96%, as release 1.4's at 95%.
The crossing nets are counted again on the routed derivative, and the
record gives the figure.

The die is 17.28 + 8 x 105.408 - 5.184 + 1.728 = 857.088 um wide and 219.78
um high, 188,371 um2, within the goal of 201,200 um2 (release 1.4's 150,900
um2 goal taken to eight columns). North tiles stand in R0 and south tiles in
MX. The north row's stream pins sit on the north edge and the south row's on
the south edge, each on M5 in line with its tile pin. AHB-Lite, the command
port, both clocks, the resets and scan enter on the west edge, and the
request ports on the control region's north and south edges.

15.4 Clocks
-----------

The ``clk`` trunk runs from the west port to the spine's centre, now between
columns 3 and 4, 436.3 um from the west edge in place of 329.2 um, so the
feed takes two more repeaters. From the centre every column tap has the same
number of repeaters, each driving half a column pitch (52.7 um), so the taps
match at every corner. The farthest column's centre lies 3.5 pitches from the spine's
centre rather than 2.5, so every tap takes two more repeaters than in release
1.4, and the near taps run out and back along the spine. Each tap drives its north
and south tile pins and, through a delay chain matched to the tile's
insertion, its spine registers. The control region's tap and the gated tap
branch at the spine's centre like the column taps, and run one step past
the west edge of the tiles as before. Their chains are trimmed to the tiles'
mean arrival at SS and FF as in section 9.2.

The four more repeaters on every path from the port add about 90 ps of
insertion at SS and 50 ps at FF to the twelve-tile top's (about 520 ps and
330 ps, Nassa-DSL Integration Notes, section 2). The feed is common to every
register, so it costs no skew. Delay cells and repeaters track each other
less well across corners than repeaters alone, so the trim's miss at SS and
FF is watched at each gate (``gate-arrivals``). Within a column the tiles and their spine
registers share the trunk down to their tap, so OCV acts only on the branch
below it. The column-to-column chains and the paths between the control
region and column 0 part at the spine's centre, so 5% OCV acts on both taps'
whole length below it, about 2 x 0.05 x 190 ps = 19 ps at SS in place of
15 ps. These
paths are single register hops with more than 500 ps of setup slack, and at
FF the same derate costs about 10 ps of hold, which the matched taps leave.

The spine registers of the reset, done and saturation chains are chained from
column to column as before, so no register-to-register path spans more than
one column pitch.

The runs of the derivative (run record n1 to n34) set the tree and its
repairs as follows, each change in the derivative's flow patch.

- Clock nets are routed on M5 to M7. On M4 the taps of columns 0 to 3
  crossed the crowded spine about 2 ps a repeater slower than the others.
- The gated tap stands two repeaters below the control tap, and every gate
  of ``clk`` keeps at least one delay cell (section 15.10).
- The control region's and the gates' registers aim 20 ps after the tiles'
  registers at SS and 16 ps after them at FF (release 1.4: 5 and 23 ps,
  counting the allowance for global-route wires). The top's input budgets
  count from these registers, and these aims put the tiles' stream inputs
  between setup and hold in most columns.
- The port buffers in front of the tiles' stream inputs are LVT, which
  narrows the difference of their delays at SS and FF. The ECO stage keeps
  the stream inputs out of its hold repair at 8 ps, repairs them at 2 ps
  with 4 ps of setup kept, and makes the port buffer of a stream pin that
  still misses hold a BUFx4f RVT cell where setup allows.
- Before its repairs the ECO stage takes hold buffers off the port paths of
  stream pins short of setup, one at a time, while their hold keeps 2 ps
  and the port keeps one buffer. The hold repairs of the earlier stages can
  pad a column 30 to 40 ps beyond what the routed wires need (run n25).
- The matched taps leave the tiles of the east columns up to 15 ps earlier
  than those of the west ones on the extracted wires (run n28). The ECO
  stage sizes the last repeater of each column's tap, from BUFx16f to
  BUFx4f, to centre the column's stream pins between setup at SS and hold
  at FF, with sign-off's reading of setup 6 ps and of hold 3 ps worse than
  the stage's own, and changes it only for a gain of 2 ps. In run n34 it
  changed columns 3, 5, 6 and 7.

15.5 Scan
---------

The design has 34 chains. Chains 0 to 31 are the tiles' own: each tile has
four, and in each column the north tile's chain ``k`` is joined to the south
tile's chain ``k``, so column ``c`` has scan ports ``4c`` to ``4c + 3``. Chain 32 holds the top's ``clk`` flops
and chain 33 its ``fabric_clk`` flops, each with its domain's spares, in the
order of section 9.2. The flow patch sets the first top chain to 32.

15.6 Resets
-----------

The tile reset runs out along the spine one column a cycle, and each column
pads its tiles' reset to the same total delay, so with eight columns the
tiles leave reset COLUMNS + 2 = 10 cycles after the flush stretch ends
(8 in release 1.4). ``site_flush`` follows the same delay, so it still marks
exactly the cycles in which the tiles are held, and the control logic stays
in reset over both windows, 22 + NUM_TILES/2 = 30 cycles of ``clk`` after
``rst_n`` rises (28 in release 1.4). A configuration write whose address
phase ends within 29 cycles of ``clk`` plus one cycle of ``fabric_clk`` after
``rst_n`` rises is therefore answered ERROR, and one that ends more than 30
cycles of ``clk`` plus two cycles of ``fabric_clk`` after it is handled as
usual. The minimum lengths are unchanged: ``rst_n``
must be low for 16 cycles of ``clk`` and 4 cycles of ``fabric_clk`` with both
clocks running (the synchronizer and the flush stretch, which the longer
pipeline follows without shortening), and ``fabric_rst_n`` for 4 cycles of
``fabric_clk``.

15.7 Power
----------

The grid is release 1.4's: the top's M7 to M9 mesh onto the tiles' M6 straps,
fed from bumps at a 50 um pitch per rail over the M9 straps, placed by the
same script over the wider die (17 columns of bumps in place of 13). Each
bump serves about the same area, and the tiles draw the same current each,
so the top's static drop should stay near release 1.4's 1.48%, within its
2.5% share. At the workload release 1.4 takes 177 mW, 14.55 mW a tile, so
the derivative should take about 16 x 14.55 + 2.7 = 236 mW, 337 mA at
0.7 V. Sign-off's drop analysis takes each tile's current from the power of
the top's workload, with each tile as annotated, and draws it at the tile's
M6 supply pins.

15.8 Spare Cells
----------------

The top's clusters follow section 13.2: nine in the control region at the
units' centres (two ``fabric_clk`` clusters at ``u_ahb_regs``, one at the
fabric side of ``u_cdc``, one ``clk`` cluster at each of ``u_cdc``,
``u_command``, ``u_config``, ``u_credits``, ``u_reset`` and ``u_sequencer``)
and one ``clk`` cluster at each of the eight columns' link registers. The
17 clusters hold 289 spare cells, 2.3% of the 12,500 or so cells that the
top was expected to hold; the routed top of run n22 holds 14,068 cells, its
2,108 hold buffers among them, so the spares are 2.05% of them.

15.9 Targets
------------

The derivative's limits are those of the top, locked for it, with its own
throughput and die-area goals. Its targets and the checks that measure them
are listed below. ``make dsl16-checks`` runs the project's own checks on the
derivative, each with its fault case where it has one.

=============================================  ==================  ================================
Target                                         Limit               Check
=============================================  ==================  ================================
sign-off of ``nassa_dsl16``, tile as its       SIGNOFF PASS        sign-off
macro (release 1.4's views)
setup at SS, top and flat                      at least +5 ps      sign-off; ``flat-timing``
hold at SS and FF, both modes, top and flat    at least +5 ps      sign-off; ``flat-timing``
tile and spine registers about one mean        within 27 ps        ``clock-skew``
``clk`` arrival
each gate's registers against the control      within 15 ps at     ``gate-arrivals``
region's plain registers                       SS and FF
``fabric_clk`` port registers' spread at SS    at most 50 ps       ``gate-arrivals``
hold buffers                                   at most 2,450       ``gate-arrivals``
floorplan: two rows of eight, south row MX,    as section 15.3     ``check-floorplan``
pins by edge, channels at most 10 um
static IR drop, top's share                    at most 2.5%        sign-off
power at the workload with sixteen tiles       reported            sign-off; ``power-split``
SLVT share in total                            at most 32%         ``vt-share``
flops behind a clock gate                      reported            ``gate-share``
spare cells of the top's own cells, near       at least 2%         ``spare-report``
every unit and along the spine, both domains
scan chains shifting clean                     34 of 34            ``scan-shift-top``
no unknown control output after reset          none                ``reset-x``
write-answer window after a compute reset      section 15.6        ``reset-step``
hand-off views named ``nassa_dsl16``           complete            ``handoff``
workload throughput                            at least 166.6      sign-off's bench figure
                                               sites/us
site interval at each tile                     at most 108         sign-off's bench figure
                                               cycles
die area                                       at most 201,200     sign-off
                                               um2
the top's and the tile's own files             unchanged           the copy of ``dsl16-src``
=============================================  ==================  ================================

CI runs the derivative's sign-off front end (lock, design and bench, with
mutants) and its early check on the placed top.

``make dsl16`` writes the derivative's GDS, LEF, Liberty at SS and FF,
netlist, SPEF and SDC, and ``make dsl16-checks`` runs the project's own
checks on it, each with its fault case.

15.10 Gate Offsets of Release 1.4
---------------------------------

In release 1.4 the worst gate of ``clk`` lies 13.5 ps from the control
region's plain registers at SS (``u_sequencer.u_gate_walk_position``, early),
against 8.3 ps in release 1.3. Both were measured with ``make
gate-arrivals``, on release 1.4's layout and on release 1.3's built again
from its commit, which gives exactly its record's figures. The trim's aims
did not change. Release 1.4's tile tree is 10 to 12 ps shorter (section
13.4), the trim follows the tiles, and the control tap's chain lost one of
its five cells, so the control region's registers arrive 15.2 ps earlier at
SS and 6.8 ps earlier at FF. The gated tap stands one repeater below the
control tap with an empty chain since release 1.3, so its root did not move,
and every gate but one gave up one or two delay cells (41 in release 1.3, 21
in release 1.4). The four gates with the deepest subtrees had one cell and
now have none.

A gate without a delay cell takes its clock from the far end of the gated
root's net, with a slew of 70 ps at SS against 17 to 20 ps behind a cell,
and takes 39 to 53 ps against 27 to 33 ps. Its last cell is then worth about
25 ps at SS, not the 21 ps that the trim assumes. The gates of ``setup`` and
``walk_bounds`` stay 12.0 and 13.2 ps late with nothing left to remove, and
the ECO stage removed ``walk_position``'s last cell expecting -9.5 ps and left
it at -13.5 ps. The spare cells move the offsets by less than 1 ps. The
gates that changed most are listed below (offsets in ps, late at SS and
early at FF).

====================================  =========  ======  ======  =========  ======  ======
Gate                                  Cells 1.3  SS 1.3  FF 1.3  Cells 1.4  SS 1.4  FF 1.4
====================================  =========  ======  ======  =========  ======  ======
``u_credits.gen_request[1]``          2          -8.3    -7.0    1          -4.9    -6.1
``u_sequencer.u_gate_setup``          1          -2.8    -4.4    0          +12.0   +1.2
``u_sequencer.u_gate_walk_bounds``    1          -3.5    -3.6    0          +13.2   +1.8
``u_sequencer.u_gate_walk_position``  1          -6.3    -5.7    0          -13.5   -8.8
====================================  =========  ======  ======  =========  ======  ======

The derivative showed the same failure, larger: in runs n4 to n10 the six
gates of the sequencer had no cell, and the placer spread the sequencer's
registers 198 um along the spine (73 um in release 1.4), so the tree builder
gave five of them subtrees of three levels; ``walk_bounds`` lay 35 to 55 ps
late at SS. The derivative's flow therefore keeps at least one delay cell in
front of every gate of ``clk``, in the trim and in the ECO stage, places its
gated tap two repeaters below the control tap, and places the top's cells at
a higher density (its lower bound plus 0.35 in place of 0.20), which kept
the sequencer within column 0's spine (runs n12 and n13). Release 1.4's top
is not changed.

15.11 The Tile's Repair Figures
-------------------------------

Section 13.4 sets two figures of the tile's repair from runs: its stream and
reset inputs keep 20 ps of hold in hand beyond the 10 ps margin, and the
setup repair takes the stream inputs' budget 20 ps tighter. ``make
port-margins`` derives both from the measured port paths. For every tile's
stream and reset inputs it times the top's path at FF (hold) and SS (setup)
and the tile alone's, each on its final extracted wires, and takes the
difference of the two slacks, the offset that the top adds to the tile's
own slack. The hold to keep in hand is the top's 14 ps repair margin less
the hold offset, and the tightening is the negative of the setup offset at
the handshake inputs (``site_in_valid``, ``site_out_ready``), since every
data bit keeps 103 ps or more of setup in the tile alone.

The offsets come from where the budgets count. The top's input budgets count
from the register nearest the mean clock arrival of the top's registers,
and the tile's views check an input against the tile's clock pin. The two
clock paths share the trunk but take no common-path credit, so the 5%
derates put the top's reference 25 to 37 ps before the tile's frame at FF
and 25 to 36 ps after it at SS, although the mean arrivals agree within
16 ps. The figures are listed below.

==============================  ==================  ================  ==================
Layout                          Hold in hand,       Over the tile's   Setup tightening,
                                worst stream pin    10 ps margin      handshake inputs
==============================  ==================  ================  ==================
release 1.3                     33.6 ps             23.6 ps           16.2 ps
release 1.4                     36.5 ps             26.5 ps           24.0 ps
derivative, run n4              42.1 ps             32.1 ps           49.3 ps
derivative, run n22             54.0 ps             44.0 ps           33.6 ps
==============================  ==================  ================  ==================

The derivation does not give 20 ps and 20 ps. For release 1.4's twelve tiles
it gives 27 ps of hold and 24 ps of setup: with exactly 20 ps kept in hand,
147 of the 1,560 stream pins would need a hold buffer at the top, and the top
keeps its setup only because the tile's final slack at ``site_in_valid`` is
38.7 ps rather than the 20 ps that its repair aimed at. ``rst_n`` needs no hold
in hand (offsets of +42 to +84 ps), since its spine register takes its clock
from the tile's own column tap. At sixteen tiles the figures are larger and
follow the trunk, and the derivative's flow meets the stream inputs at the
top instead (section 15.4 and the run record). The tile is not changed, and
the integration notes list the difference among the known weaknesses.

15.12 Surviving Mutants
-----------------------

The sign-off command's draw of mutants over the derivative leaves five of
thirty alive, one more than its bar allows, and it does not try survivors of
a design this large for differences that no output uses. Four are proved
equal at their modules' outputs on miters of the module and its mutant
(``make survivor-proofs-dsl16``): 0 (``dim_return[3]`` of the sequencer),
5 (a fit term of the tile's saturation flag, under the rule that a finished
bank is held until its release), 24 (``direction_beat[1]`` set with a
header, which the last local beat clears before any use) and 28 (an
accumulator write that no longer waits for ``operand_valid``, proved behind
the tile's own sequencer, which holds no target of that color and spin
across a stall). Mutant 12 clocks one accumulator register on the falling
edge of ``clk``. In zero-delay simulation that register takes the same sum
half a cycle early, and the only reader that samples it in that half is the
renormalizer when the tile's reset starts in the cycle of its second stage;
the difference then shows only in bit 32 of that tile's result word while
``site_out_valid`` is 0, which the interface leaves undefined. A bench that
checks only transferred beats cannot catch it, and static timing would.
