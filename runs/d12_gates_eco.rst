..
   ===========================================================================
   d12_gates_eco.rst : clock gates of the top, the ECO stage, mutants
   ===========================================================================

=====================================================================
Runs e1, d12 and m2: Clock Gates of the Top and the Timing ECO Stage
=====================================================================

1. ECO Stage on Release 1.1's Layout (run e1)
=============================================

Cause. Release 1.1 ended with hold +4.6 ps at FF at the top, on
``site_in_valid[0]`` into tile 0 (run d10). Hold repair after global
routing stops at its 14 ps margin on the router's estimate, and about 9 ps
were lost to sign-off's extraction. The flow had no stage after detailed
routing that could see the extracted wires.

Fix. ``flow/top_eco.tcl``, run by ``make eco-top`` after detailed routing,
reads the routed database, extracts the parasitics once (ASAP7 has one set
of extraction rules) and reads them for the slow and the fast corner. It
repairs design rules with ``scan_en`` free, setup and then hold in the
functional mode, hold in mode ``shift`` on what is left, and setup once
more, each with a hold margin of 11 ps and a setup margin of 8 ps, and only
where an endpoint misses them. Unchanged cells are locked while the new and
resized ones are legalized, the wires of every net whose pins changed are
destroyed, and the changes are routed incrementally. The stage writes
``eco/nassa_dsl.odb`` and ``eco/eco.rpt``; the final stage starts from that
database, and the router's own stays in ``route/``. The stage is redone
only when the content of its script, the shift constraints, the routing
setup or the configuration changes, or the routed database does.

Run e1 applied the stage to a copy of release 1.1's routed top. Sign-off
timing (``--only slack,electrical``) before and after:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup before
     - Setup after
     - Hold before
     - Hold after
   * - func SS
     - +24.2 ps
     - +5.6 ps
     - +29.3 ps
     - +29.3 ps
   * - func FF
     - +197.6 ps
     - +189.9 ps
     - +4.6 ps
     - +10.7 ps
   * - shift FF
     - +534.6 ps
     - +534.6 ps
     - +4.6 ps
     - +10.7 ps

The stage found 267 hold endpoints under 11 ps in each mode and left none;
among them ``site_in_valid[0]`` into tile 0 went from +5.0 to +13.3 ps,
``site_in_valid[7]`` from +4.3 to +12.7 ps and ``site_out_ready[0]`` from
+6.1 to +17.4 ps in its own extraction. It added 117 BUFx2, resized 175
cells and rerouted 579 nets; the router reported no violation after the
incremental route. The setup cost is on the same port paths into the tiles,
whose hold and setup windows are both narrow: a first trial without a
setup margin ended at -3.1 ps at sign-off on seven of them, hence the 8 ps.
The decks were not run on e1.

2. Clock Gates of the Top (run d12)
===================================

