..
   ===========================================================================
   interface.rst : ports, formats and registers of Nassa-DSL
   ===========================================================================

=======================================
Nassa-DSL Interface Specification
=======================================

1. Top Ports
============

The top, ``nassa_dsl``, has the ports listed below, with N = NUM_TILES, 12
in ``nassa_dsl`` and 16 in ``nassa_dsl16`` (section 10). Tile ``t`` is in
row ``t div (N/2)`` (row 0 north, row 1 south) at column ``t mod (N/2)``.
Every stream is valid/ready: a beat transfers at a rising edge of ``clk`` at
which valid and ready are both 1, and a source holds its beat until then.

=========================  ===  =========  ============  ====================================
Port                       Dir  Width      Clock         Function
=========================  ===  =========  ============  ====================================
``clk``                    in   1                        compute clock
``rst_n``                  in   1          async         compute reset, active low
``fabric_clk``             in   1                        AHB-Lite clock
``fabric_rst_n``           in   1          fabric_clk    AHB-Lite reset, active low
``ahb_sel``                in   1          fabric_clk    HSEL
``ahb_addr``               in   12         fabric_clk    HADDR[11:0]
``ahb_trans``              in   2          fabric_clk    HTRANS
``ahb_write``              in   1          fabric_clk    HWRITE
``ahb_size``               in   3          fabric_clk    HSIZE
``ahb_burst``              in   3          fabric_clk    HBURST
``ahb_prot``               in   4          fabric_clk    HPROT
``ahb_mastlock``           in   1          fabric_clk    HMASTLOCK
``ahb_wdata``              in   32         fabric_clk    HWDATA
``ahb_ready``              in   1          fabric_clk    HREADY
``ahb_readyout``           out  1          fabric_clk    HREADYOUT
``ahb_rdata``              out  32         fabric_clk    HRDATA
``ahb_resp``               out  1          fabric_clk    HRESP
``irq``                    out  1          fabric_clk    interrupt, active high
``cmd_valid``              in   1          clk           command stream
``cmd_data``               in   66         clk           command (section 4)
``cmd_ready``              out  1          clk           command stream
``site_req_valid``         out  2          clk           one request port per row
``site_req_ready``         in   2          clk
``site_req_tile``          out  6          clk           3 bits per row: column
``site_req_site``          out  48         clk           24 bits per row: site index
``site_flush``             out  1          clk           compute logic in reset or flushing
``site_in_valid``          in   N          clk           one input stream per tile
``site_in_data``           in   128N       clk           tile t at [128t+127:128t]
``site_in_ready``          out  N          clk
``site_out_valid``         out  N          clk           one result stream per tile
``site_out_data``          out  64N        clk           tile t at [64t+63:64t]
``site_out_ready``         in   N          clk
``scan_en``                in   1          clk           scan shift enable
``scan_in``                in   2N+2       clk, fabric   chains, see section 6
``scan_out``               out  2N+2       clk, fabric
=========================  ===  =========  ============  ====================================

The tile, ``nassa_tile``, has the stream ports of one tile without the index,
plus ``clk``, ``rst_n`` (synchronous), ``scan_en``, ``scan_in[3:0]``,
``scan_out[3:0]``, ``tile_done`` and ``tile_saturated``.

2. Site Format
==============

A site is 61 beats of 128 bits. A beat holds eight 16-bit fields, field ``f``
at bits ``[16f+15:16f]``. The beats are sent in the order below.

=======  =======================================================
Beats    Content
=======  =======================================================
0        header
1 to 3   site spinor, one color per beat
4 to 12  clover blocks, 72 mantissas
13+6d    neighbor spinor of direction d (3 beats), then its link
         (3 beats), for d = 0 to 7: +x, -x, +y, -y, +z, -z, +t, -t
=======  =======================================================

The header fields are listed below. Exponents are 8-bit two's complement.

===============  ==============================================
Bits             Field
===============  ==============================================
[23:0]           site index
[31:24]          exponent of the site spinor, e_s
[39:32]          exponent of the clover blocks, e_c
[47+8d:40+8d]    exponent of the neighbor spinor of direction d
[127:104]        reserved, ignored
===============  ==============================================

A spinor beat carries color ``c`` (beat ``c`` of the spinor). Field ``2s``
holds the real part and field ``2s + 1`` the imaginary part of spin ``s``.

