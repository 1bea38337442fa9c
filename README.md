# Nassa-DSL

Nassa-DSL is the Wilson-clover stencil engine of a lattice QCD accelerator,
built in ASAP7 at 1.125 GHz as a hierarchical hard macro. The top,
`nassa_dsl`, holds an AHB-Lite register file, the lattice sequencer and the
per-tile credits, and twelve copies of one hardened logic-only tile,
`nassa_tile`, each of which applies the clover-improved Wilson operator to
one lattice site every 108 cycles, bit-exact against the reference model.
The design that ships is release 1.4 with ECO 1: spare cells at both levels,
and a saturation interrupt added to the top in metal alone.

<img src="doc/images/nassa_dsl_routed.png" alt="Routed top with ECO 1, 12 tiles, M1 to M7 (run e7)" width="640">

## Targets and results

The figures come from the layouts of release 1.4 (tile run t19, top run
d19) and ECO 1 on that top (run e7), equal by hash to the release runs'
layouts (t20, d20, e8) at commit 40c905e: the sign-off
command's runs and the project's own checks in `make signoff`. The records
are listed in [runs/README.rst](runs/README.rst). The sign-off command
times the top against the tile's Liberty views; `make flat-timing` times
both levels as one design.

| Target | Limit | Result (release 1.4 with ECO 1) | Source |
|---|---|---|---|
| compute clock, setup at SS with 5% OCV | 889 ps | tile +31.1 ps; top +9.6 ps (release 1.4 without the ECO +12.1 ps); flat +19.96 ps | sign-off, `make flat-timing` |
| hold at SS and FF, both modes | at least +5 ps | tile +7.8 ps; top +9.1 ps in both modes; flat +8.13 ps | sign-off, `make flat-timing` |
| ECO 1 against release 1.4, worst setup and hold in each mode and corner | within 2 ps | hold and five of six setup figures within 0.01 ps; setup at SS in func 2.51 ps lower (pending row, see State) | sign-off, run record e7 |
| ECO 1 in metal alone | no cell added, removed, moved or resized; M5 and above unchanged | met: 33 spare cells used, 63 nets changed on M1 to M4, the LEF equal to release 1.4's | sign-off frozen, `make eco1-report` |
| tile and spine registers, one mean clk arrival | within 27 ps | 6.4 ps at SS, 5.4 ps at FF, worst column | `make clock-skew` |
| registers behind each gate of `clk` against the control region's plain ones | within 15 ps at SS and FF | 13.5 ps at SS, 8.8 ps at FF, worst gate (release 1.3: 8.3 and 7.0 ps) | `make gate-arrivals` |
| `fabric_clk` port registers, spread at SS | at most 50 ps | 10.9 ps | `make gate-arrivals` |
| the top's hold buffers (instances named `hold<N>`) | at most 2,450 | 890 (release 1.3: 852) | `make gate-arrivals` |
| spare cells | at least 0.5 % of the tile's cells, 2 % of the top's own | tile 204 (0.56 %), top 255 (2.26 %); 222 left after ECO 1 | `make spare-report`, `make eco1-report` |
| clock gating | throughout | 82.2 % of the tile's flops and 81.7 % of the top's behind a gate, on the synthesized netlists | `make gate-share` |
| tile latency, every site | at most 140 cycles, spread 0 | 127 cycles, spread 0 | tile bench, `make latency-netlist` |
| site interval per tile; throughput | at most 108 cycles; at least 124.9 sites/us | 108; 124.98 sites/us at 12 tiles | tile and top benches |
| die areas | tile 10,400 um2, top 150,900 um2 | 10,391.2 um2 and 141,309.8 um2, release 1.3's outlines | sign-off goals |
| tile utilization | 62 % | 61.5 % routed | `make check-routed-tile` |
| placed cells | about 430,000 | 447,640 in the routed layouts, fill and taps aside | `make vt-share` |
| SLVT share, tile and total | at most 32 % | 14.2 % and 13.9 % | `make vt-share` |
| static IR drop | 0.5 % tile, 2.5 % top | 0.249 % tile, 1.48 % top with the tiles' current | sign-off ir |
| power, workload at TT | none set | 14.55 mW a tile; the top 177.16 mW with its tiles, its own logic 2.51 mW | sign-off power |
| scan chains | 4 per tile, 2N+2 at the top, full scan | all 26 chains of the ECO'd top shift clean, the used spare flops included | `make scan-shift-top` on the ECO'd top |
| saturation interrupt | as the interface specification, section 9 | every saturated site within its delay bound (10.9 to 21.0 ns against 31.3 ns); both new bench runs pass | ECO 1's bench |

