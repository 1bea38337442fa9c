# Nassa-DSL

Nassa-DSL is the Wilson-clover stencil engine of a lattice QCD accelerator,
built in ASAP7 at 1.125 GHz as a hierarchical hard macro. The top,
`nassa_dsl`, holds an AHB-Lite register file, the lattice sequencer and the
per-tile credits, and twelve copies of one hardened logic-only tile,
`nassa_tile`, each of which applies the clover-improved Wilson operator to
one lattice site every 108 cycles, bit-exact against the reference model.
The design that ships is release 1.6: the top laid out anew from RTL that
holds the saturation interrupt, with spare cells at both levels.

<img src="doc/images/nassa_dsl_routed.png" alt="Routed top, 12 tiles, M1 to M7 (run d22)" width="640">

## Targets and results

The figures come from release 1.6's layouts, tile run t22 and top run d22,
built and judged in the project's working build from the files of commit
fec7926 (the tile's and the top's layout inputs have not changed since
7dfdcf9): the sign-off command's runs and the project's own checks of `make
signoff` ([runs/r1_6_respin.rst](runs/r1_6_respin.rst)). The
records are listed in [runs/README.rst](runs/README.rst). The sign-off
command times the top against the tile's Liberty views; `make flat-timing`
times both levels as one design.

| Target | Limit | Result (release 1.6) | Source |
|---|---|---|---|
| compute clock, setup at SS with 5% OCV | 889 ps | tile +31.1 ps; top +10.6 ps; flat +11.99 ps | sign-off, `make flat-timing` |
| hold at SS and FF, both modes | at least +5 ps | tile +7.8 ps; top +8.6 ps in both modes; flat +7.54 ps | sign-off, `make flat-timing` |
| tile and spine registers, one mean clk arrival | within 27 ps | 11.4 ps at SS, 5.0 ps at FF, worst column | `make clock-skew` |
| registers behind each gate of `clk` against the control region's plain ones | within 15 ps at SS and FF | 14.9 ps at SS, 10.8 ps at FF, worst gate | `make gate-arrivals` |
| `fabric_clk` port registers, spread at SS | at most 50 ps | 12.1 ps | `make gate-arrivals` |
| the top's hold buffers (instances named `hold<N>`) | at most 2,450 | 832 | `make gate-arrivals` |
| spare cells | at least 0.5 % of the tile's cells, 2 % of the top's own | tile 204 (0.56 %), top 255 (2.25 %) | `make spare-report` |
| clock gating | throughout | 82.2 % of the tile's flops and 81.4 % of the top's behind a gate, on the synthesized netlists | `make gate-share` |
| tile latency, every site | at most 140 cycles, spread 0 | 127 cycles, spread 0 | tile bench, `make latency-netlist` |
| site interval per tile; throughput | at most 108 cycles; at least 124.9 sites/us | 108; 124.98 sites/us at 12 tiles | tile and top benches |
| die areas | tile 10,400 um2, top 150,900 um2 | 10,391.2 um2 and 141,309.8 um2, release 1.3's outlines | sign-off goals |
| tile utilization | 62 % | 61.5 % routed | `make check-routed-tile` |
| placed cells | about 430,000 | 447,724 in the routed layouts, fill and taps aside | `make vt-share` |
| SLVT share, tile and total | at most 32 % | 14.2 % and 13.9 % | `make vt-share` |
| static IR drop | 0.5 % tile, 2.5 % top | 0.249 % tile, 1.45 % top with the tiles' current | sign-off ir |
| power, workload at TT | none set | 14.55 mW a tile; the top 177.16 mW with its tiles, its own logic 2.51 mW | sign-off power, `make power-split` |
| scan chains | 4 per tile, 2N+2 at the top, full scan | all 26 chains of the top shift clean | `make scan-shift-top` |
| saturation interrupt | as the interface specification, section 9 | every saturated site within its delay bound (10.9 to 21.0 ns against 31.3 ns) | top bench, runs `sat` and `sat_resets` |
| a tile mask of no tile; a fabric reset alone | no hang; no configuration register changed | `cmd_ready` held at 0 and the mask restored (case `mask_no_tile`); LATTICE kept in 36 trials with each synchronizer at two or three edges | top bench, `make cdc-order` |