The 72 clover mantissas are numbered in the order in which the lanes use
them and packed eight to a beat, mantissa ``k`` in field ``k mod 8`` of clover
beat ``k div 8``. Rows are taken in order and, within a row, block 0 before
block 1. For row ``r`` = 0 to 5 of block ``b``, the row contributes the real diagonal ``A_b[r][r]`` and then the real and imaginary
parts of ``A_b[r][c]`` for ``c`` = r+1 to 5.

A link holds the 18 values of ``L[i][j]`` in the order ``i``, ``j``, real
then imaginary, value ``v = 2*(3i + j) + part``, packed eight to a beat. The
third link beat holds values 16 and 17 in fields 0 and 1, and fields 2 to 7
are ignored.

3. Result Format
================

A result is seven beats of 64 bits, each holding four 16-bit fields. The
header beat holds the site index in bits [23:0], the exponent (8-bit two's
complement) in bits [31:24] and the saturation flag in bit 32; bits [63:33]
are 0. Beat ``2c + 1`` holds spins 0 and 1 of color ``c`` and beat ``2c + 2``
spins 2 and 3, each spin as its real then imaginary part.

4. Command Format
=================

A command is one transfer on the command port, with the fields below. The
extent fields hold the extent less one.

==========  ====================================
Bits        Field
==========  ====================================
[7:0]       origin x
[15:8]      origin y
[23:16]     origin z
[31:24]     origin t
[39:32]     extent x - 1
[47:40]     extent y - 1
[55:48]     extent z - 1
[63:56]     extent t - 1
[65:64]     parity: 0 all, 1 even, 2 odd, 3 all
==========  ====================================

Commands wait in order in a queue of four entries. The sequencer takes the
next command for its setup while it walks the current one, so up to six
commands are outstanding, four in the queue, one in setup and one in the
walk. The sequencer can still hold the last site of the command before,
waiting for its hand-out.

``cmd_ready`` is 0 while the queue holds four commands, while the enable
(CONTROL[0]) is 0 or the tile mask (CONTROL[31:16]) names no tile of the
macro, for two cycles when a configuration write is decided, and in reset
(section 5). A CONTROL write whose mask names no tile is answered as any
other, and the engine then stays idle, with commands held at the port, until
a mask names a tile.

5. Site Requests
================

A request names the tile's column within the row and the site index. For
every accepted request the site store sends that site's 61 beats on the
tile's input stream, in the order of the requests to that tile. A tile holds
at most CREDIT_LIMIT outstanding sites. To keep a tile busy at three credits
the store must answer a request within about 180 cycles.

When ``site_flush`` is 1 the store must drop every request of this engine
that it has not finished and every partial site, and it must not offer any
beat of them after ``site_flush`` falls.

``cmd_ready`` and ``site_req_valid`` are 0 from at most 7 cycles of ``clk``
after ``rst_n`` falls, and commands and requests accepted before then are
dropped. The tiles accept beats and send results until ``site_flush`` rises
with their reset, at the (N/2 + 6)th edge of ``clk`` after ``rst_n`` falls
or the one after it (the 12th or 13th at N = 12, the 14th or 15th at
N = 16). ``site_flush`` then stays 1 until the compute logic leaves reset,
22 + N/2 cycles after ``rst_n`` rises (section 8.3), and ``site_in_ready``
and ``site_out_valid`` are 0 while it is 1.

6. Scan
=======

The top has 2N+2 chains. For column ``c`` and tile chain ``k`` (0 to 3), top
chain ``4c + k`` runs from ``scan_in[4c+k]`` through chain ``k`` of the north
tile and then of the south tile of that column to ``scan_out[4c+k]``. Chain
2N holds the top's ``clk`` flops and chain 2N+1 its ``fabric_clk`` flops. Each
chain's input and output are ANDed with ``scan_en`` at both levels.

7. Registers
============

The register file is an AHB-Lite slave on ``fabric_clk``. It decodes
``ahb_addr[11:2]`` as a word offset, so that each of the 1,024 words of the
4 KiB window is distinct, and it answers every transfer on its own without
reading ``ahb_burst``, ``ahb_prot`` or ``ahb_mastlock``. Registers are 32 bits
wide. A read returns the whole word for every ``ahb_size``. A byte or
halfword write changes only the bytes that ``ahb_size`` and ``ahb_addr[1:0]``
name.

7.1 Register Map
----------------

The fields of every word are listed below. A field marked reserved reads 0,
and a write to it is ignored. The reset value is the one that a read returns
after both resets.

