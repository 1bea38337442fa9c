# Nassa-DSL

Nassa-DSL is the Wilson-clover stencil engine of a lattice QCD accelerator,
built in ASAP7 at 1.125 GHz as a hierarchical hard macro. The top,
`nassa_dsl`, holds an AHB-Lite register file, the lattice sequencer and the
per-tile credits, and twelve copies of one hardened logic-only tile,
`nassa_tile`. Each tile applies the clover-improved Wilson operator to one
lattice site every 108 cycles, bit-exact against the reference model.

<img src="doc/images/nassa_dsl_routed.png" alt="Routed top, 12 tiles, M1 to M7 (run d14)" width="640">

**Release 1.3, commit f434028. Signed off: SIGNOFF PASS at both levels.**
With the lock present the whole sign-off command gave SIGNOFF PASS with
`--release` at the tile (28 passed) and the top (30 passed), and `make
signoff` from a clean clone of f434028 exited 0 in 114 minutes: SIGNOFF
PASS at both levels, the top's `record` check passing against the
commit's own figures, every own check passing and every fault case failing
as it must. The clean clone's tile equals release 1.2's by the hashes of
its database, views and flow stamps, and its top equals run d14's. CI alone
on the machine: 24 steps passed in 1,161 s. Nothing is pending.
[runs/r1_3_release.rst](runs/r1_3_release.rst) holds the verdict tables,
the figures against release 1.2 and what was not run. Release 1.3 balances the top's clock tree below its
22 clock gates (section 9.2 of the specification): a matched delay in front
of each gate, trimmed at the tree and again on extracted wires in the ECO
stage, `fabric_clk`'s plain registers behind a trimmed chain, scan chains
ordered by gate, and hold repair without the placer's crosstalk padding.
Every gate's registers now arrive within 8.3 ps of the control region's
plain registers at SS and 7.0 ps at FF (release 1.2: up to 29.5 ps),
`fabric_clk`'s port registers spread 16.9 ps at SS (111.7 ps), and the
top's hold buffers fell from 4,714 to 852. RTL, testbenches, bench data and
the tile are release 1.2's. [runs/d14_balance.rst](runs/d14_balance.rst)
records the runs that decided the tree.

Release 1.2 is commit 13be4cc (SIGNOFF PASS at both levels, its recorded
figures in 7d490a7, [runs/r1_2_release.rst](runs/r1_2_release.rst)).
Release 1.1 is commit c7e4972 (tile SIGNOFF PASS, top failing its release
run on its mutants alone, [runs/r1_1_release.rst](runs/r1_1_release.rst)),
and release 1.0 is commit d4f7051
([runs/r1_0_release.rst](runs/r1_0_release.rst)).

## Targets and results

The figures below come from runs t11 and d15 of release 1.3 (the release
runs and `make signoff` at commit f434028; the top's layout is run d14's,
the tile's release 1.2's) and the project's own checks on that layout; the
records are listed in [runs/README.rst](runs/README.rst). The sign-off
command times the top against the tile's Liberty views; `make flat-timing`
times both levels as one design.

