..
   ===========================================================================
   d01_top_place.rst : first placement of the top
   ===========================================================================

==========================
d01: First Top Placement
==========================

The top was floorplanned and placed at 16 tiles with the abstract of the
placed tile (run t02's outline, 98.496 x 103.68 um). The die came out at
858.8 x 230.0 um, with 5.184 um channels, a 12.42 um spine and a 31.1 um
control region. North tiles stand in R0 and south tiles in MX.

.. code-block:: text

   start unit -> end unit                        failing   worst_ps
   u_reset -> gen_col                                  3     -123.3
   gen_col -> u_credits                                3      -57.5
   port -> gen_col                                    16       -9.9

The reset left the control region from one register and reached every
column's spine pipeline in one cycle, up to 800 um away, and the done
pulses came back the same way. The spine registers were chained column to
column (commit 414b5c0): the reset now moves one column a cycle, each column
pads its tile reset to the same total delay, and done and saturation come
back one column a cycle. The top testbench passes unchanged with it.