=======  ===========  =======  ============================================================  ======  ==========
Offset   Register     Bits     Field                                                         Access  Reset
=======  ===========  =======  ============================================================  ======  ==========
0x000    ID           [31:0]   identification                                                RO      0x4E445333
0x004    CONTROL      [0]      enable                                                        RW      1
0x004    CONTROL      [15:1]   reserved                                                      RO      0
0x004    CONTROL      [31:16]  tile mask, bit 16+t for tile t                                RW      0xFFFF
0x008    LATTICE      [7:0]    LX - 1                                                        RW      0x07
0x008    LATTICE      [15:8]   LY - 1                                                        RW      0x07
0x008    LATTICE      [23:16]  LZ - 1                                                        RW      0x07
0x008    LATTICE      [31:24]  LT - 1                                                        RW      0x07
0x00C    CREDIT       [2:0]    CREDIT_LIMIT, 1 to 4                                          RW      3
0x00C    CREDIT       [31:3]   reserved                                                      RO      0
0x010    STATUS       [0]      busy                                                          RO      0
0x010    STATUS       [1]      queue full: four commands wait in the queue                   RO      0
0x010    STATUS       [2]      write pending, reads 0 (section 7.4)                          RO      0
0x010    STATUS       [31:3]   reserved                                                      RO      0
0x014    ISSUED       [31:0]   site requests accepted by the store since the compute reset   RO      0
0x018    COMPLETED    [31:0]   sites completed since the compute reset                       RO      0
0x01C    SATURATED    [31:0]   completed sites with the saturation flag                      RO      0
0x020    IRQ_ENABLE   [0]      sweep done                                                    RW      0
0x020    IRQ_ENABLE   [1]      saturation (section 9)                                        RW      0
0x020    IRQ_ENABLE   [31:2]   reserved                                                      RO      0
0x024    IRQ_STATUS   [0]      sweep done                                                    W1C     0
0x024    IRQ_STATUS   [1]      saturation (section 9)                                        W1C     0
0x024    IRQ_STATUS   [31:2]   reserved                                                      RO      0
0x028    reserved     [31:0]   every word from 0x028 to 0xFFC                                RO      0
=======  ===========  =======  ============================================================  ======  ==========

Bits 16+N to 31 of CONTROL name no tile (bits 28 to 31 at N = 12). They are
stored and read back as written and have no other effect, but a write that
changes them changes the tile mask in the sense of section 7.3. A CREDIT
value of 0 or above 4 is stored as 4.

7.2 Access Effects
------------------

Each access is answered as listed below. Every response is OKAY unless the
table says otherwise. An ERROR response takes two cycles, with
``ahb_readyout`` at 0 in the first. Outside the slave's own data phase
``ahb_readyout`` is 1 and ``ahb_resp`` is 0, and ``ahb_rdata`` is 0 in every
cycle but the last cycle of a read.

==========================  ==========================================  ===============================================
Words                       Read                                        Write
==========================  ==========================================  ===============================================
ID, reserved words          the fixed value, no wait state              ignored, no wait state
STATUS and the counters     the ``clk`` domain's copy                   ignored, no wait state
CONTROL, LATTICE, CREDIT    the ``clk`` domain's copy                   crosses to the ``clk`` domain, with wait states
                                                                        until it is applied (OKAY) or rejected (ERROR)
IRQ_ENABLE                  the register, no wait state                 bit 0 takes ``ahb_wdata[0]``, no wait state
IRQ_STATUS                  the register, no wait state                 a 1 in ``ahb_wdata[0]`` clears bit 0, no wait
                                                                        state
==========================  ==========================================  ===============================================

A write to IRQ_ENABLE or IRQ_STATUS acts only if it writes byte 0. Reads of
the copied registers have no wait state, except that the first read after a
fabric reset waits until the first copy has arrived. The copy is refreshed
continuously from the ``clk`` domain, and the copy that follows an answered
write holds the written value. A read whose address phase ends with the data
phase of a write to the same word returns the value that the write leaves.

A read of a copied register returns the value that the ``clk`` domain held
at most 7 cycles of ``clk`` plus 8 cycles of ``fabric_clk`` before the read's
data phase ends. A read that ends more than 10 cycles of ``clk`` plus 8
cycles of ``fabric_clk`` after a tile accepts a site's last result beat finds
the site in COMPLETED (and in SATURATED, if saturated), with one cycle of
``clk`` more for each column between the tile and the control region (at
most 15 at N = 12 and 17 at N = 16). Each bound counts two crossings to
``fabric_clk`` with their takes (at most 4 cycles of ``fabric_clk`` each),
one return to ``clk`` with the next capture (at most 4 cycles of ``clk``) and
up to 3 cycles of ``clk`` in which a counter carry holds that capture. A
counter counts a site 3 cycles of ``clk`` after its last result beat, plus
one for each column. The bounds hold with no reset in between.

