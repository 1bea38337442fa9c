..
   ===========================================================================
   t03_tile_groute.rst : trial clock tree and global route of the tile
   ===========================================================================

=================================
t03: Trial Global Route of Tile
=================================

The placed tile of run t02 was taken through the stock clock tree and
global route steps, without the project's clock-tree hook, to see how far
routing is from clean. The tree took 6 s and global route 37 s.

.. code-block:: text

   [INFO GRT-9038] Overflow of the first routes: 6370 tracks on 4828 gcell edges
   ...
   Total          1221880        546370           44.72%             4 /  2 / 79
   [INFO GRT-9011] Tightest area (65.0, 71.8) (67.3, 74.1) um: 108% of what
   detailed routing can fill; 1.9% of the die is above 100%.
   [INFO RSZ-9930] The repair is taken back (WNS -34.456, TNS -514.2, area -0.3%)

Seventy-nine gcell edges stayed overfull, most on M4 and M2, around the
accumulators in the middle of the tile. Setup after global routing was
-34.5 ps before repair, and the stock repair was taken back because timed
in full it ended worse. Detailed routing was not started. The congestion
and the repair are taken up in the tile's routing flow.