## The derivative nassa_dsl16

`nassa_dsl16` is a second macro with sixteen tiles in two rows of eight, on
the same tile, from the top's RTL with an ID of 0x4E445336 and a TILES
register (Design Specification, section 15; interface specification,
section 10). `make dsl16` builds it from the top's files and the patches in
`dsl16/`. Its figures come from run n36 at commit fec7926
([runs/r1_6_respin.rst](runs/r1_6_respin.rst); the earlier runs in
[runs/n1_dsl16.rst](runs/n1_dsl16.rst)).

| Target | Limit | Result | Source |
|---|---|---|---|
| sign-off | SIGNOFF PASS | not met: SIGNOFF OPEN in run n36 (28 passed), the mutants 25 of 30 under a tool row | sign-off |
| setup at SS, top and flat | at least +5 ps | top +2.2 ps; flat +15.9 ps | sign-off, `make flat-timing` |
| hold at SS and FF, top and flat | at least +5 ps | top +3.2 ps; flat -6.1 ps at `site_in_valid` of column 1, 244 ends | sign-off, `make flat-timing` |
| throughput, site interval | at least 166.6 sites/us, 108 cycles | 166.65 sites/us, 108 | sign-off bench figures |
| die area | at most 201,200 um2 | 188,370.8 um2 (857.088 x 219.78 um) | sign-off goals |
| tile and spine registers, one mean clk arrival | within 27 ps | 10.3 ps at SS, 5.8 ps at FF, worst column | `make clock-skew` |
| gates against the control region's plain registers | within 15 ps at SS and FF | 11.0 ps at SS, 9.1 ps at FF, worst gate | `make gate-arrivals` |
| `fabric_clk` port registers, spread at SS | at most 50 ps | 10.2 ps | `make gate-arrivals` |
| hold buffers | at most 2,450 | 1,614 | `make gate-arrivals` |
| static IR drop, top's share | at most 2.5 % | 1.33 % VDD, 1.50 % VSS, with the tiles' current | sign-off ir |
| SLVT share in total | at most 32 % | 13.9 % of 595,466 cells | `make vt-share` |
| spare cells of the top's own cells | at least 2 %, every unit and the spine | 289 in 17 clusters, 2.12 % of 13,626 cells, both domains, at every unit and each column | `make spare-report` |
| scan chains | 34, shifting clean | all 34 | `make scan-shift-top` |
| power at the workload, sixteen tiles | reported | 236.44 mW with the tiles (14.55 mW each), the top's own logic 3.57 mW | sign-off power, `make power-split` |

## State

**Release 1.6 is commit fec7926. SIGNOFF PASS at nassa_tile and
nassa_dsl; nassa_dsl16 is not signed off.** It mends two faults of the
top's control logic that were in release 1.4's RTL, and so in release 1.4
with ECO 1 and in release 1.5: a tile mask that names no tile of the macro,
then a command, left the engine busy for good, and a fabric reset alone
could apply the last configuration write, even one answered ERROR. The
top's RTL holds the saturation interrupt that ECO 1 had put into release
1.4's layout in metal. Each level was laid out anew in the project's
working build, from committed files, and judged by the sign-off command
without the release bars: the tile (run t22, SIGNOFF PASS, 28 passed), the
top (run d22, SIGNOFF PASS, 29 passed, its figures recorded) and the
derivative (run n36, SIGNOFF OPEN, 28 passed, open on its mutants alone). Every own check passed and every
fault case failed as it must, on the top and on the derivative, but the
derivative's flat timing, whose hold misses by 6.1 ps at the tiles' stream
inputs (a pending row). No clean clone was built and no run had
`--release` ([runs/r1_6_respin.rst](runs/r1_6_respin.rst)).

Open, in [signoff/pending](signoff/pending):

- A tool row for the derivative's mutants (`nassa_dsl16:mutants:all`): 25
  of 30 caught in runs n10, n22, n23, n34 and n36; four survivors (0, 5, 24
  and 28 of the new draw) are proved equal at their modules (`make
  survivor-proofs-dsl16`) and the fifth (12) shows only in a result word
  while its valid is 0 (specification, section 15.12). This row keeps
  nassa_dsl16 from SIGNOFF PASS.