7.3 Configuration Writes
------------------------

CONTROL, LATTICE and CREDIT are held in the ``clk`` domain. A write to one of
them crosses to the ``clk`` domain and the slave holds ``ahb_readyout`` at 0
until the answer returns. The write is applied when the engine is idle and
no command is accepted in the same ``clk`` cycle, and is then answered OKAY.
Otherwise it is rejected, leaves the register unchanged and is answered
ERROR. A write to CONTROL that leaves the tile mask unchanged is applied
even when the engine is busy. Clearing the enable pauses the queue and the
walk (the engine stays busy and sites already handed out complete), and
setting it again resumes them. A mask that names no tile of the macro holds
commands at the port (section 4). A write issued while the compute logic is
in reset, or still waiting when that reset arrives, is answered ERROR.

7.4 Write Pending
-----------------

STATUS[2] is 1 in the slave from the launch of a configuration write until
its answer. Over that whole time the slave holds ``ahb_readyout`` at 0, and
it takes no other transfer, so a read of STATUS completes only after the bit
has fallen. STATUS[2] therefore reads 0 to every access. The bit stays in
the frozen RTL.

7.5 Interrupt
-------------

The sweep-done event is raised in the ``clk`` cycle in which the engine
turns from busy to idle. A turn to idle caused by the compute reset raises
no event: the reset clears the event's register and its pending copy.
IRQ_STATUS bit 0 is set by that event and cleared by writing 1. If the event and a clearing write meet in one cycle, the bit
stays set. ``irq`` is the AND of IRQ_STATUS and IRQ_ENABLE.

IRQ_STATUS bit 0 is set at least 5 and at most 14 cycles of ``clk`` (16 at
N = 16) plus 3 and 9 cycles of ``fabric_clk`` after the ``clk`` edge at which
the last result beat of the busy period is accepted, or at least 2 and at
most 5 cycles of ``clk`` plus 3 and 9 cycles of ``fabric_clk`` after the edge
at which the walk of a command without sites ends. Of the cycles of ``clk``,
4 take the tile's done to the turn to idle, with one more for each column
between the tile and the control region and one for a carry of COMPLETED.
The rest is the status copy's handshake (section 7.2) and the register of
IRQ_STATUS.

An event not yet raised when ``fabric_rst_n`` falls is dropped, and so is a
turn to idle before it rises. A turn more than 4 cycles of ``fabric_clk``
plus 3 cycles of ``clk`` after it rises raises the event as usual, and one in
between may or may not.

7.6 Counters
------------

The counters wrap at ``2**32``. They count in the ``clk`` domain and are
cleared by the compute reset alone.

8. Resets
=========

The reset structure and the minimum lengths of ``rst_n`` and ``fabric_rst_n``
are given in the Nassa-DSL Design Specification, section 6. This section
gives what the AHB-Lite slave answers around a reset. Its figures hold at the
nominal clock periods and NUM_TILES = 12.

8.1 Start
---------

From any register state, both resets at their minimum lengths, together or
one after the other in either order, bring every register of section 7 to
its reset value. The first access after the later reset follows the rules
of 8.2 and 8.3.

8.2 Fabric reset
----------------

From the second cycle of the fabric reset to its end, ``ahb_readyout`` is 1
and ``ahb_resp`` is OKAY. A transfer in its address or data phase when the
reset is first sampled is abandoned and gets no answer. A configuration
write abandoned this way is applied whole or not at all, depending on
whether its request reached the ``clk`` domain before the reset. It is never
applied after
``fabric_rst_n`` rises, nor when the engine would have rejected it, so the
register afterwards holds either its previous or the written value. The
fabric reset changes no configuration register and does not stop the
engine.

The slave takes an address phase in the first cycle after the reset, while
the crossings settle for three cycles. A configuration write in that cycle
waits up to three wait states longer than usual. A read of a register held
as a copy (CONTROL, LATTICE, CREDIT, STATUS and the counters) waits for the
first copy after the reset, for at most 8 wait states, and STATUS then shows
no write pending.

