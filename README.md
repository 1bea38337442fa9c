# Nassa-DSL

Nassa-DSL is the Wilson-clover stencil engine of a lattice QCD accelerator,
built in ASAP7 at 1.125 GHz as a hierarchical hard macro. The top,
`nassa_dsl`, holds an AHB-Lite register file, the lattice sequencer and the
per-tile credits, and twelve copies of one hardened logic-only tile,
`nassa_tile`. Each tile applies the clover-improved Wilson operator to one
lattice site every 108 cycles, bit-exact against the reference model.

<img src="doc/images/nassa_dsl_routed.png" alt="Routed top, 12 tiles, M1 to M7 (run d10)" width="640">

**Release 1.1, commit c7e4972. Not signed off.** Release 1.0 is commit
d4f7051 ([runs/r1_0_release.rst](runs/r1_0_release.rst)). In one `make
signoff` from a clean clone of c7e4972 (runs t09 and d11, 77 minutes, exit
0) the tile has SIGNOFF PASS and the top SIGNOFF OPEN: every check of the
top passed but its mutants, 25 of 30 caught against 26. The command's
equivalence proofs cannot decide a mutant of the flat top within the 20 s
of CPU each is given, whatever the patience, and no legal stimulus makes a
survivor change a defined output. That item stays open under a 'tool:' row
in [signoff/pending](signoff/pending), with `make survivor-proofs` (module
proofs of four survivors) standing in, so the design as a whole is not
signed off. `signoff run --release` gives SIGNOFF PASS at the tile and
SIGNOFF FAIL on the mutants alone at the top;
[runs/r1_1_release.rst](runs/r1_1_release.rst) holds both levels' verdict
tables, the figures, the changes since 1.0 and what was not run. Every own
check passed and every fault case failed as it must.

## Targets and results

The figures below come from runs t09 and d11 of release 1.1 at commit
c7e4972 (the tile's layout equals that of release 1.0, the top's that of run
d10), whose records are listed in [runs/README.rst](runs/README.rst). The sign-off
command times the top against the tile's Liberty views; `make flat-timing`
times both levels as one design.

| Target | Limit | Result | Source |
|---|---|---|---|
| compute clock, setup at SS with 5% OCV | 889 ps | tile +20.2 ps, top +24.2 ps, flat +7.6 ps | sign-off, `make flat-timing` |
| hold at SS and FF | met | tile +8.7 ps, top +4.6 ps, flat +8.9 ps | sign-off, `make flat-timing` |
| tile and spine registers, one mean clk arrival | within the 27 ps setup uncertainty | 12.7 ps at SS, 5.6 ps at FF, worst column | `make clock-skew` |
| tile latency, every site | at most 140 cycles, spread 0 | 127 cycles, spread 0, on RTL and on the routed netlist | tile bench, `make latency-netlist` |
| site interval per tile | at most 108 cycles | 108 | tile and top benches |
| throughput | at least 124.9 sites/us | 124.98 sites/us at 12 tiles | top bench |
| tile die area | at most 10,400 um2 | 10,391.2 um2 (100.224 x 103.68 um) | sign-off goals |
| top die area | at most 150,900 um2 | 141,309.8 um2 (644.544 x 219.24 um) | sign-off goals |
| tile utilization | 62 % | 61.6 % routed | `make check-routed-tile` |
| placed cells | about 430,000 | 453,764 in the routed layouts (12 x 36,674 + 13,676) | sign-off placement counts |
| SLVT share, tile and total | at most 32 % | 12.3 % and 11.9 % routed | `make vt-share` |
| channel between tiles | at most 10 um | 5.184 um | `make check-floorplan` |
| static IR drop | 0.5 % tile, 2.5 % top | 0.243 % tile, 1.85 % top with the tiles' current | sign-off ir |
| power, workload at TT | none set | 14.3 mW a tile, 177.1 mW the top with its tiles | sign-off power |
| stage balance, arithmetic stages | at least 60 % of the period | 71.7 to 79.0 % on the routed tile at SS | `make stage-balance-routed` |
| scan chains | 4 per tile, 2N+2 at the top | 4 chains of 1,817 or 1,818 flops shift clean | `make scan-shift` |
| unknown control outputs after reset | none | none, RTL and synthesized netlists | `make reset-x` |
| resets stepped through the crossings | answers as the interface defines | 273 runs a seed at two seeds, all pass | `make reset-step` |
| top's surviving mutants 0, 1, 2 and 7 | change no output of their module | proved, 0 and 7 under their interface rules | `make survivor-proofs` |

