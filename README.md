# Nassa-DSL

Nassa-DSL is the Wilson-clover stencil engine of a lattice QCD accelerator,
built in ASAP7 at 1.125 GHz as a hierarchical hard macro. The top,
`nassa_dsl`, holds an AHB-Lite register file, the lattice sequencer and the
per-tile credits, and twelve copies of one hardened logic-only tile,
`nassa_tile`. Each tile applies the clover-improved Wilson operator to one
lattice site every 108 cycles, bit-exact against the reference model.

![Routed top, 12 tiles, M1 to M7 (run d06)](doc/images/nassa_dsl_routed.png)

**Status: not signed off.** In one `make signoff` from a clean clone (runs
t06 and d07, commit 859ac22) the tile has SIGNOFF PASS and the top SIGNOFF
OPEN: every check of the top passed but its mutants and its throughput
goal, the two rows of [signoff/pending](signoff/pending), so the design as
a whole is not signed off.

## Targets and results

The figures below come from the runs named in
[runs/README.rst](runs/README.rst), whose table gives the commit of each.
The sign-off command times the top against the tile's Liberty views;
`make flat-timing` times both levels as one design.

| Target | Limit | Result | Source |
|---|---|---|---|
| compute clock, setup at SS with 5% OCV | 889 ps | tile +26.8 ps, top +16.6 ps, flat +8.6 ps | runs t05, d06 |
| hold at SS and FF | met | tile +9.3 ps, top +8.2 ps, flat +8.1 ps | runs t05, d06 |
| tile and spine registers, one mean clk arrival | within the 27 ps setup uncertainty | 14.0 ps at SS, 3.6 ps at FF, worst column | `make clock-skew`, run d06 |
| tile latency, every site | at most 140 cycles, spread 0 | 127 cycles, spread 0, on RTL and on the routed netlist | tile bench, `make latency-netlist`, run t06 |
| site interval per tile | at most 108 cycles | 108 | tile and top benches |
| throughput | 166.6 sites/us (locked) | 124.98 sites/us at 12 tiles | top bench; open, see below |
| placed cells | about 430,000 | 422,317 at placement (12 x 34,359 + 10,009) | runs t02, d02 |
| tile utilization | 62 % | 60.9 % routed | `make check-routed-tile`, run t05 |
| SLVT share, tile and total | at most 32 % | 12.8 % and 12.4 % routed (8.3 % and 8.1 % placed) | `make vt-share`, runs t05, d06 |
| channel between tiles | at most 10 um | 5.184 um | `make check-floorplan` |
| static IR drop | 0.5 % tile, 2.5 % top | 0.244 % tile, 1.38 % top with the tiles' current | runs t05, d06 |
| stage balance, arithmetic stages | at least 60 % of the period | 70.8 to 81.9 % on the routed tile at SS (75.7 to 87.0 % placed) | `make stage-balance-routed`, `make stage-balance`, run t06 |
| scan chains | 4 per tile, 2N+2 at the top | 4 chains of 1,817 or 1,818 flops shift clean | `make scan-shift` |
| unknown control outputs after reset | none | none, RTL and synthesized netlists | `make reset-x` |

## Closed and open

Closed: the specification and interface, the bit-exact model and its
vectors, the RTL of both levels, both testbenches, constraints for both
modes at both levels, synthesis, floorplans, power grids, scan, the tile's
clock tree and the top's designed clk trunk, routing and GDS of both
levels, the tile's views, the tile's whole sign-off run, the top's whole
sign-off run apart from the two items below, flat timing across the
hierarchy and the clock skew check.

Open, each listed with its figure in [signoff/pending](signoff/pending):

- The top catches 25 of 30 mutants against 26. The five survivors are
  held unobservable by reading the RTL, without a proof.
- The locked throughput goal of 166.6 sites/us is the figure for 16 tiles.
  At 12 tiles, chosen from the placed cell count as the requirements allow,
  the throughput scales to 125.0, so the goal stays open.

Known weaknesses, none of which fails a check:

- The tile's mutants reach 26 of 30 only because the sign-off command
  proves mutant 21 equivalent, within a fixed CPU time that one CI run
  overran on a loaded machine. CI therefore runs the tile's front end
  alone. The four survivors were found unreachable by reasoning and by
  simulating mutated copies, not by proof.
- Hold margins are thin: +8.2 ps at the top (an AHB input at FF) and
  +9.3 ps in the tile.
- After extraction the spine registers of column 4 arrive 14 ps before its
  tiles' registers at SS. The trunk's delay chains are trimmed at global
  route, with aims chosen on this placement, and the trunk cost 466 more
  hold buffers than the tree builder's tree.
- Flat timing reads port setup 9 ps worse than the top's own report,
  because the port budgets count from the mean clock arrival of every
  register the timer sees, tile registers included when the design is flat.
  It gives every tile copy the same SPEF and treats coupling as ground.
- The top's DRC deck runs on 322 of its 1,608 windows, as the command
  samples them.

The RTL is frozen at commit ea47412, whose RTL last changed in 97365ce.
No report of runs t04 to d07 called for an RTL change.
After the freeze, every change under `rtl/` must name in its commit message
the report, review finding or failing test that calls for it.

## Building and testing

The test command is `bash .ci/run`, which runs `make ci`: the sign-off
command's front-end checks with coverage and mutants at both levels (the
tile's alone, ahead of the parallel lanes), the tile flow through placement,
equivalence of the placed tile with its RTL, the early checks at both
levels, and the project's own checks (floorplan and scan, stage balance,
SLVT share, scan shift, latency on the netlist, four-state reset), each of
which is also seen to fail on a bad input. `make signoff` takes both levels
to GDS and runs the whole sign-off command and the own checks, with flat
timing, clock skew, the routed stage balance and latency on the routed
netlist. `make help` lists the other targets. Stages are redone only when
the content of their inputs changes.

The flow needs the installed `signoff` command, which is the project's
sign-off, OpenROAD-flow-scripts with its ASAP7 platform in `$FLOW_HOME`,
Verilator, KLayout and Python 3 with NumPy. The synthesis, layout,
simulation and equivalence tools, their versions and which step each runs
are described in [tools/README.rst](tools/README.rst).

## Documents

- [doc/specification.rst](doc/specification.rst): the design specification, with floorplan, clocks, power and budgets.
- [doc/interface.rst](doc/interface.rst): ports, site and result formats, commands and registers.
- [doc/integration.rst](doc/integration.rst): notes for chip integration.
- [doc/design_review.rst](doc/design_review.rst): review findings and the tests that cover them.
- [runs/README.rst](runs/README.rst): the run table and run records.
