..
   ===========================================================================
   interface.rst : ports, formats and registers of Nassa-DSL
   ===========================================================================

=======================================
Nassa-DSL Interface Specification
=======================================

1. Top Ports
============

The top, ``nassa_dsl``, has the ports listed below, with N = NUM_TILES (16,
or an even number from 12 to 16). Tile ``t`` is in row ``t div (N/2)`` (row 0
north, row 1 south) at column ``t mod (N/2)``. Every stream is valid/ready: a
beat transfers at a rising edge of ``clk`` at which valid and ready are both 1,
and a source holds its beat until then.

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

``cmd_ready`` is 0 while the queue holds four commands, while the engine is
disabled, for two cycles when a configuration write is decided, and in
reset or flush.

5. Site Requests
================

A request names the tile's column within the row and the site index. For
every accepted request the site store sends that site's 61 beats on the
tile's input stream, in the order of the requests to that tile. A tile holds
at most CREDIT_LIMIT outstanding sites. To keep a tile busy at three credits
the store must answer a request within about 180 cycles.

When ``site_flush`` is 1 the store must drop every request of this engine
that it has not finished and every partial site, and it must not offer any
beat of them after ``site_flush`` falls. ``site_flush`` stays 1 for at least
16 cycles after the compute reset is released.

6. Scan
=======

The top has 2N+2 chains. For column ``c`` and tile chain ``k`` (0 to 3), top
chain ``4c + k`` runs from ``scan_in[4c+k]`` through chain ``k`` of the north
tile and then of the south tile of that column to ``scan_out[4c+k]``. Chain
2N holds the top's ``clk`` flops and chain 2N+1 its ``fabric_clk`` flops. Each
chain's input and output are ANDed with ``scan_en`` at both levels.

7. Registers
============

The register file is reached over AHB-Lite on ``fabric_clk``. Registers are
32 bits wide and word aligned. Accesses of other sizes read the whole word
and write only the bytes named by ``ahb_size`` and the address; an address
not listed below reads 0 and ignores writes, with an OKAY response. The
registers are listed below.

=======  ===============  ======  ==========  ===============================================
Offset   Name             Access  Reset       Fields
=======  ===============  ======  ==========  ===============================================
0x000    ID               RO      0x4E445331  identification
0x004    CONTROL          RW      0xFFFF0001  [0] enable, [31:16] tile mask (bit t for tile t)
0x008    LATTICE          RW      0x07070707  [7:0] LX-1, [15:8] LY-1, [23:16] LZ-1, [31:24] LT-1
0x00C    CREDIT           RW      0x00000003  [2:0] CREDIT_LIMIT, 1 to 4
0x010    STATUS           RO      0x00000000  [0] busy, [1] queue full, [2] write pending
0x014    ISSUED           RO      0           sites handed out since reset
0x018    COMPLETED        RO      0           sites completed since reset
0x01C    SATURATED        RO      0           completed sites with the saturation flag
0x020    IRQ_ENABLE       RW      0           [0] sweep done
0x024    IRQ_STATUS       W1C     0           [0] sweep done
=======  ===============  ======  ==========  ===============================================

CONTROL, LATTICE and CREDIT are held in the ``clk`` domain. A write to one of
them crosses to the ``clk`` domain and the slave holds ``ahb_readyout`` at 0
until the answer returns. The write is applied when the engine is idle and
no command is accepted in the same ``clk`` cycle, and is then answered OKAY.
Otherwise it is rejected, leaves the register unchanged and is answered
ERROR. A write to CONTROL that leaves the tile mask unchanged is applied
even when the engine is busy. Clearing the enable pauses the queue and the
walk (the engine stays busy and sites already handed out complete), and
setting it again resumes them. A CREDIT value of 0 or above 4 is stored as 4. Reads of every
register return a copy that the ``clk`` domain refreshes continuously; the
copy that follows an answered write holds the written value.

The sweep-done event is raised in the ``clk`` cycle in which the engine
turns from busy to idle. IRQ_STATUS bit 0 is set by that event and cleared
by writing 1. If the event and a clearing write meet in one cycle, the bit
stays set. ``irq`` is the AND of IRQ_STATUS and IRQ_ENABLE.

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
listed below. With the engine busy, a cut write is never applied and any
answer it gets is ERROR.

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