## Closed and open

Closed: the specification and interface (register map and reset behaviour
included), the bit-exact model and its vectors, the RTL of both levels,
both testbenches and the reset-stepping test, constraints for both modes at
both levels, synthesis, floorplans at the 62% tile outline and a top sized
from its contents, power grids, scan, the tile's clock tree and the top's
designed clk trunk, routing and GDS of both levels, the tile's sign-off,
the top's sign-off apart from its mutants, flat timing across the
hierarchy, the clock skew check, and the hand-off files of both levels
(`make handoff`: outline area in the models, nothing beyond the outline,
one SDC per mode and corner, each reproducing sign-off's timing of its
corner).

Open, listed with its figure in [signoff/pending](signoff/pending):

- The top catches 25 of 30 mutants against 26 (control 18 of 20). The row
  starts with 'tool:': with patience 3 the command prepares the flat top
  (2.44 million cells, 807 s) and tries every survivor, but gives each proof
  20 s of CPU, where its own proof script takes 1,089 s on an unmodified
  copy of the top (run m1, [runs/d10_margin_patience.rst](runs/d10_margin_patience.rst)).
  `make survivor-proofs` stands in: it proves survivors 0, 1, 2 and 7
  equivalent on module miters, 0 and 7 under the interface rules that rule
  them out (Design Specification, section 12.2). Survivors 11, 94 and 108
  rest on reading the RTL; 11 changes only an output bit while its valid is
  low, which the interface leaves undefined.

Known weaknesses, none of which fails a check:

- The tile's mutants reach 26 of 30 only because the sign-off command
  proves mutant 21 equivalent within its fixed 20 s of CPU, which one CI run
  overran on a loaded machine; patience does not lengthen that time. CI runs the tile's front end alone. The
  four survivors cannot be reached: two are equivalent, and the other two
  need a scale below -128 or a crossed factor on spin 1, which the tile
  never produces. The renormalizer's `high_mask` term of `clamp_high` is
  redundant, so any mutant drawn there survives or needs a proof.
- Hold margins are thin: +8.7 ps in the tile (a scan input), +4.6 ps at the
  top (site_in_valid[0] into tile 0, at FF) and +8.9 ps in flat timing. The
  top's worst path loses about 9 ps between the global router's estimate,
  where repair leaves 14 ps, and sign-off's extraction; a repair margin of
  20 ps did not reach it (+3.0 ps) and was kept out. The stream inputs'
  window is narrow because the tile's input-to-ready paths use most of the
  period.
- Tile utilization is 61.6 % against 62 %, within 38 um2 of cells.
- The final global route of each level leaves one or two tracks of
  overflow, which detailed routing clears with no violation.
- The spine has no spare height: its tightest gcell is 94 % full where the
  control region's nets enter it.
- Flat timing reads port setup about 16 ps worse than the top's own report
  (+7.6 against +23.6 ps on cmd_valid),
  because the port budgets count from the mean clock arrival of every
  register the timer sees, tile registers included. It gives every tile
  copy the same SPEF and treats coupling as ground.
- The hand-off SDC of each mode and corner reproduces the sign-off timing of
  that corner to 0.00 ps. As OpenSTA applies a reference pin, the sign-off
  command times each output half the reference register's early-to-late
  spread more leniently than the mean clock arrival that the budgets name,
  and each input that much more strictly: 17.3 ps at SS on the tile's clock
  and 36.3 ps on the top's. The router's own timer reads the same
  constraints up to 23 ps stricter at the tile's outputs.
- The DRC deck runs on the windows the command samples: 36 of the tile's
  121 and 286 of the top's 1,430.
- The reset-stepping test starts from random two-state register values,
  not unknowns, and steps the RTL only. Three reset bugs tried in the
  crossing logic pass it, since none changes a port with minimum-length
  resets in zero-delay simulation.

The RTL is frozen at commit ea47412, whose RTL last changed in 97365ce.
No report, review finding or failing test since has called for an RTL
change. After the freeze, every change under `rtl/` must name in its commit
message the report, review finding or failing test that calls for it.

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