| Target | Limit | Result | Source |
|---|---|---|---|
| compute clock, setup at SS with 5% OCV | 889 ps | tile +20.2 ps, top +8.7 ps, flat +11.8 ps | sign-off, `make flat-timing` |
| hold at SS and FF | met | tile +8.7 ps, top +10.9 ps in both modes, flat +8.5 ps | sign-off, `make flat-timing` |
| tile and spine registers, one mean clk arrival | within the 27 ps setup uncertainty | 7.0 ps at SS, 6.8 ps at FF, worst column | `make clock-skew` |
| registers behind each gate of `clk` against the control region's plain ones | within 15 ps at SS and FF | 8.3 ps at SS, 7.0 ps at FF, worst gate (release 1.2: 29.5 and 12.6 ps) | `make gate-arrivals` |
| `fabric_clk` port registers, spread at SS | at most 50 ps | 16.9 ps (release 1.2: 111.7 ps) | `make gate-arrivals` |
| the top's hold buffers (instances named `hold<N>` in its final netlist) | at most 2,450 | 852 (release 1.1: 1,954, release 1.2: 4,714) | `make gate-arrivals` |
| clock gating | throughout | 82.2 % of the tile's flops and 81.7 % of the top's behind a gate, 82.2 % of the design's | `make gate-share` |
| tile latency, every site | at most 140 cycles, spread 0 | 127 cycles, spread 0, on RTL and on the routed netlist | tile bench, `make latency-netlist` |
| site interval per tile | at most 108 cycles | 108 | tile and top benches |
| throughput | at least 124.9 sites/us | 124.98 sites/us at 12 tiles | top bench |
| tile die area | at most 10,400 um2 | 10,391.2 um2 (100.224 x 103.68 um) | sign-off goals |
| top die area | at most 150,900 um2 | 141,309.8 um2 (644.544 x 219.24 um) | sign-off goals |
| tile utilization | 62 % | 61.6 % routed | `make check-routed-tile` |
| placed cells | about 430,000 | 451,074 in the routed layouts (12 x 36,674 + 10,986), fill and taps aside | `make vt-share`, `make region-use` |
| SLVT share, tile and total | at most 32 % | 12.3 % and 11.9 % routed | `make vt-share` |
| channel between tiles | at most 10 um | 5.184 um | `make check-floorplan` |
| static IR drop | 0.5 % tile, 2.5 % top | 0.243 % tile, 1.59 % top with the tiles' current | sign-off ir |
| power, workload at TT | none set; the top's own below release 1.2's 2.525 mW | 14.3 mW a tile; the top 174.6 mW with its tiles, of which its own logic 2.466 mW (release 1.2: 174.7 and 2.525 mW; release 1.1: 177.1 and 4.96 mW) | sign-off power, `make power-split` |
| stage balance, arithmetic stages | at least 60 % of the period | 71.7 to 79.0 % on the routed tile at SS | `make stage-balance-routed` |
| scan chains | 4 per tile, 2N+2 at the top | all 26 chains of the top shift clean, gates held open by `scan_en` (24 of 3,634 or 3,636 flops, 1,541 and 226) | `make scan-shift`, `make scan-shift-top` |
| unknown control outputs after reset | none | none, RTL and synthesized netlists | `make reset-x` |
| resets stepped through the crossings | answers as the interface defines | 273 runs a seed at two seeds, all pass | `make reset-step` |
| gated modules against release 1.1 | every output equal in every cycle | proved for all six, `scan_en` at 0 | `make gating-proofs` |
| top's surviving mutants 0, 1 and 6 | change no output of their module | proved, 6 under its interface rule | `make survivor-proofs` |

## Closed and open

Closed: the specification and interface (register map and reset behaviour
included), the bit-exact model and its vectors, the RTL of both levels with
clock gates at both, both testbenches and the reset-stepping test,
constraints for both modes at both levels, synthesis, floorplans at the 62%
tile outline and a top sized from its contents, power grids, scan, the
tile's clock tree and the top's designed clk trunk with its gated tap and
the tree balanced below its gates, routing, the top's ECO stage and GDS of
both levels, the sign-off of both levels (release runs of release 1.3), flat
timing across the hierarchy, the clock skew and gate arrival checks, and the
hand-off files of both levels (`make handoff`).

Open: nothing. [signoff/pending](signoff/pending) is empty, and the
release runs of both levels gave SIGNOFF PASS with the lock present.

Known weaknesses, none of which fails a check:

- The top's mutants pass at the limit (26 of 30, 86.7 % against 85 %),
  and the command does not try its proofs on the flat top. Of the seven
  survivors, `make survivor-proofs` proves 0, 1 and 6; 10, 94, 102 and 108
  rest on reading the RTL or the netlist's structure (specification, section
  12.2). Mutant 102 survives because gate C9 closes in the state where it
  would have spoiled a held value, as the review of the gates expected
  (finding G4).
- The tile's mutants reach 26 of 30 only because the sign-off command
  proves mutant 21 equivalent within its fixed 20 s of CPU, which one CI run
  overran on a loaded machine; patience does not lengthen that time. CI runs
  the tile's front end alone.
