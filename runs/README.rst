..
   ===========================================================================
   README.rst : table of implementation runs
   ===========================================================================

=====================
Nassa-DSL Run Table
=====================

1. Runs
=======

Every run that decided something is listed below, with the record that
gives its cause and fix. Slacks are setup at the slow corner (SS, 0.63 V,
100 C, 5% derates, 27 ps uncertainty) with ideal clocks unless the stage
is after the clock tree. Hold is at the fast corner. Overflow is the global
router's count of overfull gcell edges. A dash means the stage does not
give the figure.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area
     - Record
   * - t01
     - tile
     - before 07a58cd
     - placement
     - -222.9
     - -6,631
     - -
     - -
     - -
     - 59.7 % of 9,751 um2
     - `t01_tile_place.rst`_
   * - t02
     - tile
     - 8b264b9
     - placement
     - +14.2
     - 0
     - -
     - -
     - -
     - 60.3 % of 9,648 um2
     - `t02_tile_place.rst`_
   * - t03
     - tile
     - 8b264b9
     - global route (trial)
     - -34.5
     - -514
     - -
     - 79
     - -
     - 60.3 % of 9,648 um2
     - `t03_tile_groute.rst`_
   * - d01
     - top
     - 85fe93a
     - placement
     - -123.3
     - -547
     - -
     - -
     - -
     - 858.8 x 230.0 um die
     - `d01_top_place.rst`_

   * - d02
     - top
     - 97365ce
     - placement
     - +29.5
     - 0
     - -
     - -
     - -
     - 661.8 x 231.1 um die
     - `d02_top_place.rst`_

   * - t04
     - tile
     - ed4c111
     - SIGNOFF PASS
     - +26.8
     - 0
     - +9.3
     - 0
     - 0
     - 60.9 % of 9,981 um2
     - `t04_tile_route.rst`_

   * - d03
     - top
     - a148fb2
     - sign-off (partial)
     - +12.6
     - 0
     - +7.3
     - 2
     - 0
     - 661.8 x 231.1 um die
     - `d03_top_route.rst`_

   * - d04
     - top
     - badddf1
     - sign-off (18 checks)
     - +22.4
     - 0
     - +4.1
     - 0
     - 0
     - 661.8 x 231.1 um die
     - `d04_top_views.rst`_

   * - t05
     - tile
     - e6d0863
     - SIGNOFF PASS
     - +26.8
     - 0
     - +9.3
     - 0
     - 0
     - 60.9 % of 9,981 um2
     - `t05_d05_rebuild.rst`_

   * - d05
     - top
     - e6d0863
     - sign-off (stopped in DRC)
     - +22.4
     - 0
     - +4.7
     - 0
     - 0
     - 661.8 x 231.1 um die
     - `t05_d05_rebuild.rst`_

   * - d06
     - top
     - 9af1e68
     - sign-off (whole)
     - +16.6
     - 0
     - +8.2
     - 0
     - 0
     - 661.8 x 231.1 um die
     - `d06_top_trunk.rst`_

   * - t06
     - tile
     - 859ac22
     - SIGNOFF PASS (make signoff)
     - +26.8
     - 0
     - +9.3
     - 0
     - 0
     - 60.9 % of 9,981 um2
     - `t06_d07_make_signoff.rst`_

   * - d07
     - top
     - 859ac22
     - SIGNOFF OPEN (make signoff)
     - +16.6
     - 0
     - +8.2
     - 0
     - 0
     - 661.8 x 231.1 um die
     - `t06_d07_make_signoff.rst`_

   * - t07
     - tile
     - 1f25e72
     - sign-off (whole, SIGNOFF FAIL on a stale pending row)
     - +20.2
     - 0
     - +8.7
     - 2 tracks
     - 0
     - 61.6 % of 9,824 um2
     - `t07_d08_outline.rst`_

   * - d08 trial
     - top
     - before 333ce15
     - global route (stopped)
     - -
     - -
     - -
     - 128,555 tracks
     - -
     - 644.5 x 218.2 um die
     - `t07_d08_outline.rst`_

   * - d08
     - top
     - 1f25e72
     - sign-off (whole, SIGNOFF FAIL on a stale pending row)
     - +13.8
     - 0
     - +8.7
     - 1 track
     - 0
     - 644.5 x 218.7 um die
     - `t07_d08_outline.rst`_

   * - t08
     - tile
     - d4f7051
     - SIGNOFF PASS (make signoff, release 1.0)
     - +20.2
     - 0
     - +8.7
     - 2 tracks
     - 0
     - 61.6 % of 9,824 um2
     - `r1_0_release.rst`_

   * - d09
     - top
     - d4f7051
     - SIGNOFF OPEN (make signoff), release run FAIL on mutants
     - +13.8
     - 0
     - +8.7
     - 1 track
     - 0
     - 644.5 x 218.7 um die
     - `r1_0_release.rst`_

   * - d10
     - top
     - ca12f07
     - sign-off (layout, timing, lvs), top row margin
     - +24.2
     - 0
     - +4.6
     - 1 track
     - 0
     - 644.5 x 219.2 um die
     - `d10_margin_patience.rst`_

   * - m1
     - top
     - 0c4b386
     - mutants check alone, patience 3: 25 of 30, none decided
     - -
     - -
     - -
     - -
     - -
     - -
     - `d10_margin_patience.rst`_

   * - t09
     - tile
     - c7e4972
     - SIGNOFF PASS (make signoff and release run, release 1.1)
     - +20.2
     - 0
     - +8.7
     - 2 tracks
     - 0
     - 61.6 % of 9,824 um2
     - `r1_1_release.rst`_

   * - d11
     - top
     - c7e4972
     - SIGNOFF OPEN (make signoff), release run FAIL on mutants
     - +24.2
     - 0
     - +4.6
     - 1 track
     - 0
     - 644.5 x 219.2 um die
     - `r1_1_release.rst`_

   * - e1
     - top
     - 0a5d12d
     - ECO stage on release 1.1's layout, sign-off timing
     - +5.6
     - 0
     - +10.7
     - 1 track
     - not run
     - 644.5 x 219.2 um die
     - `d12_gates_eco.rst`_

   * - d12
     - top
     - 9ad6bae
     - sign-off but mutants, clock gates and ECO stage
     - +6.1
     - 0
     - +11.2
     - 4 tracks
     - 0 (286 windows)
     - 644.5 x 219.2 um die
     - `d12_gates_eco.rst`_

   * - m2
     - top
     - 9ad6bae
     - front end with mutants: 26 of 30, 17 of 20 control, PASS
     - -
     - -
     - -
     - -
     - -
     - -
     - `d12_gates_eco.rst`_

   * - t10
     - tile
     - 13be4cc
     - SIGNOFF PASS (make signoff, record and release runs, release 1.2)
     - +20.2
     - 0
     - +8.7
     - 2 tracks
     - 0
     - 61.6 % of 9,824 um2
     - `r1_2_release.rst`_

   * - d13
     - top
     - 13be4cc
     - SIGNOFF PASS (record and release runs); make signoff FAIL on record alone (release 1.1 figures)
     - +6.1
     - 0
     - +11.2
     - 4 tracks
     - 0
     - 644.5 x 219.2 um die
     - `r1_2_release.rst`_

   * - r11b
     - top
     - c7e4972
     - release 1.1's top rebuilt from its commit for the hold-buffer split; not signed off
     - -
     - -
     - -
     - -
     - not run
     - 644.5 x 219.2 um die
     - `d14_balance.rst`_

   * - b1 to b8
     - top
     - 04f44c2
     - attempts at the balanced tree (flow variants, see the record)
     - see record
     - -
     - see record
     - -
     - not run
     - 644.5 x 219.2 um die
     - `d14_balance.rst`_

   * - d14
     - top
     - 04f44c2
     - tree balanced below the gates; record run, all but bench, mutants and decks
     - +8.7
     - 0
     - +10.9
     - -
     - not run
     - 644.5 x 219.2 um die
     - `d14_balance.rst`_

   * - t11
     - tile
     - f434028
     - SIGNOFF PASS (make signoff and release run, release 1.3)
     - +20.2
     - 0
     - +8.7
     - 2 tracks
     - 0
     - 61.6 % of 9,824 um2
     - `r1_3_release.rst`_

   * - d15
     - top
     - f434028
     - SIGNOFF PASS (make signoff and release run, release 1.3)
     - +8.7
     - 0
     - +10.9
     - -
     - 0
     - 644.5 x 219.2 um die
     - `r1_3_release.rst`_

   * - t12 to t18
     - tile
     - 11a5db7 (settings of the commits before)
     - spare cells placed; the repairs that fit them (see the record)
     - see record
     - -
     - see record
     - -
     - not run
     - 61.3 to 62.2 % of 9,824 um2
     - `t12_spares.rst`_

   * - d16 to d18
     - top
     - 11a5db7 (settings of the commits before)
     - the top's 15 clusters on tiles t14, t17 and t18 (see the record)
     - +1.7, -28.0, +0.3
     - -
     - +6.6, +12.0, +6.3
     - -
     - not run
     - 644.5 x 219.2 um die
     - `t12_spares.rst`_

   * - t19
     - tile
     - 11a5db7
     - release 1.4's tile with its 12 clusters; record run
     - +31.1
     - 0
     - +7.8
     - -
     - 0
     - 61.5 % of 9,824 um2
     - `t12_spares.rst`_

   * - d19
     - top
     - 11a5db7
     - release 1.4's top with its 15 clusters; record run
     - +12.1
     - 0
     - +9.1
     - -
     - 0
     - 644.5 x 219.2 um die
     - `t12_spares.rst`_

   * - e1 to e6
     - top
     - ffa773a (settings of the commits before)
     - attempts at ECO 1's routing (see the record)
     - see record
     - -
     - see record
     - -
     - not run
     - 644.5 x 219.2 um die
     - `e1_eco1.rst`_

   * - e7
     - top
     - 1e75cd2
     - ECO 1 on run d19's top; record run, all but coverage, mutants and decks
     - +9.6
     - 0
     - +9.1
     - -
     - not run
     - 644.5 x 219.2 um die
     - `e1_eco1.rst`_

   * - t20
     - tile
     - 40c905e
     - SIGNOFF PASS (make signoff with the release bars, release 1.4)
     - +31.1
     - 0
     - +7.8
     - -
     - 0
     - 61.5 % of 9,824 um2
     - `r1_4_release.rst`_

   * - d20
     - top
     - 40c905e
     - SIGNOFF PASS (make signoff with the release bars, release 1.4)
     - +12.1
     - 0
     - +9.1
     - -
     - 0
     - 644.5 x 219.2 um die
     - `r1_4_release.rst`_

   * - e8
     - top with ECO 1
     - 40c905e
     - SIGNOFF PASS (make signoff with the release bars, release 1.4 with ECO 1)
     - +9.6
     - 0
     - +9.1
     - -
     - 0
     - 644.5 x 219.2 um die
     - `r1_4_release.rst`_

   * - n1, n2
     - nassa_dsl16
     - a0170ce (trial, before the plan's review)
     - global route at the release's and at the derivative's region sizes
     - -
     - -
     - -
     - 54, then 0
     - not run
     - 855.4 x 219.2, then 857.1 x 219.8 um die
     - `n1_dsl16.rst`_

   * - n3 to n21
     - nassa_dsl16
     - 5a78692 (flow patch of each attempt)
     - attempts at the tiles' stream inputs and the gate offsets (see the record)
     - see record
     - -
     - see record
     - 0
     - not run
     - 857.1 x 219.8 um die
     - `n1_dsl16.rst`_

   * - n10
     - nassa_dsl16
     - 5a78692 (flow patch of n10)
     - whole sign-off run: 28 passed, mutants 25 of 30, record had no row
     - +2.1
     - 0
     - +1.8
     - 0
     - 0
     - 857.1 x 219.8 um die
     - `n1_dsl16.rst`_

   * - n22
     - nassa_dsl16
     - 5a78692
     - record run with ``--record``, own checks (see the record)
     - +2.2
     - 0
     - +1.6
     - 0
     - see record
     - 857.1 x 219.8 um die
     - `n1_dsl16.rst`_

   * - t21
     - tile
     - 1e64450
     - SIGNOFF PASS (make signoff with the release bars, release 1.5)
     - +31.1
     - 0
     - +7.8
     - -
     - 0
     - 61.5 % of 9,824 um2
     - `r1_5_release.rst`_

   * - d21
     - top
     - 1e64450
     - SIGNOFF PASS (make signoff with the release bars, release 1.5)
     - +12.1
     - 0
     - +9.1
     - -
     - 0
     - 644.5 x 219.2 um die
     - `r1_5_release.rst`_

   * - e9
     - top with ECO 1
     - 1e64450
     - SIGNOFF PASS (make signoff with the release bars, release 1.5)
     - +9.6
     - 0
     - +9.1
     - -
     - 0
     - 644.5 x 219.2 um die
     - `r1_5_release.rst`_

   * - n23
     - nassa_dsl16
     - 1e64450
     - SIGNOFF FAIL on mutants alone, 25 of 30 (make signoff with the release bars, release 1.5); flat hold -7.3 ps
     - +2.2
     - 0
     - +1.6
     - -
     - 0
     - 857.1 x 219.8 um die
     - `r1_5_release.rst`_

   * - t22
     - tile
     - 7dfdcf9
     - SIGNOFF PASS (working build, without the release bars)
     - +31.1
     - 0
     - +7.8
     - -
     - 0
     - 61.5 % of 9,824 um2
     - `r1_6_respin.rst`_

   * - d22
     - top
     - 7dfdcf9
     - SIGNOFF PASS with ``--record`` (working build); own checks pass
     - +10.6
     - 0
     - +8.6
     - -
     - 0
     - 644.5 x 219.2 um die
     - `r1_6_respin.rst`_

   * - n24
     - nassa_dsl16
     - 7dfdcf9
     - ECO stage stopped on an unset variable
     - -
     - -
     - -
     - -
     - -
     - 857.1 x 219.8 um die
     - `r1_6_respin.rst`_

   * - n25
     - nassa_dsl16
     - 34ec60f
     - sign-off slack only: setup -35.6 ps at column 3's stream pins, 279 ends
     - -35.6
     - -
     - -
     - -
     - -
     - 857.1 x 219.8 um die
     - `r1_6_respin.rst`_

   * - n26
     - nassa_dsl16
     - trial
     - sign-off slack only: hold buffers off in front of the port buffer
     - -14.0
     - -
     - -
     - -
     - -
     - 857.1 x 219.8 um die
     - `r1_6_respin.rst`_

   * - n27
     - nassa_dsl16
     - trial
     - flow final report: the same to the stream margin
     - -10.0
     - -
     - -
     - -
     - -
     - 857.1 x 219.8 um die
     - `r1_6_respin.rst`_

   * - n28
     - nassa_dsl16
     - trial
     - sign-off slack only: hold buffers off the whole port path
     - -2.2
     - -
     - +3.2
     - -
     - -
     - 857.1 x 219.8 um die
     - `r1_6_respin.rst`_

   * - n29
     - nassa_dsl16
     - trial
     - flow final report: control aim 6 ps earlier at SS; undone
     - -0.3
     - -
     - -
     - -
     - -
     - 857.1 x 219.8 um die
     - `r1_6_respin.rst`_

   * - n30
     - nassa_dsl16
     - trial
     - sign-off slack only: column tap ends sized before the hold buffers
     - -3.8
     - -
     - -
     - -
     - -
     - 857.1 x 219.8 um die
     - `r1_6_respin.rst`_

   * - n31
     - nassa_dsl16
     - trial
     - sign-off slack PASS: tap ends sized after the hold buffers
     - +1.4
     - 0
     - +3.2
     - -
     - -
     - 857.1 x 219.8 um die
     - `r1_6_respin.rst`_

   * - n32
     - nassa_dsl16
     - trial
     - ECO stage stopped: a port's only buffer taken
     - -
     - -
     - -
     - -
     - -
     - 857.1 x 219.8 um die
     - `r1_6_respin.rst`_

   * - n33
     - nassa_dsl16
     - trial
     - sign-off slack PASS, the layout of n31
     - +1.4
     - 0
     - +3.2
     - -
     - -
     - 857.1 x 219.8 um die
     - `r1_6_respin.rst`_

   * - n34
     - nassa_dsl16
     - 1729c9e
     - SIGNOFF OPEN with ``--record``, mutants under the tool row; own checks: 3,214 hold buffers and 1.90 % spares failed, flat hold -6.3 ps
     - +1.4
     - 0
     - +3.2
     - -
     - 0
     - 857.1 x 219.8 um die
     - `r1_6_respin.rst`_

   * - n35
     - nassa_dsl16
     - trial
     - sign-off slack only: hold buffers off every stream pin with hold to spare; 1,614 hold buffers, 2.12 % spares
     - +2.2
     - 0
     - +3.2
     - -
     - -
     - 857.1 x 219.8 um die
     - `r1_6_respin.rst`_

   * - n36
     - nassa_dsl16
     - fec7926
     - SIGNOFF OPEN with ``--record``, mutants under the tool row; own checks pass but flat hold -6.1 ps
     - +2.2
     - 0
     - +3.2
     - -
     - 0
     - 857.1 x 219.8 um die
     - `r1_6_respin.rst`_

.. _t01_tile_place.rst: t01_tile_place.rst
.. _t02_tile_place.rst: t02_tile_place.rst
.. _t03_tile_groute.rst: t03_tile_groute.rst
.. _d01_top_place.rst: d01_top_place.rst
.. _d02_top_place.rst: d02_top_place.rst
.. _t04_tile_route.rst: t04_tile_route.rst
.. _d03_top_route.rst: d03_top_route.rst
.. _d04_top_views.rst: d04_top_views.rst
.. _t05_d05_rebuild.rst: t05_d05_rebuild.rst
.. _d06_top_trunk.rst: d06_top_trunk.rst
.. _t06_d07_make_signoff.rst: t06_d07_make_signoff.rst
.. _t07_d08_outline.rst: t07_d08_outline.rst
.. _r1_0_release.rst: r1_0_release.rst
.. _d10_margin_patience.rst: d10_margin_patience.rst
.. _r1_1_release.rst: r1_1_release.rst
.. _d12_gates_eco.rst: d12_gates_eco.rst
.. _r1_2_release.rst: r1_2_release.rst
.. _d14_balance.rst: d14_balance.rst
.. _r1_3_release.rst: r1_3_release.rst
.. _t12_spares.rst: t12_spares.rst
.. _e1_eco1.rst: e1_eco1.rst
.. _r1_4_release.rst: r1_4_release.rst
.. _n1_dsl16.rst: n1_dsl16.rst
.. _r1_5_release.rst: r1_5_release.rst
.. _r1_6_respin.rst: r1_6_respin.rst