- The derivative's +5 ps targets (`dsl16:slack_at_least_5_ps`): top setup
  +2.2 ps and hold +3.2 ps at sign-off, flat hold -6.1 ps at the tiles'
  stream inputs (run n36).
- A tool row for the tile's mutants: mutant 21 is equivalent, but its proof
  did not end within the command's fixed CPU time in runs t19 and t20a; it
  ended in t20, t21 and t22, where nothing failed under the row.
- ECO 1's setup at SS in mode func, 2.51 ps below release 1.4's against the
  2 ps asked (`eco1:slack_within_2_ps`), concerns release 1.4's macro with
  ECO 1; the ECO is not built from release 1.6 on.

CI at commit 7ccd831, in a clean clone with an empty environment, beside the
derivative's record run: 31 steps passed in 3,230 s; at 47a44fd in 2,552 s
([tools/README.rst](tools/README.rst)).

The known weaknesses are listed in the Nassa-DSL Integration Notes,
section 10, [Known Weaknesses](doc/integration.rst#known-weaknesses).

## Releases

- Release 1.6: commit fec7926, the top laid out anew with the saturation interrupt in its RTL and two faults of its control logic mended; SIGNOFF PASS at nassa_tile and nassa_dsl in the working build, nassa_dsl16 SIGNOFF OPEN on its mutants ([runs/r1_6_respin.rst](runs/r1_6_respin.rst)).
- Release 1.5: commit 1e64450, release 1.4 with ECO 1 and the derivative nassa_dsl16; SIGNOFF PASS at nassa_tile, nassa_dsl and nassa_dsl_eco1, SIGNOFF FAIL at nassa_dsl16 on its mutants ([runs/r1_5_release.rst](runs/r1_5_release.rst)).
- Release 1.4 with ECO 1: commit 40c905e ([runs/r1_4_release.rst](runs/r1_4_release.rst)).
- Release 1.3: commit f434028, SIGNOFF PASS at both levels ([runs/r1_3_release.rst](runs/r1_3_release.rst)).
- Release 1.2: commit 13be4cc, SIGNOFF PASS at both levels, its recorded figures in 7d490a7 ([runs/r1_2_release.rst](runs/r1_2_release.rst)).
- Release 1.1: commit c7e4972, tile SIGNOFF PASS, top failing its release run on its mutants alone ([runs/r1_1_release.rst](runs/r1_1_release.rst)).
- Release 1.0: commit d4f7051, tile SIGNOFF PASS, top failing its release run on its mutants alone ([runs/r1_0_release.rst](runs/r1_0_release.rst)).

## Building and testing

The test command is `bash .ci/run`, which runs `make ci`: the sign-off
command's front-end checks with coverage and mutants at both levels, with
mutants at the derivative (its sources made by `make dsl16-src`), the tile
flow through placement, equivalence of the placed tile with its RTL, the
early checks at both levels, and the project's own checks that need no
routed layout, each also seen to fail on a bad input.

`make signoff` takes both levels and the derivative from the committed
files to GDS, runs the whole sign-off command at each of the three
(`SIGNOFF_FLAGS=--release` for the release bars), then every own check and
its fault case on the top and on the derivative. `make dsl16` alone makes
the derivative, and `make help` lists the other targets. ECO 1's flow
(`flow/eco1.mk`, `flow/eco1*.tcl`, `eco/`, `signoff/nassa_dsl_eco1.toml`)
is outside the build since release 1.6 and runs at commit 1e64450, where
`make eco1` makes it on release 1.4's top; its bench patch,
`eco/eco1_tb.patch`, is the top bench's saturation tests.

The flow needs the installed `signoff` command, which is the project's
sign-off, OpenROAD-flow-scripts with its ASAP7 platform in `$FLOW_HOME`,
Verilator, KLayout, SymbiYosys with Yices and Python 3 with NumPy. The
synthesis, layout, simulation and equivalence tools, their versions and
which step each runs are described in [tools/README.rst](tools/README.rst).
Documents: [specification](doc/specification.rst),
[interface](doc/interface.rst), [integration notes](doc/integration.rst),
[design review](doc/design_review.rst).