Cause. The requirements ask for clock gating throughout, and the top's
1,767 flops had none (review finding, Nassa-DSL Design Review, items G1 to
G7 cover the plan's own review).

Fix. 22 gates hold 1,443 flops (Nassa-DSL Design Specification, section
9.1), each enable the load condition of release 1.1. ``make gating-proofs``
proves every output of each gated module equal to release 1.1's in every
cycle with ``scan_en`` at 0 (section 12.3).

Synthesis of the top (``make synth-top``, ideal clocks):

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 1.2
   * - cells
     - 6,934
     - 5,619
   * - area
     - 1,010.7 um2
     - 899.5 um2
   * - flops / clock gates
     - 1,767 / 0
     - 1,767 / 22
   * - flops behind a gate
     - 0
     - 1,443 (81.7 %)

``make gate-share`` counts 5,977 of the tile's 7,270 flops behind its 52
gates (82.2 %, the tile's netlist is unchanged) and 73,167 of the design's
89,007 (82.2 %).

The first layout put the gates on the control region's tap of the trunk.
The trim then found the control region 131 ps late at SS, and still 12.5 ps
late with its delay chain emptied, since each gate and its subtree add 50
to 110 ps. The gates now have a tap of their own with its own chain and
root (``clk_gated``), trimmed like the others; in the final layout the
registers behind the gates arrive 3.1 ps before the tiles' mean at SS and
10.9 ps after it at FF, and the control region's plain registers 15.4 ps
before and 6.4 ps after (flow clock report). A commit message of that step
(cea325e) quotes a setup miss of 21.7 ps ahead of the ECO: that figure came
from the ECO's first reading, which computed the port budgets before any
SPEF was read, and is not a measured miss; commit b82fca6 mended the
reading.

Sign-off then stopped in its ``rtl`` check: the queue entries and the row
requests, array elements each written on its own gated clock, were read as
memories with several write clocks. They became registers of their own
generate blocks (``gen_entry[i].stored``, ``gen_request[r].column`` and
``.site``), with the same cells after synthesis.

In the final layout the ECO stage found nothing to repair: on its
extraction hold was +11.8 ps at FF in both modes and setup +10.9 ps at SS,
both above its margins, so it added and rerouted nothing and the router
reported no violation. On the build before the RTL change it had added 40
BUFx2 and resized 17 cells, and sign-off read setup +6.5 ps and hold
+11.5 ps.

The whole sign-off command but its mutants (run d12, ``--only`` every
other check, 65 minutes, most of it in the DRC deck beside other runs)
passed every check except ``record``, whose figures are release 1.1's
(setup, cell area, synthesized cells and excepted endpoints moved by more
than 2 %); the release runs write them anew.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Figure
     - Release 1.1 (d11)
     - Release 1.2 (d12)
   * - setup, worst, func SS
     - +24.2 ps
     - +6.1 ps, ``site_in_valid[5]`` into tile 5 north
   * - hold, worst, FF, both modes
     - +4.6 ps, ``site_in_valid[0]`` into tile 0
     - +11.2 ps, ``ahb_addr[10]`` to ``data_word[8]``
   * - output setup, func SS
     - -
     - +92.6 ps, ``site_req_site[44]``
   * - static drop, VDD / VSS
     - 1.85 % (worst)
     - 1.29 % / 1.55 %
   * - power at the workload, TT
     - 177.1 mW
     - 174.7 mW
   * - the top without tiles
     - 4.956 mW
     - 2.525 mW
   * - port skew at SS, clk / fabric_clk
     - -
     - 16.9 / 85.3 ps (limits 44.5, 100)
   * - DRC, 286 windows; LVS
     - 0; clean
     - 0; clean
   * - placed cells of the top
     - 13,676
     - 15,115
   * - synthesized cells of the top
     - 6,934
     - 5,619
   * - wire length
     - 98,380 um
     - 96,617 um

The top's own power by kind (``make power-split`` on runs d11 and d12, TT,
the workload of the top bench):

.. list-table::
   :header-rows: 1

   * - Kind
     - d11 (mW)
     - d12 (mW)
   * - flops
     - 2.317
     - 0.559
   * - control and fabric trees
     - 0.953
     - 0.167
   * - trees below the gates
     - -
     - 0.122
   * - clock gates
     - -
     - 0.011
   * - trunk and spine
     - 1.049
     - 1.088
   * - other logic
     - 0.636
     - 0.579
   * - the top without tiles
     - 4.956
     - 2.525

The saving, 2.43 mW or 49 % of the top's own power, is near the 2.46 mW
that the specification derives from the gated flops (section 10.1). The
gates' enables were high in 6.7 % of the cycles, weighted by their flops:
0.27 for the status copy (F3), 0.18 for the used counts, 0.12 for the
issued and completed counters, 0.11 for the status hold, 0.10 for the walk
position and the output index, 0.05 for each row's request, and 0.03 or
less for the rest. The whole macro's power fell by 1.4 %, since the tiles
take 172.1 mW of it.

The hold buffers of the top rose from 1,954 to 4,714, most of them at the
scan and data inputs of the sequencer's registers: the tree builder builds
each gated subtree on its own and does not balance them against each other,
so registers behind different gates see different clock arrivals. Placed
cells and utilization (``make region-use``; fill, decap and tap cells left
out):

.. list-table::
   :header-rows: 1

   * - Region
     - Area
     - d11 cells, use
     - d12 cells, use
   * - control
     - 3,401 um2
     - 7,506, 32.7 %
     - 8,359, 35.0 %
   * - spine
     - 4,403 um2
     - 2,558, 7.9 %
     - 2,374, 6.9 %
   * - whole core
     - 16,267 um2
     - 13,676, 10.8 %
     - 15,115, 11.3 %

The outline is kept (644.544 x 219.24 um). Flat timing across both levels
gives setup +13.3 ps at SS and hold +5.7 ps at FF (``cmd_data[60]`` into
a queue entry); ``make clock-skew`` holds every column's spine registers
within 12.5 ps at SS and 6.6 ps at FF of its tiles' mean arrival, and the
control region's registers, gated ones included, are reported at +7.3 and
+7.1 ps from the tiles' mean. ``make scan-shift-top`` shifts all 26 chains
of the final top with the routed tile (24 chains of 3,634 or 3,636 flops,
1,541 and 226 in the top's own two), and its fault case fails. ``make
handoff`` passes, with the hand-off SDC of every mode and corner 0.00 ps
from the sign-off timing. ``make gating-proofs``: all six modules proved
(1 to 76 s each) and all six fault cases fail.

3. Mutants of the Top (run m2)
==============================

Run m2, the sign-off command's front end with mutants on the gated RTL
(21 minutes for the mutants): 26 of 30 caught (86.7 % against 85 %) and 17
of 20 control mutants (85 % against 70 %), PASS. The command did not try
its proofs on the flat top. It noted that nothing failed under the pending
row of the top's mutants, which release 1.1 had opened, so the row was
removed. The draw is release 1.1's with its ``dsl_ahb_regs`` mutant gone,
so the numbers of the others fell by one.

.. list-table::
   :header-rows: 1
   :widths: 8 10 50 32

   * - Mutant
     - Draw
     - Change
     - Disposition
   * - 0
     - all
     - the walk's last return of t dropped (``dsl_sequencer``)
     - proved equivalent, ``make survivor-proofs``
   * - 1
     - all
     - a bit of tile 2 south's ``direction_beat`` set at the header
     - proved equivalent
   * - 6
     - all
     - a fit term of tile 2 north's saturation flag dropped
     - proved under the bank-held rule
   * - 10
     - all
     - tile 0's accumulator gate clocked on the falling edge
     - RTL reading (specification, section 12.2)
   * - 94
     - control
     - tile 10's renormalizer loads its site number outside its start cycle
     - RTL reading
   * - 102
     - control
     - the idle state's match forced in the setup case of ``setup_offset``
     - netlist reading: gate C9 closes where it would act
   * - 108
     - control
     - tile 7's credit returned with none used
     - interface rule

Mutant 102 is the kind of survivor that review finding G4 expected: in
release 1.1 the setup registers were clocked in the full state, where the
forced match would have cleared a held offset; behind gate C9 they are not.
By that reading no input sequence with ``scan_en`` at 0 makes it change an
output; it is not proved. The bench is locked for this release, and none of
the seven survivors is reached by a stimulus that the interface allows and
the bench lacks, by the readings above.

4. Not Run
==========

- The decks on run e1, and the whole sign-off command on the builds before
  the final RTL (they ran the timing and clock checks only).
- The tile: its layout, views and stamps are release 1.1's; the release
  record compares their hashes.
- A second trim of the fabric clock's gated branches, and a balance of the
  gated subtrees against each other (see the hold buffers above).
