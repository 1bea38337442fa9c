..
   ===========================================================================
   d06_top_trunk.rst : top with the designed clk trunk, whole sign-off
   ===========================================================================

=======================================
d06: Top with the Designed clk Trunk
=======================================

The top's clk tree was rebuilt as the trunk of specification section 9
(``flow/top_clock_trunk.tcl``), on the placement of run d05 and the tile of
run t05, and the sign-off command was run whole on the result (commit
9af1e68, tile views of run t05).

1. Trunk
========

clk runs from its west port to the spine and along it to the centre
through four BUFx16f cells about 120 um apart. From the centre every column
tap is five BUFx12f repeaters, each driving half a column pitch (52.7 um),
so that all six paths have the same cells and wire. The nearer columns run
out and back along the spine. The last repeater of a tap drives the north
and south tile pins directly, and a chain of BUFx2 cells, a driver and a
root buffer among the column's spine registers. The control region gets a
tap of the same kind, one step further west. The tree builder builds only
the subtrees below the roots (``-clk_nets``), and the trunk nets are routed
at double width and spacing on M4 to M7.

The chains are trimmed after the tree is built. Each is rebuilt, on
global-route parasitics, with the number of cells that brings its
registers nearest the tile registers' arrival at both corners (4 ps before
at SS, 16 ps after at FF, both inside the tile's own spread). The lengths
came out as 6, 7, 6, 3, 2 and 5 cells for columns 0 to 5 and 2 for the
control region. The aims were chosen from about 20 trials on this
placement.

The first sign-off run on this layout stopped in every check that reads the
netlist, because each trunk buffer carried the name of its output net,
which a Verilog netlist cannot hold. The buffers were renamed ``clkbuf_*``
and the layout rebuilt with the same chains and slacks.

2. Before and After
===================

The table compares the tree builder's tree (run d05) with the trunk. Flat
figures come from ``make flat-timing`` and ``make clock-skew``; the offset
is the largest difference between the mean clk arrival of a tile's
registers and that of its column's spine registers.

==========================================  ==============  ==============
Figure                                      d05 (builder)   d06 (trunk)
==========================================  ==============  ==============
worst column offset, SS / FF                17.7 / 10.4 ps  14.0 / 3.6 ps
control region against tiles, SS / FF       -10.2 / -0.7    -7.7 / -0.4 ps
setup at SS, flow report / flat             +22.4 / +9.9    +17.7 / +8.6 ps
hold at FF, flow report / flat              +4.7 / +4.7     +7.5 / +8.1 ps
hold buffers (tree and global route)        1,925           2,391
global-route overflow, DRC after routing    0, 0            0, 0
==========================================  ==============  ==============

Most of the 466 added hold buffers sit on the stream input paths into the
tiles. With the trunk every tile is clocked at the same time, where the
tree builder happened to clock columns 2 and 3 early, and port paths get no
common-path credit. Extraction prices the long spine clock wires 10 to
25 ps lower than global route did, so the spine registers of column 4 come
out 14 ps early at SS, which no trim after routing corrects yet.

3. Sign-off
===========

Every check passed except the two open rows of ``signoff/pending`` and
``record``, whose pending row was no longer needed and has been removed.

.. code-block:: text

   PASS  slack        36 of 36 items passed, 57 s
   PASS  gatesim      20 of 20 items passed, 139 s
   PASS  clocks       16 of 16 items passed, 298 s
   PASS  ir           2 of 2 items passed, 379 s
   PASS  lvs          7 of 7 items passed, 486 s
   OPEN  mutants      1 of 2 items passed, 1371 s
   PASS  drc          3 of 3 items passed, 1914 s
           note: the deck ran on 322 of the die's 1608 windows; --seed draws others
           note: 322738 markers lie in 15 rules that stock blocks break too, and are not judged
   PASS  levels       1 of 1 items passed, 0 s
   OPEN  goals        1 of 2 items passed, 0 s
   FAIL  record       0 of 1 items passed, 0 s
           fail pending/*: nothing fails under the pending row nassa_dsl:record: remove the row
   SIGNOFF FAIL nassa_dsl (not signed off): 27 passed; failed: record; open: mutants, goals; not applicable: frozen, antenna, rebuilt, faults

The figures of the run are given below and stand in ``runs/signoff.csv``.

==============================  =====================================
Figure                          Value
==============================  =====================================
setup slack, func SS            +16.6 ps (``site_out_ready[1]`` into a tile)
hold slack, func FF             +8.2 ps (``ahb_addr[11]``)
setup slack, shift SS           +152.6 ps
min period at the tile pins     +16.1 ps at SS
clock latency, SS               489 ps
clock skew                      19.3 ps
port skew, clk at SS            3.3 ps
clock pin slew                  26.8 ps
power, tiles included           178.1 mW
static IR drop                  1.38 % (9.6 mV, limit 2.5 %)
mutants                         25 of 30 (83.3 %), control 18 of 20
coverage                        lines 99.9 %, branches 99.2 %
==============================  =====================================

The DRC deck ran on 322 of 1,608 windows, as its sampling draws them. The
mutant survivors are the five of ``signoff/pending``.