## The derivative nassa_dsl16

`nassa_dsl16` is a second macro with sixteen tiles in two rows of eight, on
release 1.4's tile, with ECO 1's function in its RTL, an ID of 0x4E445336
and a TILES register (Design Specification, section 15; interface
specification, section 10). `make dsl16` builds it from release 1.4's files
and the patches in `dsl16/`. Its figures come from run n22 at commit
5a78692 ([runs/n1_dsl16.rst](runs/n1_dsl16.rst)); release 1.5's run n23
repeated them on the same layout.

| Target | Limit | Result | Source |
|---|---|---|---|
| sign-off | SIGNOFF PASS | not met: SIGNOFF OPEN in run n22 (28 passed); SIGNOFF FAIL with the release bars in run n23 (29 passed), the mutants 25 of 30 under a tool row | sign-off |
| setup at SS, top and flat | at least +5 ps | top +2.2 ps; flat +196.1 ps across the tiles' edge | sign-off, `make flat-timing` |
| hold at SS and FF, top and flat | at least +5 ps | top +1.6 ps; flat -7.3 ps at `site_in_valid` of column 1 | sign-off, `make flat-timing` |
| throughput, site interval | at least 166.6 sites/us, 108 cycles | 166.65 sites/us, 108 | sign-off bench figures |
| die area | at most 201,200 um2 | 188,370.8 um2 (857.088 x 219.78 um) | sign-off goals |
| tile and spine registers, one mean clk arrival | within 27 ps | 17.1 ps at SS, 7.7 ps at FF, worst column (column 0) | `make clock-skew` |
| gates against the control region's plain registers | within 15 ps at SS and FF | 11.0 ps at SS, 9.4 ps at FF, worst gate | `make gate-arrivals` |
| `fabric_clk` port registers, spread at SS | at most 50 ps | 10.9 ps | `make gate-arrivals` |
| hold buffers | at most 2,450 | 2,108 | `make gate-arrivals` |
| static IR drop, top's share | at most 2.5 % | 1.33 % VDD, 1.48 % VSS, with the tiles' current | sign-off ir |
| SLVT share in total | at most 32 % | 13.9 % of 595,908 cells | `make vt-share` |
| spare cells of the top's own cells | at least 2 %, every unit and the spine | 289 in 17 clusters, 2.05 % of 14,068 cells, both domains, at every unit and each column | `make spare-report` |
| scan chains | 34, shifting clean | all 34 | `make scan-shift-top` |
| power at the workload, sixteen tiles | reported | 236.59 mW with the tiles (14.55 mW each), the top's own logic 3.73 mW | sign-off power |

## State

**Release 1.4 with ECO 1 is commit 40c905e. Signed off: SIGNOFF PASS at
nassa_tile, nassa_dsl and nassa_dsl_eco1.** `make signoff
SIGNOFF_FLAGS=--release` from a clean clone of it, beside the lock, exited 0
in 8,452 s: SIGNOFF PASS with `--release` at the tile (run t20, 28 passed),
the top (run d20, 30 passed) and ECO 1 (run e8, 31 passed, frozen 17 of 17),
each `record` check passing against the commit's figures, and every own
check passing and every fault case failing as it must, on release 1.4 and
on the ECO'd top. The clean clone's layouts equal the record runs' (t19,
d19, e7) by hash. [runs/r1_4_release.rst](runs/r1_4_release.rst) holds the
verdict tables.

