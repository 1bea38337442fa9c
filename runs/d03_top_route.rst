..
   ===========================================================================
   d03_top_route.rst : routed top and its first sign-off run
   ===========================================================================

=====================================
d03: Routed Top and First Sign-off
=====================================

The top was taken through scan stitching, the clock tree, routing, fill
and the GDS merge with the routed tile's views and GDS (commit a148fb2), and
the sign-off command was started whole on it. The detailed router left no
violation. The run ended only partly: the top's DRC deck had checked 95 of
322 windows after 45 minutes and the mutants had not finished. The figures
given here come from a partial run on the previous final layout, which
differed only in the clock net's routing rule.

1. Decisions
============

The first chain order of the top's own flops (nearest neighbour) cost
82.4 ps after placement, through a long jump of eight buffers from the last
column to the credits. Ordering the chain in 10 um columns from west to east
gave a slack of 0.

The clock tree was built by the tree builder, not by the delay-matched trunk
of the specification. A skew bound was needed, as the table below shows.

======================================  =============  ==============
Figure                                  no bound       40 ps bound
======================================  =============  ==============
clk latency at the sinks                304 to 659 ps  324 to 547 ps
hold buffers at the tree                1,925          480
tile pin to spine register skew, SS     227.6 ps       91.6 ps
======================================  =============  ==============

Including the tile's own tree (about 210 ps at SS and 105 ps at FF), the
tile registers arrive 20 to 35 ps after the spine registers at SS and 0 to
11 ps after at FF. The worst hold from a spine reset register to a tile's
``rst_n`` at FF is +48.5 ps, so the case of design review R5 holds.

The first detailed route had 219 markers: 40 were M8 and M9 supply spacing
(straps of 1 um and wider need 1.0 um of spacing) and 179 were M5 spacing
between the stream pins at the die edge and the grid's via stacks. The
straps were respaced, and the stacks beside the edge pins were trimmed above
M2, after which the router left no marker. Two signal gcell edges stayed
over capacity at global route near (28.5, 145) um in the control region,
which detailed routing cleared. A clean global route before detailed
routing, which the flow asks for, is not met here.

2. Sign-off
===========

The checks of the partial run are listed below.

==================================================  ===================================
Checks                                              Result
==================================================  ===================================
lock, size, design, bench, coverage, sdc,           pass
exceptions, structure, equiv, rtl, crossings,
gatesim, placement, macros, grid, routing, power,
ir, lvs, parasitics, slack, electrical, corners,
clocks
constrained                                         fail: ``scan_out[0..23]`` in mode shift
drc, mutants, levels, goals, record                 not finished
==================================================  ===================================

Setup slack at SS was +12.6 ps and hold at FF +7.3 ps, the top's static drop
0.59% (4.1 mV) with the bump map as sources, clock skew 28.6 ps and the top's
own power 4.84 mW. The drop leaves out the tiles' current. The constrained
failure came from the tile's views, which were written with ``scan_en``
held at 0 and had no arc to ``scan_out``; they were rewritten with the arc,
and the top has not been signed off on them. The slacks are those of the
top timed against the tile's Liberty, not flat across the hierarchy.
