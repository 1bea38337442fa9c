..
   ===========================================================================
   d02_top_place.rst : top placement at twelve tiles
   ===========================================================================

==================================
d02: Top Placement at Twelve Tiles
==================================

The top was placed again at NUM_TILES = 12 (commit 97365ce), with the spine
registers chained from column to column (commit 414b5c0) and the abstract
of the placed tile. Setup is met at the slow corner with ideal clocks.

.. code-block:: text

   wns max 0.0
   tns max 0.0
   u_credits.u_saturated.low[15]$_DFF_P_/D (DFFHQNx1_ASAP7_75t_R)  832.05  802.56   29.50 (MET)
   u_credits.u_saturated.carry$_DFF_P_/D (DFFHQNx1_ASAP7_75t_L)  845.35  798.01   47.33 (MET)

The figures before and after the two changes are compared below.

==========================  ==================  ==================
Figure                      d01 (16 tiles)      d02 (12 tiles)
==========================  ==================  ==================
die                         858.8 x 230.0 um    661.8 x 231.1 um
worst setup slack           -123.3 ps           +29.5 ps
total negative slack        -546.7 ps           0
top's own placed cells      not counted         10,009
==========================  ==================  ==================

The top's own cells include 2,773 port buffers. The 12,520 tap cells of the
top are not counted. The top's own scan chains, its clock tree and its power
grid above M6 were not built in this run.
