..
   ===========================================================================
   e1_eco1.rst : ECO 1 in metal alone, runs e1 to e7
   ===========================================================================

============================
ECO 1: Runs e1 to e7
============================

ECO 1 adds the saturation interrupt (Nassa-DSL Interface Specification,
section 9) to release 1.4's top in metal alone (Nassa-DSL Design
Specification, section 14). ``make eco1`` applies ``eco/eco1_rtl.patch``
and ``eco/eco1_tb.patch`` to a copy, synthesizes the copy as the
equivalence reference, and runs the ECO's three sessions on release 1.4's
final top. Runs e1 to e5 failed the frozen layers and are kept here; e6
found the method, and e7 is ECO 1 on release 1.4's top (run d19).

1. Attempts
===========

.. list-table::
   :header-rows: 1
   :widths: 7 9 42 42

   * - Run
     - Top
     - Routing of the changed nets
     - Outcome
   * - e1
     - d16
     - wires of every changed net removed; incremental global route on M2
       to M4, detailed route of the whole design
     - 28 spares, 55 nets; frozen fails: 12 shapes on M5, 3 on M6, 2 on M7,
       new and gone (the copy's take lost its M5 to M7 wire); setup
       +1.54 ps against +1.67, hold equal
   * - e2
     - d16
     - nets that only gain pins keep their wires; the others as e1
     - 14 new vias to M5: the router joined new branches to the nets'
       existing M5 wires
   * - e3
     - d16
     - the changed nets routed first, which keeps them on their guides'
       layers only without timing
     - 18 shapes on M5, 6 on M6, 3 on M7
   * - e4
     - d16
     - the router's top layer set to M4
     - every net with wire above M4 was routed anew: 9,202 violations in
       the first pass; stopped
   * - e5
     - d16
     - e3 without timing
     - as e3
   * - e6
     - d18
     - the patched design written as DEF; in a scratch session from it,
       every other net made special with its wires as special shapes, the
       changed nets routed alone on M2 to M4, their entries spliced back
     - seven tapped nets had wires on M5 and above in release 1.4 and
       would have lost them, so the map moved to stand-ins for them
       (specification 14.2); 63 nets routed with no violation in 10 s. A
       database read from the spliced DEF wrote its abstract with the pins
       in another order; reading the routed nets into the patched database
       as an update left all 63 open; splicing into the whole DEF with the
       PINS in the abstract's order gave an equal LEF. Frozen 17 of 17,
       equivalence, structure pass; setup +0.307 ps against +0.311
   * - e7
     - d19
     - as e6
     - ECO 1 (section 2)

2. ECO 1 on Release 1.4 (run e7)
================================

The map took 33 spare cells: 5 SDFHx1, 9 INVx1, 10 NOR2xp33, 2 NAND2xp5,
4 AO22x1, 2 OA21x2 and 1 OAI21xp5, from the clusters of ``u_credits`` and
``u_cdc`` (``clk``) and of ``u_cdc`` and ``u_ahb_regs`` (``fabric_clk``).
222 spare cells stay unused at the top (``make eco1-report``). 63 nets
changed: 28 new ones between spares and 35 existing ones that gained or lost
pins, among them the ten tie nets of the five clusters used. Every changed net
lies on M1 to M4 with vias V1 to V3 before and after, and the entries of
the other 13,796 nets in the final DEF equal release 1.4's. ``make
eco1-report`` lists each net with its layers and compares the others.

Sign-off of ``nassa_dsl_eco1`` on e7, by check, against release 1.4's top
(d19) where both give a figure:

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Item
     - Release 1.4 (d19)
     - ECO 1 (e7)
   * - frozen
     - -
     - PASS, 17 of 17: no cell added, removed, moved or resized; M5 to M9
       and V4 to V8 unchanged
   * - equiv, structure, crossings
     - PASS
     - PASS (the new crossing ``sat_hold`` to ``sat_copy`` qualified)
   * - setup at SS, func
     - +12.12 ps
     - +9.60 ps
   * - setup, the other five mode and corner pairs
     - +138.93 to +537.99 ps
     - equal within 0.01 ps
   * - hold, every mode and corner
     - +9.13 ps at FF
     - equal within 0.01 ps
   * - LEF
     - -
     - equal to release 1.4's, byte for byte

The setup at SS in mode func misses the 2 ps target by 0.51 ps. No path
changed: the sign-off constraints count the input budgets from the clock
pin of the register nearest the mean clock arrival of the registers, and
the ECO moved that mean by 0.005 ps, enough for the reference to pass from
``u_reset.core_reset`` (548.7 ps) to ``u_command.gen_entry[0].stored[39]``
(551.2 ps). Every input port's setup fell by the same 2.51 ps, and nothing
else moved. On run d18's top (e6) the same ECO left the reference in place
and setup within 0.004 ps. The miss stands as a pending row of the
project's own key ``eco1:slack_within_2_ps``.

3. The ECO's Own Checks
=======================

``make eco1-checks`` runs the project's checks on the ECO'd top through a
shadow build folder that holds it where release 1.4's top stands:

- ``make scan-shift-top``: all 26 chains shift, the top's ``clk`` chain of
  1,565 flops (24 spares among them, the two used included) and its
  ``fabric_clk`` chain of 232 (six spares, the three used included); the
  fault case fails as it must.
- ``make flat-timing``: +19.96 ps of setup at SS and +8.13 ps of hold at
  FF, equal to release 1.4's (the flat timer counts the budgets from the
  registers of both levels, which the ECO did not move); both fault cases
  fail as they must.