**Release 1.5 is commit 1e64450: release 1.4 with ECO 1, unchanged, and the
derivative nassa_dsl16, which is not signed off.** `make signoff
SIGNOFF_FLAGS=--release` from a clean clone of it, beside the lock, ran
13,436 s and exited 2: SIGNOFF PASS with `--release` at nassa_tile (run
t21), nassa_dsl (d21) and nassa_dsl_eco1 (e9); **SIGNOFF FAIL at
nassa_dsl16** (n23, 29 passed), on its mutants alone (25 of 30 against 26,
under a tool row, which the release bars do not accept). Every own check
passed and every fault case failed as it must, on release 1.4, the ECO'd top
and the derivative, except the derivative's flat timing (hold -7.32 ps at
the tiles' stream inputs). Every layout equals its record run's by hash
(release 1.4's clean clone, and run n22 for the derivative).
[runs/r1_5_release.rst](runs/r1_5_release.rst) holds the verdicts; the
derivative's runs, failed attempts included, are in
[runs/n1_dsl16.rst](runs/n1_dsl16.rst).

Open, in [signoff/pending](signoff/pending):

- ECO 1's setup at SS in mode func is 2.51 ps below release 1.4's against
  the 2 ps asked. No path changed; the sign-off constraints' input budgets
  count from the register nearest the mean clock arrival, which the ECO
  moved by 0.005 ps, passing the reference to a register 2.5 ps later
  ([runs/e1_eco1.rst](runs/e1_eco1.rst)).
- A tool row for the tile's mutants: mutant 21 is equivalent, but its proof
  did not end within the command's fixed CPU time in runs t19 and t20a
  (25 of 30); it ended in t20 and t21, where nothing failed under the row,
  which stays for the runs where it does not.
- A tool row for the derivative's mutants (`nassa_dsl16:mutants:all`): 25
  of 30 caught in runs n10, n22 and n23; four survivors are proved equal at
  their modules (`make survivor-proofs-dsl16`) and the fifth shows only in
  a result word while its valid is 0 (specification, section 15.12). This
  row keeps nassa_dsl16 from SIGNOFF PASS.
- The derivative's +5 ps targets (`dsl16:slack_at_least_5_ps`): top setup
  +2.2 ps and hold +1.6 ps, flat hold -7.3 ps at the tiles' stream inputs,
  after three approaches in runs n4 to n21.

CI alone on the machine, at release 1.5's commit 1e64450: 31 steps passed in 3,746 s,
over the 20 minutes aimed at because the front ends of the top, ECO 1 and
the derivative, each with its mutants, follow one another in one lane for
memory ([tools/README.rst](tools/README.rst)).

The known weaknesses are listed in the Nassa-DSL Integration Notes,
section 10, [Known Weaknesses](doc/integration.rst#known-weaknesses).

## Releases

- Release 1.5: commit 1e64450, release 1.4 with ECO 1 and the derivative nassa_dsl16; SIGNOFF PASS at nassa_tile, nassa_dsl and nassa_dsl_eco1, SIGNOFF FAIL at nassa_dsl16 on its mutants ([runs/r1_5_release.rst](runs/r1_5_release.rst)).
- Release 1.4 with ECO 1: commit 40c905e ([runs/r1_4_release.rst](runs/r1_4_release.rst)).
- Release 1.3: commit f434028, SIGNOFF PASS at both levels ([runs/r1_3_release.rst](runs/r1_3_release.rst)).
- Release 1.2: commit 13be4cc, SIGNOFF PASS at both levels, its recorded figures in 7d490a7 ([runs/r1_2_release.rst](runs/r1_2_release.rst)).
- Release 1.1: commit c7e4972, tile SIGNOFF PASS, top failing its release run on its mutants alone ([runs/r1_1_release.rst](runs/r1_1_release.rst)).
- Release 1.0: commit d4f7051, tile SIGNOFF PASS, top failing its release run on its mutants alone ([runs/r1_0_release.rst](runs/r1_0_release.rst)).

## Building and testing

The test command is `bash .ci/run`, which runs `make ci`: the sign-off
command's front-end checks with coverage and mutants at both levels and at
ECO 1 (its patch applied to a copy), with mutants at the derivative (its
sources made by `make dsl16-src`), the tile flow through placement,
equivalence of the placed tile with its RTL, the early checks at both
levels, and the project's own checks that need no routed layout, each also
seen to fail on a bad input.

`make signoff` takes both levels, ECO 1 and the derivative from the
committed files to GDS, runs the whole sign-off command at each of the four
(`SIGNOFF_FLAGS=--release` for the release bars), then every own check and
its fault case on release 1.4, on the ECO'd top and on the derivative. `make
eco1` alone makes ECO 1 on release 1.4's top, and `make dsl16` the
derivative. `make help` lists the other targets.

The flow needs the installed `signoff` command, which is the project's
sign-off, OpenROAD-flow-scripts with its ASAP7 platform in `$FLOW_HOME`,
Verilator, KLayout, SymbiYosys with Yices and Python 3 with NumPy. The
synthesis, layout, simulation and equivalence tools, their versions and
which step each runs are described in [tools/README.rst](tools/README.rst).
Documents: [specification](doc/specification.rst),
[interface](doc/interface.rst), [integration notes](doc/integration.rst),
[design review](doc/design_review.rst).