- The top's setup margin is thin: +8.7 ps at SS by the tiles' views, on
  the stream inputs into the tiles, whose hold and setup windows are both
  narrow because the tile's input-to-ready paths use most of the period.
  The tiles' views and flat timing count the port budgets from different
  references (the top's own registers, or all registers), so the top's
  registers are aimed between them: the trim allows 9 ps at SS and 7 ps at
  FF for what global-route wires misjudge against extraction, a measured
  correction (runs b4 to b8) that a new floorplan or tree may need to
  measure anew.
- Hold repair no longer pads ends that meet its margin against crosstalk,
  and no check of the project or the sign-off command analyses crosstalk.
  The output ports that lost about 1,970 such buffers meet hold by 33.6 ps
  in flat timing.
- The gates' delay cells cost more power than the plan derived: 44 cells in
  front of the 22 gates against about 15, so the top's own power fell from
  2.525 to 2.466 mW rather than to the 2.44 mW expected. The fabric clock's
  plain registers now arrive with its gated ones, 182 ps at SS against
  105 ps before (integration notes).
- The ECO stage trims the gates' delay cells on extracted wires, repairs
  hold to 13 ps and keeps setup to 11 ps on its own extraction; in release
  1.3 it added 86 buffers, resized 31 cells and rerouted 241 nets with no
  router violation. Sign-off reads hold up to 1.7 ps and setup up to 6 ps
  worse than the stage's extraction.
- Flat timing reads the top's hold 2.4 ps worse than the top's own report
  (+8.5 against +10.9 ps, on `site_in_valid[0]` into tile 0 at FF), because
  the port budgets count from the mean clock arrival of every register the
  timer sees, tile registers included. It gives every tile copy the same
  SPEF and treats coupling as ground.
- The hand-off SDC of each mode and corner reproduces the sign-off timing of
  that corner to 0.00 ps. As OpenSTA applies a reference pin, the sign-off
  command times each output half the reference register's early-to-late
  spread more leniently than the mean clock arrival that the budgets name,
  and each input that much more strictly (17.3 ps at SS on the tile's clock
  in release 1.1).
- The DRC deck runs on the windows the command samples: 36 of the tile's
  121 and 286 of the top's 1,430.
- The reset-stepping test starts from random two-state register values,
  not unknowns, and steps the RTL only. Three reset bugs tried in the
  crossing logic pass it, since none changes a port with minimum-length
  resets in zero-delay simulation.
- The module proofs start both copies with every register at 0 and read the
  RTL; the gates' proofs use a behavioural model of the ICG cell, since the
  formal front end cannot read the kit's model.
- Tile utilization is 61.6 % against 62 %, within 38 um2 of cells.
- The final global route of each level leaves a few tracks of overflow,
  which detailed routing clears with no violation.

The RTL was frozen at commit ea47412 and changed since only for release
1.2's clock gates (review finding G1 to G7 and the finding that the top had
no gate) and for the sign-off `rtl` check's failure on the gated queue
entries. Every change under `rtl/` names in its commit message the report,
review finding or failing test that calls for it.

## Building and testing

The test command is `bash .ci/run`, which runs `make ci`: the sign-off
command's front-end checks with coverage and mutants at both levels (the
tile's alone, ahead of the parallel lanes), the tile flow through placement,
equivalence of the placed tile with its RTL, the early checks at both
levels, and the project's own checks (floorplan and scan, stage balance,
SLVT share, scan shift, latency on the netlist, four-state reset, reset
stepping, module proofs of the top's surviving mutants), each of which is also seen to fail on a bad input.

`make signoff` takes both levels from the committed files to GDS, runs the
whole sign-off command at each, then every own check and its fault case:
flat timing and clock skew, routed utilization, SLVT share, stage balance
on the placed and on the routed tile, latency on the routed netlist, scan
shift, four-state reset, reset stepping, the survivors' module proofs and
the hand-off. `make handoff`
writes the hand-off files of both routed levels to `build/handoff` and
checks them, as [doc/integration.rst](doc/integration.rst) describes.
`make pictures-routed` and `make pictures-congestion` draw the layout and
congestion pictures in `doc/images`. `make help` lists the other targets.
Stages are redone only when the content of their inputs changes.

The reference model is `model/nassa_model.py`. `python3
model/gen_vectors.py` checks the model's fixed-point results against a
floating-point evaluation on every site and rewrites the test vectors in
`tests/cases` (tile, extreme and top sets), which the testbenches read.
The vectors are generated from fixed seeds, so a rerun gives the same files.

The flow needs the installed `signoff` command, which is the project's
sign-off, OpenROAD-flow-scripts with its ASAP7 platform in `$FLOW_HOME`,
Verilator, KLayout, SymbiYosys with Yices and Python 3 with NumPy. The synthesis, layout,
simulation and equivalence tools, their versions and which step each runs
are described in [tools/README.rst](tools/README.rst).

## Documents

- [doc/specification.rst](doc/specification.rst): the design specification, with floorplan, clocks, power and budgets.
- [doc/interface.rst](doc/interface.rst): ports, site and result formats, commands, registers and resets.
- [doc/integration.rst](doc/integration.rst): hand-off files and notes for chip integration.
- [doc/design_review.rst](doc/design_review.rst): review findings and the tests that cover them.
- [runs/README.rst](runs/README.rst): the run table and run records.