- ``make clock-skew``: passes as on release 1.4, its fault case fails.
- ``make gate-arrivals``: every gate within 13.5 ps at SS and 8.8 ps at FF,
  ``fabric_clk`` port spread 10.9 ps, 890 hold buffers; its fault case
  fails.
- ``make handoff`` on the ECO'd top's views: every check passed, and both
  fault cases fail as they must.
- ``make reset-x`` on the patched RTL and its synthesis: no unknown control
  output from cycle 40 to 400; the fault case fails.

The tile is not rebuilt by the ECO: its database, views and stamps are the
files of release 1.4's build, and the ECO's configuration names them.

4. The ECO's Bench
==================

The ECO's bench has release 1.4's ten runs, updated for ID and bit 1, and
two new ones, ``+test=sat`` and ``+test=sat_resets`` (specification 14.5).
The sign-off command allows twelve runs to a bench, so the seven parts asked
for run in these two. In the simulator, on the patched RTL, the twelve runs
took 37.0 s together on an idle machine and 41 to 51 s beside other jobs.
``+test=sat`` measured the saturation interrupt's delay from 10.941 ns
(12 ``clk`` and 6 ``fabric_clk`` edges) to 20.979 ns, against the bound of
31.335 ns. Every new part failed on release 1.4's RTL and on hand-broken
copies of the patched RTL: the event ignored, a clearing write winning over
the event, a stale ``sat_hold`` copied in a compute reset (review item E1),
a site lost in a capture cycle (E3), a compute reset raising sweep-done
(E8), ``irq`` without bit 1, bit 1 cleared without byte 0, bit 1 kept
through the fabric reset or cleared by the compute reset, and the event
five ``fabric_clk`` cycles late. A copy with the event three or four
cycles late passes, since its delay still meets the bound.

5. Changed Nets and Spares
==========================

``make eco1-report`` on run e7 (generated by ``flow/eco1_record.py`` and
``flow/spare_report.py``), the metal layers of each changed net in release
1.4 and in the ECO'd top:

.. code-block:: text

   nets changed by ECO 1: 63, metal layers of each
   net                          release 1.4              ECO 1
   _01748_                      M1,M2,M3                 M1,M2,M3,M4
   _01755_                      M1,M2,M3,M4              M1,M2,M3,M4
   _01841_                      M1,M2,M3,M4              M1,M2,M3,M4
   _01861_                      M1,M2,M3                 M1,M2,M3,M4
   _01868_                      M1,M2,M3                 M1,M2,M3,M4
   _01871_                      M1,M2,M3,M4              M1,M2,M3
   _01876_                      M1,M2,M3                 M1,M2,M3,M4
   _01994_                      M1,M2,M3                 M1,M2,M3,M4
   _01998_                      M1,M2,M3                 M1,M2,M3,M4
   _02115_                      M1,M2                    M1,M2,M3,M4
   _02298_                      M1,M2                    M1,M2,M3,M4
   _02299_                      M1,M2,M3,M4              M1,M2,M3,M4
   _05714_                      M1,M2,M3                 M1,M2,M3,M4
   _05715_                      M1,M2,M3                 M1,M2,M3,M4
   _05716_                      M1,M2                    M1,M2,M3,M4
   _05727_                      M1,M2,M3                 M1,M2,M3,M4
   eco1_capture                 new                      M1,M2,M3,M4
   eco1_compute_clear           new                      M1,M2,M3
   eco1_copy_kept_n             new                      M1,M2
   eco1_copy_next               new                      M1,M2,M3
   eco1_copy_request_n          new                      M1,M2,M3
   eco1_copy_reset              new                      M1,M2,M3
   eco1_copy_reset_n            new                      M1,M2,M3,M4
   eco1_counting                new                      M1,M2,M3
   eco1_enable_next             new                      M1,M2,M3
   eco1_enable_next_n           new                      M1,M2,M3
   eco1_enable_value            new                      M1,M2,M3,M4
   eco1_hold_next               new                      M1,M2,M3,M4
   eco1_hold_next_n             new                      M1,M2,M3
   eco1_irq                     new                      M1,M2,M3
   eco1_irq_old_n               new                      M1,M2,M3
   eco1_pending_held            new                      M1,M2,M3
   eco1_pending_idle            new                      M1,M2,M3
   eco1_pending_next            new                      M1,M2,M3
   eco1_read1_n                 new                      M1,M2,M3,M4
   eco1_read_new                new                      M1,M2
   eco1_read_new_n              new                      M1,M2,M3
   eco1_sat_event               new                      M1,M2,M3,M4
   eco1_status_clear            new                      M1,M2,M3
   eco1_status_kept             new                      M1,M2,M3
   eco1_status_next             new                      M1,M2,M3
   eco1_status_value            new                      M1,M2,M3,M4
   eco1_status_write_n          new                      M1,M2
   eco1_wdata1_n                new                      M1,M2,M3,M4
   net1746                      M1,M2,M3,M4              M1,M2,M3
   net2899                      M1,M2,M3,M4              M1,M2,M3,M4
   net34                        M1,M2,M3                 M1,M2,M3,M4
   net5224                      M1,M2,M3,M4              M1,M2,M3,M4
   scan_chain25_tail_qn         M1,M2                    M1,M2,M3,M4
   scan_qn_20461                M1,M2,M3                 M1,M2,M3,M4
   scan_qn_20499                M1,M2,M3                 M1,M2,M3,M4
   scan_qn_20518                M1,M2,M3                 M1,M2,M3,M4
   scan_qn_20575                M1,M2,M3                 M1,M2,M3,M4
   spare_ahb_regs_a_lo_a        M1,M2,M3                 M1,M2,M3,M4
   spare_ahb_regs_a_lo_b        M1,M2,M3                 M1,M2,M3
   spare_ahb_regs_b_lo_a        M1,M2,M3,M4              M1,M2,M3
   spare_ahb_regs_b_lo_b        M1,M2,M3                 M1,M2,M3
   spare_cdc_fabric_lo_a        M1,M2,M3                 M1,M2,M3,M4
   spare_cdc_fabric_lo_b        M1,M2,M3                 M1,M2,M3
   spare_cdc_lo_a               M1,M2,M3                 M1,M2,M3,M4
   spare_cdc_lo_b               M1,M2,M3                 M1,M2,M3
   spare_credits_lo_a           M1,M2,M3                 M1,M2,M3,M4
   spare_credits_lo_b           M1,M2,M3                 M1,M2,M3
   other nets: 13796, 0 with an entry that differs
   layers and vias of the changed nets: M1,M2,M3,M4,V1,V2,V3
   held layers: M5,M6,M7,M8,M9,V4,V5,V6,V7,V8
   verdict PASS

