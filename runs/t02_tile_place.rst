..
   ===========================================================================
   t02_tile_place.rst : tile placement after the done pulse fix
   ===========================================================================

=============================
t02: Tile Placement, Met
=============================

The tile RTL of commit 07a58cd (registered ``tile_done``) was placed with
``make place-tile`` at commit 8b264b9. The slow-corner setup slack after
placement and design repair is positive. The worst endpoints are in the
lanes' carry-save trees.

.. code-block:: text

   wns max 0.0
   tns max 0.0
   g_lane[0].u_lane.real_sum[8]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  824.27  810.09   14.18 (MET)
   g_lane[0].u_lane.imag_sum[21]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)  810.39  795.55   14.84 (MET)
   u_sequencer.decoded[39]$_DFF_P_/D (SDFHx2_ASAP7_75t_R)  814.38  797.40   16.98 (MET)

The figures of the run are given below.

==========================  ==================================
Figure                      Value
==========================  ==================================
synthesized cells           30,576 (7,270 flops, 52 ICGs)
placed cells (no taps)      34,359
taps                        1,319
SLVT share (placed)         8.6 %
core                        95.04 x 102.6 um (376 rows)
placed utilization          60.3 %
scan chains                 4 of 1,817 or 1,818 flops
==========================  ==================================

The placed cell count sets the tile count (section 7 of the specification).
Hold, the clock tree and routing were not run here.
