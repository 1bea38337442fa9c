..
   ===========================================================================
   design_review.rst : findings of the plan reviews and their cover
   ===========================================================================

==========================
Nassa-DSL Design Review
==========================

1. Findings
===========

The plan was reviewed twice before design work by readers who were given
only the requirements and the plan, and the clock gates of the top
(items G1 to G7, release 1.2) once more in the same way before their RTL
was merged, and the plan to balance the top's tree below those gates
(items B1 to B8, release 1.3, specification section 9.2) once more before
the flow was changed, and the plan of release 1.4's spare cells and ECO 1
(items E1 to E11, specification sections 13 and 14, interface specification
section 9) once more before its patch was written, and the plan of the
derivative ``nassa_dsl16`` (items N1 to N8, specification section 15,
interface specification section 10) once more before its layout was built. Every finding is listed below with the fix that the
specification adopted and the test or run that covers it. A
bench run is named ``LEVEL test=NAME`` (``tile`` for ``tile_tb``, ``top`` for
``top_tb``). A cover marked *open* is not run yet, and section 2 lists it.
Item V1 was found in verification after the RTL freeze, and its fix column
gives its disposition.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Item
     - Failing case
     - Severity
     - Fix
     - Cover
   * - R1
     - At about 2 W/mm2 and one feed point per 50 um bump the top alone drops
       3.4 to 3.9 %, over a 1.5 % top share, while a tile drops about 0.2 %.
     - serious
     - Drop shared as 0.5 % tile and 2.5 % top. Each bump modelled as the
       points of the M9 straps under its 16 um pad.
     - sign-off ir at both levels: 0.244% in the tile (runs t04, t05),
       1.38% at the top with the bump map and the tiles' current (runs
       d04, d06)
   * - R2
     - A 72 x 90 um tile sized from pre-scan area ends at 72 to 77 % after
       scan, hold buffers, tree and clones.
     - serious
     - First outline is the synthesized area times 1.2 at 62 %, corrected
       from the first routed run.
     - utilization item of the floorplan check on the placed tile;
       ``make check-routed-tile``, 61.6% on the routed tile (run t08)
   * - R3
     - 3,136 stream ports without a buffer fail the top's electrical check.
     - serious
     - A strip of port buffers between each tile's stream edge and the
       die edge, eight rows deep (specification section 8.2).
     - sign-off electrical at the top (run d09); ``make flat-timing``
       across the stream ports, setup +17.2 ps at SS and hold +6.1 ps at
       FF (run d09)
   * - R4
     - Operand select, Booth recoding, partial products and a six-level
       tree take 1,030 ps at SS in RVT against 862 ps.
     - serious
     - Entries are Booth-recoded when written, and operands are selected
       into a register one cycle ahead, so the multiply stage holds only
       the partial products and the tree.
     - placed timing of the tile at SS and the stage-balance report, in
       runs/
   * - R5
     - Tile pins driven early by the tile's insertion from the spine
       registers' leaf fail hold on ``rst_n`` by about 63 ps at FF.
     - serious
     - Each leaf drives the tile pins directly and the spine registers
       through a delay matched to the tile's insertion.
     - ``make flat-timing``: hold at FF from the spine to every tile
       ``rst_n`` +98.0 ps worst, flat (run d09); ``make clock-skew``: tile
       and spine registers of each column within 8.4 ps of one mean
       arrival at SS and 5.1 ps at FF, against 27 ps (run d09)
   * - R6
     - Through a two-flop synchronizer the AHB slave leaves reset one edge
       late and loses a write issued in the first cycle after reset.
     - serious
     - ``fabric_rst_n`` is synchronous to ``fabric_clk`` and used directly
       by the slave.
     - ``top test=fabric_reset``; ``make reset-step`` (an access in the
       first cycle after every stepped reset)
   * - R7
     - A missing input beat gating only the lane registers lets the
       accumulators add the held product again.
     - serious
     - Every product carries a valid bit, and an accumulator adds only a
       valid product. The stall also stops the sequencer.
     - ``tile test=gaps`` (two seeds)
   * - R8
     - A false path on ``scan_out`` removes its hold check, and the SI
       pin's arcs keep ``scan_in`` timed with ``scan_en`` at 0.
     - serious
     - Every chain's input and output are ANDed with ``scan_en`` at both
       levels.
     - sign-off sdc and constrained checks in both modes (early run in
       CI), ``make scan-shift`` on the stitched tile
   * - R9
     - An H-tree to N/2 columns cannot balance 6 or 7 columns.
     - minor
     - H-tree for 8 columns, a trunk with delay-matched taps for 6 or 7.
     - the top's trunk with six matched taps (``flow/top_clock_trunk.tcl``)
       and ``make clock-skew`` at 12 tiles (run d09)
   * - R10
     - A flop behind a gate whose enable is low in reset never sees the
       reset edge.
     - minor
     - The clock-gate wrapper ORs the local reset into its enable.
     - ``make reset-x`` (RTL and synthesized netlists), gate-level runs
       from random starts (sign-off gatesim, runs t05 and d06)
   * - R11
     - A 77 um column pitch puts tile pins off the top's M5 tracks.
     - minor
     - Tile width and channel are multiples of 1.728 um and the tile height
       an even number of rows.
     - floorplan check in CI
   * - R12
     - A stored imaginary part of -32768 cannot be negated in 16 bits.
     - minor
     - Conjugation negates the stored Booth digits.
     - ``tile test=extreme``
   * - N1
     - With three credits a tile stays busy only while the store answers
       within about 180 cycles.
     - note
     - Stated in the integration notes.
     - ``top test=workload`` (prompt store)
   * - N2
     - After a compute reset the store must restart a tile's input at a
       header, because the stream carries no start-of-site marker.
     - note
     - Covered by C2 below.
     - ``top test=compute_reset``
   * - C1
     - The last site of a sweep stalls for want of the next header, and a
       late next header delays the previous site.
     - serious
     - The product schedule of a site depends only on its own beats. The
       next header is accepted only after step 99 of the previous site.
     - ``tile test=last_site``
   * - C2
     - After ``rst_n`` alone in mid-traffic the tile takes leftover beats of
       the site store as a header, and old requests return credits that
       were never taken.
     - serious
     - The top output ``site_flush`` reports the compute reset and the
       flush. The store drops every unfinished request and partial site
       while it is 1.
     - ``top test=compute_reset``
   * - C3
     - A lane stalled by its clock gate holds a product with its valid bit,
       and the accumulators add it in every stalled cycle.
     - serious
     - The valid bits run on the free clock and are loaded with 0 in a
       cycle with no step.
     - ``tile test=gaps`` (long gaps inside a direction)
   * - C4
     - A configuration write meeting a new command can change the lattice
       dimensions in mid-sweep, because busy reaches the fabric domain late.
     - serious
     - Busy is decided in the ``clk`` domain, where an applied write and an
       accepted command exclude each other. The write is answered OKAY or
       ERROR from there.
     - ``top test=config_race``
   * - V1
     - STATUS[2] (write pending) is 1 only while the slave holds
       ``ahb_readyout`` at 0 for a configuration write, so no access can read
       it as 1 and polling it tells software nothing.
     - note
     - The bit stays in the frozen RTL. The Nassa-DSL Interface
       Specification, section 7.4, states that it reads 0 to every access.
     - ``top test=ahb`` reads STATUS back to back after an applied and a
       rejected write, and every top run checks bit 2 at 0 in every STATUS
       read
   * - G1
     - As worded in the first plan, the status copy's gate opened while a
       request was pending, so it could copy the holding register while the
       compute side rewrote it (a torn count) or copy pre-reset values back
       after a compute reset.
     - serious as worded
     - The enable is the load condition of release 1.1: the synchronized
       request toggle differs from the acknowledge, which holds for one
       fabric cycle a round, or a compute reset is seen in the fabric
       domain. Section 9.1 now names the signals.
     - ``make gating-proofs`` (``dsl_cdc`` against release 1.1);
       sign-off crossings (run d12); ``top test=config_race`` and
       ``top test=compute_reset``
   * - G2
     - Registers behind a gate take their clock later than ungated ones by
       the gate and its subtree, about 50 to 110 ps at SS, which costs
       setup on port paths and between gated and ungated registers.
     - serious
     - The gates take clk from a tap of their own, with its own delay
       chain, trimmed so that the registers behind the gates share the mean
       arrival of the control region and the tiles (section 9.1). With the
       gates on the control tap, the trim found the control region 131 ps
       late at SS, and 12.5 ps late with its delay chain emptied (run d12,
       first build).
     - sign-off slack and clocks at the top (run d12); the flow's clock
       report gives each group's offset from the tiles at SS and FF
   * - G3
     - Enable paths from ``cmd_valid`` and ``site_req_ready`` end at a gate,
       which takes its enable at its own, earlier clock pin, and the top's
       port budgets were not in the specification.
     - moderate
     - The top's port budgets are listed in section 11. Sign-off times
       every gate's enable pin as a clock gating check.
     - sign-off slack at the top, gating checks in both modes (run d12)
   * - G4
     - Nothing checked the claim that every output of a changed module
       equals release 1.1's in every cycle, and gates whose enable is
       exact give mutants that no test can catch.
     - moderate
     - Module proofs of release 1.2 against release 1.1 (section 12.3).
       Surviving mutants are listed with their stimulus and reason.
     - ``make gating-proofs`` and ``make gating-proofs-fault``; the top's
       mutants (run m2)
   * - G5
     - The power saving was neither derived nor measured, and an RTL
       activity file would not show it.
     - moderate
     - Section 10 derives the expected saving from the gated flops and
       the enables' duty. Sign-off's power check simulates the final
       netlist, gated clock nets included.
     - sign-off power, release 1.1 against release 1.2 (runs d11, d12)
   * - G6
     - An unknown enable gives an unknown gated clock, where an enable
       flop would hold.
     - minor
     - No enable is unknown once the local reset has been applied; the
       four-state check simulates the netlists with the ICG cell's model.
     - ``make reset-x`` on RTL and netlists (run d12)
   * - G7
     - Smaller points: an undefined term (fabric clear), clears from
       registered resets only, ``scan_en`` to the gates' test enables,
       clock slew at the gates, gated nets found by name, ``offset_step``
       and ``size`` left ungated, and the RTL freeze.
     - minor
     - The clear is named; every clear is a registered reset or a
       synchronous port reset; the flow finds the gated nets from the gate
       cells, not from a list; ``offset_step`` and ``size`` stay ungated
       for the reason in section 9.1; the RTL change names this review in
       its commit, after the freeze of section 12.
     - sign-off electrical and slack at the top, both modes (run d12)
   * - B1
     - One count of delay cells per gate must meet two corners, while a
       gate's subtree and a chain of delay cells scale differently from SS
       to FF; the step, the score and what happens when no count fits are
       not stated.
     - major
     - Section 9.2 gives the step (about 21 ps at SS, 10.5 ps at FF) and the
       score (the least of the larger miss at SS and at FF). The trim prints
       each gate's count and misses at every pass. A gate that no count
       brings within the limit is not mended by the trim: the check on the
       final layout fails.
     - ``make gate-arrivals`` on the final layout: every gate within 15 ps
       of the control region's plain registers at SS and FF (run d14); the
       trim's table in the tree stage's log
   * - B2
     - The trim uses global-route wires while the limit is judged on
       extracted ones, with nothing in between; repeated builds may differ.
     - major
     - The ECO stage trims each gate's delay cells again on the extracted
       wires of the routed layout and routes the changed nets. Runs repeat
       at a fixed thread count.
     - ``make gate-arrivals`` after the ECO (run d14); the release build
       from a clean clone gives the same top layout (run d15)
   * - B3
     - The target is stated three ways (the tiles' mean, the aim, the
       control region's plain registers) and reads either per register or
       per group; ``fabric_clk`` has no limit at FF.
     - moderate
     - The target is each gate's group mean against the control region's
       plain registers' mean, at SS and FF; the trunk keeps its aim against
       the tiles. The spread of ``fabric_clk``'s port registers is judged at
       SS (the limit of the job) and reported at FF.
     - ``make gate-arrivals`` (both corners reported); ``make clock-skew``
       and ``make flat-timing`` across the hierarchy at SS and FF (run d14)
   * - B4
     - Turning the crosstalk padding off is a global switch: it may reach
       the tile, it lowers the macro's minimum output delay that the
       integrator sees, and the 23 ps figure is not shown.
     - major
     - Only the top's scripts read the option; the tile's database, views
       and stamps are compared with release 1.2's by their hashes. Output
       hold is judged at FF on extracted wires by sign-off, and the fast
       view's arcs are written anew. Sign-off has no crosstalk analysis,
       which the record states as a weakness.
     - tile hashes against release 1.2 and sign-off slack at the top, both
       modes (runs d14, d15); the hold-slack table of the ports in the run
       record
   * - B5
     - Shift paths still cross gate boundaries, now with longer unshared
       clock branches; ``scan_en`` to each gate's test enable needs timing.
     - moderate
     - Crossings fall to 19 on ``clk`` and 3 on ``fabric_clk``. Shift-mode
       hold is judged at FF by sign-off; every gate's test-enable and
       enable pins are timed as clock-gating checks in both modes.
     - sign-off slack in mode ``shift``; ``make scan-shift-top`` on the
       final netlist (run d14)
   * - B6
     - One root drives 22 gates across the control region: slew at the far
       gates, and less time for the enables ahead of the gates' clock pins.
     - moderate
     - Kept: the root is a ``BUFx12f`` at the middle of the gates, and each
       gate's own cells re-drive its pin. Clock slew and the gating checks
       are sign-off's.
     - sign-off clocks (slew at TT under 60 ps at every clock pin) and
       slack (gating setup and hold at SS and FF) (run d14)
   * - B7
     - The rebuilt ``fabric_clk`` changes the integrator's insertion, AHB
       input hold and the clock pin's load; 22 plain flops against 20.
     - moderate
     - The integration notes give the new insertion at SS and FF from the
       final views. The final netlist's clock trace finds 226 flops on
       ``fabric_clk`` (206 gated, 20 plain) and 1,541 on ``clk``. Section
       9.1 gave 228 and 1,539 up to release 1.3; the trace for release 1.4
       found the synthesized netlist's split equal to the final one's, and
       section 9.1 now gives 226 and 1,541 with the synchronizers split by
       the clock that samples them.
     - sign-off slack (AHB input hold at FF) and ``make gate-arrivals``
       (every ``fabric_clk`` register) (run d14)
   * - B8
     - The hold-buffer and power estimates are not derived, and one total
       limit can hide growth in one kind behind a fall in another.
     - minor
     - The run record gives the hold buffers by the kind of endpoint
       before and after, and the top's own power by kind on the same
       workload.
     - run record of d14 (hold buffers by kind); ``make power-split``
       (runs d13, d15)

   * - E1
     - A compute reset could set IRQ_STATUS[1] from a stale ``sat_hold``,
       which has no reset, if the copy reloaded it while the fabric domain
       sees the reset.
     - serious
     - Not a fault of the plan: ``sat_copy`` takes the copy's reset term,
       which holds the compute reset as the fabric domain sees it, so it is
       0 there, and ``capture_q`` is 0 from the second such cycle; after the
       reset the first capture writes ``sat_hold`` before any copy is taken.
       Specification 14.1 and interface 9.3 now say so.
     - ``eco1 test=sat_resets``, its part sat_compute_reset (a saturated
       sweep, the bit cleared, then the compute reset stepped over the
       ``clk`` cycles of a status round, both bits read during and after);
       it fails on a copy of the RTL that copies a stale ``sat_hold`` in
       the reset (run record e1 to e7); mutants at the ECO's level (run e8)
   * - E2
     - Rerouting every changed net on M2 to M4 would remove the M5 to M7
       segments and V4 vias of tapped nets and change old sinks' timing.
     - serious
     - Only nets whose wires lie on M1 to M4 in release 1.4 are tapped; a
       net with wires on M5 or above is reached through a local net of the
       same value (its complement through a spare inverter). The ECO
       script lists the layers of every changed net before and after.
     - sign-off frozen (layers M5 to M9 and V4 to V8 unchanged) and slack
       within 2 ps of release 1.4 (ECO record)
   * - E3
     - The ECO's bench and its runs were not defined; the meet run could
       not place a write in the event's cycle; no run checked the delay
       bound.
     - serious
     - The top testbench's patch has the runs of specification 14.2; the
       meet run measures the event's cycle and writes in the cycles before,
       at and after it; a monitor checks the delay bound of every saturated
       site.
     - ``test=sat`` (parts sat_set with the delay monitor, sat_clear,
       sat_meet, sat_mask) and ``test=sat_resets`` (parts
       sat_compute_reset, reset_traffic and first_access, each reset
       alone), at the top and the derivative; the sign-off command allows
       twelve runs to a bench
   * - E4
     - Equivalence cannot match the five spare flops that the ECO uses by
       name, and a register written inside the bundle's gated group would
       differ in its clock.
     - serious
     - The new registers are plain registers with an enable outside any
       clock gate. Sign-off's equivalence handles renamed registers; if it
       does not match them, the ECO renames the five used spares to the
       patched RTL's names, listed as an exception of [frozen].
     - sign-off equiv and rtl at ``nassa_dsl_eco1``
   * - E5
     - Some tapped nets may not exist after synthesis, and SATURATED has one
       clock gate, not a low-half one.
     - moderate
     - Section 14.2 names one gate, and the ECO record gives each tapped
       net by its driver in release 1.4's netlist; the ECO script stops when
       a driver is missing.
     - the ECO script's own net checks, and equivalence
   * - E6
     - A repair in the ECO would add cells; long new branches could break
       slew or slow an old enable path; the new crossing needs its entry.
     - moderate
     - The ECO runs no repair or trim; each new connection's length is
       given, and the nearer cluster serves; the crossing is listed by the
       spare's name.
     - sign-off electrical and slack at ``nassa_dsl_eco1``; frozen's
       figures (no cell added, removed, moved or resized)
   * - E7
     - The plan lacked the [frozen] exceptions, fill, the abstract, the
       checks on the ECO'd top, coverage, mutants, CI and the record.
     - moderate
     - The ECO's sign-off configuration and make targets hold them.
     - ``nassa_dsl_eco1`` with ``--release``; own checks on the ECO'd top;
       hash of the tile and of the top's LEF (release 1.5's run e9, at
       commit 1e64450)
   * - E8
     - Interface 7.5 did not say that a compute reset of a busy engine
       raises no sweep-done event, and nothing read IRQ_STATUS at a reset.
     - moderate
     - Interface 7.5 says so (the compute reset clears the sweep-done
       register and its pending bit).
     - ``eco1 test=sat_resets``, which reads both bits around a compute
       reset of a busy engine and fails on a copy that raises sweep-done
       there
   * - E9
     - The event was defined by a count that increased, which fails at the
       wrap and after a reset copy; the first cycle of a compute reset and
       resets that start together were not covered.
     - minor
     - Interface 9.2 defines the event by sites counted since the previous
       capture; 9.3 gives the first cycle and both resets.
     - ``eco1 test=sat_resets``
   * - E10
     - Section 9.1 gave 228 and 1,539; gate share with spare flops was not
       given.
     - minor
     - Section 9.1 corrected to 226 and 1,541; section 13.2 gives gate
       share with and without the spare flops.
     - ``make gate-share`` (synthesized netlists, which hold no spares)
   * - E11
     - One tie drives 33 inputs; both register-file clusters had one point;
       the tile's margin to 62 % was not shown with hold buffers.
     - minor
     - Two ties a cluster (16 and 17 inputs); the register file's clusters
       3 um above and below its centre; the record gives the routed
       utilization.
     - sign-off electrical; ``make check-routed-tile`` (run record)
   * - N1
     - The insertion estimate left out the feed from the west port to the
       spine's centre, 107 um longer at eight columns, and did not say where
       the control region's taps branch.
     - moderate
     - Section 15.4 counts four more repeaters (about 90 ps at SS, 50 ps
       at FF) and branches the control and gated taps at the centre.
     - ``nassa_dsl16`` clocks; ``make dsl16-checks`` (``clock-skew``,
       ``gate-arrivals``)
   * - N2
     - The spine height was scaled from a count that section 8.2 does not
       give, and section 8.2's own rule gives 9.72 um.
     - moderate
     - Section 15.3 states the rule that run d08 met (the crossing nets on
       half of the spine's tracks) and counts the nets by kind; the record
       counts them on the routed derivative.
     - runs n2 and later (global-route overflow and tightest gcell);
       sign-off routing
   * - N3
     - Applied to release 1.4, the control region's rule gives 15.6 um, so
       it shows no growth; pins and spares were left out.
     - minor
     - Section 15.3 gives the rule with the pins and spares and cites run
       n1 for the growth.
     - runs n1 and n2; ``make dsl16-checks`` (``check-floorplan``,
       ``region-use``)
   * - N4
     - The write-answer window after a compute reset was given only at 12
       tiles (27 and 28 cycles), and no bench stepped it at 16.
     - moderate
     - Section 15.6 gives 29 and 30 cycles (21 + N/2 and 22 + N/2); the
       reset-stepping bench runs on the derivative.
     - ``make dsl16-checks`` (``reset-step``)
   * - N5
     - 166.7 sites/us is not the rate at 0.889 ns (166.65), and the goal of
       166.6 leaves 0.03 cycles a site, so the window of the measure
       matters.
     - moderate
     - Section 15 gives 166.65; the workload measures over whole rounds
       three rounds in from both ends, where a site every 108 cycles a tile
       gives 166.65.
     - ``nassa_dsl16`` bench figures ``bench_sites_per_us`` and
       ``bench_site_interval_cycles``
   * - N6
     - The job's trace of the gate offset (13.5 ps) and the derivation of
       section 13.4's two 20 ps figures were missing.
     - moderate
     - Sections 15.10 and 15.11 give both, measured on release 1.4 and on
       the derivative.
     - ``make port-margins`` on both tops; ``make gate-arrivals``
   * - N7
     - Several targets of the job had no check: floorplan, reset-x, gate
       share, hand-off, site interval, spare places, power with sixteen
       tiles, hash equality of release 1.4, the tile as a macro, CI.
     - minor
     - Section 15.9 gives every target with its check.
     - ``make dsl16-checks``; ``nassa_dsl16`` sign-off; the release record
   * - N8
     - Section 15.5 said the tiles have two chains each; they have four,
       joined north to south in pairs.
     - minor
     - Section 15.5 corrected.
     - ``make dsl16-checks`` (``scan-shift-top``, 34 chains)

2. Open Cover
=============

No cover is open. Flat timing, the skew and insertion check and the
top's designed trunk were added for run d06.