The spare cells that the ECO took (from its map session's report) and the
spare cells placed, used and left at the top:

.. code-block:: text

   spare cells used: 33
     spare_ahb_regs_a_ao22x1_0 AO22x1_ASAP7_75t_L
     spare_ahb_regs_a_invx1_0 INVx1_ASAP7_75t_L
     spare_ahb_regs_a_nand2xp5_0 NAND2xp5_ASAP7_75t_L
     spare_ahb_regs_a_nor2xp33_0 NOR2xp33_ASAP7_75t_L
     spare_ahb_regs_a_nor2xp33_1 NOR2xp33_ASAP7_75t_L
     spare_ahb_regs_a_nor2xp33_2 NOR2xp33_ASAP7_75t_L
     spare_ahb_regs_a_oa21x2_0 OA21x2_ASAP7_75t_L
     spare_ahb_regs_a_sdfhx1_0 SDFHx1_ASAP7_75t_L
     spare_ahb_regs_a_sdfhx1_1 SDFHx1_ASAP7_75t_L
     spare_ahb_regs_b_ao22x1_0 AO22x1_ASAP7_75t_L
     spare_ahb_regs_b_invx1_0 INVx1_ASAP7_75t_L
     spare_ahb_regs_b_invx1_1 INVx1_ASAP7_75t_L
     spare_ahb_regs_b_invx1_2 INVx1_ASAP7_75t_L
     spare_ahb_regs_b_nor2xp33_0 NOR2xp33_ASAP7_75t_L
     spare_ahb_regs_b_oa21x2_0 OA21x2_ASAP7_75t_L
     spare_ahb_regs_b_oai21xp5_0 OAI21xp5_ASAP7_75t_L
     spare_cdc_ao22x1_0 AO22x1_ASAP7_75t_L
     spare_cdc_fabric_ao22x1_0 AO22x1_ASAP7_75t_L
     spare_cdc_fabric_invx1_0 INVx1_ASAP7_75t_L
     spare_cdc_fabric_invx1_1 INVx1_ASAP7_75t_L
     spare_cdc_fabric_nor2xp33_0 NOR2xp33_ASAP7_75t_L
     spare_cdc_fabric_nor2xp33_1 NOR2xp33_ASAP7_75t_L
     spare_cdc_fabric_nor2xp33_2 NOR2xp33_ASAP7_75t_L
     spare_cdc_fabric_sdfhx1_0 SDFHx1_ASAP7_75t_L
     spare_cdc_invx1_0 INVx1_ASAP7_75t_L
     spare_cdc_invx1_1 INVx1_ASAP7_75t_L
     spare_cdc_sdfhx1_0 SDFHx1_ASAP7_75t_L
     spare_credits_invx1_0 INVx1_ASAP7_75t_L
     spare_credits_nand2xp5_0 NAND2xp5_ASAP7_75t_L
     spare_credits_nor2xp33_0 NOR2xp33_ASAP7_75t_L
     spare_credits_nor2xp33_1 NOR2xp33_ASAP7_75t_L
     spare_credits_nor2xp33_2 NOR2xp33_ASAP7_75t_L
     spare_credits_sdfhx1_0 SDFHx1_ASAP7_75t_L

.. code-block:: text

   spare cells of nassa_dsl, build/eco1/final/nassa_dsl.def
   clusters 15, spare cells 255, area 27.77 um2, ties 30
   share of the level's 11260 cells: 2.26 %
   cell         placed  used  left
   AO22x1           30     4    26
   BUFx2            15     0    15
   HB1xp67          15     0    15
   INVx1            45     9    36
   NAND2xp5         30     2    28
   NOR2xp33         45    10    35
   OA21x2           15     2    13
   OAI21xp5         15     1    14
   SDFHx1           30     5    25
   XOR2xp5          15     0    15
