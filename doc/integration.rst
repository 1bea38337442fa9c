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
copies of the hardened tile ``nassa_tile`` inside. The hand-off views are
the GDS, the LEF abstract, Liberty timing models at SS and FF, the netlist,
the SPEF and the SDC of both levels (``make views-top`` and
``make views-tile``). The macro's Liberty models are written without input
drivers and with ``scan_en`` free, so they keep the scan arcs. The chip
carries eight engines, each an instance of the same macro.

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
arrival at the registers that time the ports (run d06). The chip's tree
should be balanced to these figures at the macro's clock pins.

=================  ===========  ===========
Clock              SS           FF
=================  ===========  ===========
``clk``            489 ps       317 ps
``fabric_clk``     123 ps       75 ps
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