8.3 Compute reset
-----------------

The fabric domain sees the compute reset from at most 5 cycles of ``clk``
plus 2 cycles of ``fabric_clk`` after ``rst_n`` falls. After ``rst_n``
rises, the compute logic stays in reset for 22 + NUM_TILES/2 cycles of
``clk`` (synchronizer, flush and the tiles' reset path), and the fabric
domain sees its release one to two cycles of ``fabric_clk`` later. At 12
tiles, a configuration write whose address phase ends within 27 cycles of
``clk`` plus one cycle of ``fabric_clk`` after ``rst_n`` rises is answered
ERROR, and one whose address phase ends more than 28 cycles of ``clk`` plus
two cycles of ``fabric_clk`` after it is handled as usual.

While the fabric domain sees the compute reset, registers held as a copy
read their reset values and every configuration write is answered ERROR. A
write still waiting for its answer when the fabric domain first sees the
reset is answered ERROR at once, the two-cycle response beginning in the
next cycle. A write answered OKAY has been applied, but the compute reset
clears every configuration register, so after it they read their reset
values whatever answer the cut write got. A cut write is never applied after
``rst_n`` rises.

8.4 Outcome of a cut write
--------------------------

A write is cut when a reset starts between its address phase and its
answer. The outcomes of a cut configuration write to an idle engine are
listed below. With the engine busy, a cut write other than a CONTROL write
that keeps the tile mask is never applied, and any answer it gets is ERROR.
Such a CONTROL write has the outcomes below.

==================================  ====================  ==========================
Reset that cuts the write           Answer                Register afterwards
==================================  ====================  ==========================
``fabric_rst_n``                    none                  previous or written value
``rst_n``, seen before the answer   ERROR                 reset value
``rst_n``, seen after the answer    OKAY                  reset value
both                                none                  reset value
==================================  ====================  ==========================

A configuration write that no reset meets is answered OKAY after at most 10
wait states, or ERROR with the first cycle of the response after at most 10
wait states. A read is answered within 8 wait states.

9. Saturation Interrupt
=======================

Bit 1 of IRQ_ENABLE and IRQ_STATUS reports sites that were completed with
the saturation flag. The figures of this section hold at the nominal clock
periods and NUM_TILES = 12.

9.1 Registers
-------------

A write of IRQ_ENABLE that writes byte 0 sets bit 1 to ``ahb_wdata[1]``, and
a write of IRQ_STATUS that writes byte 0 with ``ahb_wdata[1]`` at 1 clears
bit 1, each with no wait state, as for bit 0. ``irq`` is 1 while any
IRQ_STATUS bit is 1 together with its IRQ_ENABLE bit.

9.2 Saturation Event
--------------------

The saturation event is raised in the ``fabric_clk`` cycle in which a copy
of the ``clk`` domain's registers arrives (section 7.2) that was captured
after SATURATED counted at least one site since the capture before it, or
since the compute clear. IRQ_STATUS bit 1 is set by it. Sites counted
between two captures raise one event, the wrap of the count included. When
the bit is set, SATURATED as read already counts every site that raised
it.

From the ``clk`` edge at which a tile accepts the last result beat of a
saturated site to the ``fabric_clk`` edge after which IRQ_STATUS bit 1 (and
``irq``, if enabled) is 1, at least 4 cycles of ``clk`` plus 2 cycles of
``fabric_clk`` pass, and at most 15 cycles of ``clk`` plus 9 cycles of
``fabric_clk``. The tile's column accounts for up to 5 cycles of ``clk`` of
the spread, the copy's handshake for the rest. The bounds hold with no
reset between the beat and the event; configuration writes do not delay
the copy.

9.3 Meeting Rules and Resets
----------------------------

Neither reset, nor the release of either, sets either IRQ_STATUS bit.

=============================================  ==========================================================
Case                                           Outcome
=============================================  ==========================================================
event and a clearing write in one cycle        the bit stays set, for bit 0 and bit 1 alike
event and the fabric reset in one cycle        the bit is 0: the reset wins
compute reset alone                            IRQ_ENABLE and IRQ_STATUS, both bits, keep their values.
                                               SATURATED is cleared, and the clearing raises no event.
                                               An event whose copy has arrived by the first cycle in
                                               which the fabric domain sees the reset is raised;
                                               from the second such cycle until the first copy after
                                               the reset no event is raised, and events not yet
                                               raised are dropped
fabric reset alone                             IRQ_ENABLE and IRQ_STATUS, both bits, go to 0. An event
                                               not yet raised when ``fabric_rst_n`` falls is dropped,
                                               and so are sites counted before it rises. Sites counted
                                               more than 4 cycles of ``fabric_clk`` plus 3 cycles of
                                               ``clk`` after it rises raise the event as usual; those
                                               in between may or may not
both resets, in any overlap                    as the fabric reset alone, whose window ends with the
                                               later of the two
=============================================  ==========================================================

9.4 Telling the Macros Apart
----------------------------

Release 1.4's macro without ECO 1 has no saturation interrupt: its ID reads
0x4E445331 and its IRQ_ENABLE bit 1 reads 0 whatever is written. Every
macro with the interrupt reads 0x4E445333 (section 10.3).

10. Derivative nassa_dsl16
==========================

This section holds for the derivative ``nassa_dsl16`` only (Nassa-DSL Design
Specification, section 15). It has sixteen tiles and the saturation
interrupt, so sections 1 to 9 hold for it with N = 16 and with the changes
below. Its figures hold at the nominal clock periods.

10.1 Ports
----------

The ports are those of section 1 at N = 16. Tile ``t`` is in row ``t div 8``
at column ``t mod 8``, and ``site_req_tile`` names columns 0 to 7 in each
row's three bits.

=========================  ===  =========  ============  ====================================
Port                       Dir  Width      Clock         Function
=========================  ===  =========  ============  ====================================
``site_in_valid``          in   16         clk           one input stream per tile
``site_in_data``           in   2,048      clk           tile t at [128t+127:128t]
``site_in_ready``          out  16         clk
``site_out_valid``         out  16         clk           one result stream per tile
``site_out_data``          out  1,024      clk           tile t at [64t+63:64t]
``site_out_ready``         in   16         clk
``scan_in``                in   34         clk, fabric   chains 0 to 31 the tiles', 32 ``clk``,
                                                         33 ``fabric_clk``
``scan_out``               out  34         clk, fabric
=========================  ===  =========  ============  ====================================

Every other port has the width and function of section 1.

10.2 Registers
--------------

The register map is that of section 9.1, with the rows below changed or
added. Every bit of CONTROL's tile mask names a tile.

=======  ===========  =======  ==========================================  ======  ==========
Offset   Register     Bits     Field                                       Access  Reset
=======  ===========  =======  ==========================================  ======  ==========
0x000    ID           [31:0]   identification                              RO      0x4E445336
0x028    TILES        [31:0]   number of tiles                             RO      16
0x02C    reserved     [31:0]   every word from 0x02C to 0xFFC              RO      0
=======  ===========  =======  ==========================================  ======  ==========

A write to TILES is answered OKAY without a wait state and changes nothing,
as for ID.

10.3 Telling the Macros Apart
-----------------------------

Software reads ID first, then the tile count, as below. Word 0x028 is
reserved in ``nassa_dsl``, and reads 0 there.

==============  ===================  =================  =====================  ===================
ID              Macro                Tiles              TILES (0x028) reads    Saturation bit
==============  ===================  =================  =====================  ===================
0x4E445331      ``nassa_dsl``,       12                 0                      no (IRQ bit 1
                release 1.4                                                    reads 0)
0x4E445333      ``nassa_dsl``,       12                 0                      yes
                release 1.4 with
                ECO 1, and from
                release 1.6
0x4E445336      ``nassa_dsl16``      16                 16                     yes
==============  ===================  =================  =====================  ===================

A driver takes the tile count from TILES when it reads a value other than 0,
and as 12 when it reads 0.

10.4 Timing
-----------

The saturation event of section 9.2 follows a saturated site's last result
beat by at least 4 cycles of ``clk`` plus 2 cycles of ``fabric_clk``, and at
most 17 cycles of ``clk`` plus 9 cycles of ``fabric_clk``. The tile's column
now accounts for up to 7 cycles of ``clk`` of the spread, one for each column
between it and the control region.

The tiles leave reset 10 cycles of ``clk`` after the flush stretch ends
(8 at N = 12). ``site_flush`` marks those cycles as before and stays 1 for at
least 16 cycles of ``clk`` after the compute reset is released. The minimum
lengths of ``rst_n`` and ``fabric_rst_n`` are those of the Nassa-DSL Design
Specification, section 6.

The workload of the top testbench measures at least 166.6 sites per
microsecond, with a site every 108 cycles of ``clk`` at each tile.
