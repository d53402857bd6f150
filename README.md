# Psyllidon-VTU

Psyllidon-VTU is the sparse-volume traversal unit of a rendering GPU: one tile for each multiprocessor cluster. It takes rays on a 208-bit valid/ready port, walks each one through a four-level sparse volume (root table, upper nodes, lower nodes, 8x8x8 leaves) fetched from L1, and returns one 96-bit record per ray with the first active voxel it meets. It is built in ASAP7 for 850 MHz as a top level, `vtu`, holding four placements of one hardened partition, `vtu_slice`.

![The top level after routing (run T12)](runs/images/vtu_final_t12.png)

The design is **not signed off**. Both levels have been through the whole flow to GDS on the RTL frozen at commit d787a6a, and each has had a whole `signoff run`, with every miss in `signoff/pending`. `make signoff` rebuilt the slice from an empty build folder (run R7, flow of commit 0cab5cb) and then the top on R7's views (run T12, flow of commit 7fc7201). The top's whole run on T12 passes DRC, LVS, the clock checks and IR drop (1.31% VDD, 1.61% VSS against the top's 2.0%), and misses setup by 13.4 ps at 105 endpoints, hold by 5.2 ps at FF on 9 endpoints and slew at 59 pins. A second ECO round then took the slice from R7 to R9 (flow of commit ba9eb1e, `runs/slice_eco2_r9.rst`). Its whole run passes 25 checks, DRC, LVS, IR drop, equivalence and gate-level simulation among them, and misses setup by 17.9 ps at 30 endpoints (R7: 34.0 ps at 46), hold by 15.0 ps at FF on 3 endpoints (R7: 37.7 ps on 32), slew at 7 pins and port skew at one register; its clock slew now passes. The top has not yet been rebuilt on R9's views, so the top's figures and flat timing still come from T12 built on R7. The project's own checks were last run on R7 and T12. The figures below come from the runs named, on the commits given in `runs/README.rst`.

**RTL freeze** is declared at commit d787a6a, with the outline 613.44 x 306.72 um (2:1) for the top and 265.32 x 135.0 um for each slice, which the slices' 54% start utilization and the floorplan of the specification give. From here on an RTL change needs a reason from a report, a review finding or a failing test, written in its commit.

## Targets and results

| target | specification | measured | run, commit |
|---|---|---|---|
| core clock, SS 0.63 V 100 C, 5% OCV, 35 ps uncertainty | 1,176 ps, no negative slack at sign-off | slice: -17.9 ps at 30 endpoints, TNS -0.18 ns, after the second ECO round (whole sign-off run, R9; R7: -34.0 ps at 46). Top: -13.4 ps at 105 endpoints, TNS -0.79 ns (sign-off, T12). Flat: -34.0 ps in func, the slice's own miss, and -23.0 ps at the top's endpoints, with the func SI checks of held scan flops left out (T12 with R7; before: -120.5 ps at a scan input) | R9 (flow ba9eb1e), R7 (flow 0cab5cb), T12 (flow 7fc7201), flat script aec5d9f, RTL d787a6a |
| hold at FF | no negative slack | slice -15.0 ps at FF on 3 endpoints, met at TT and SS (R9; R7: -37.7 ps at 32); top -5.2 ps at FF on 9 endpoints, met at TT and SS (T12); flat -37.7 ps, the slice's own miss on R7 (T12 with R7) | R9, R7, T12 |
| throughput | at least 1.0 voxel test per engine per cycle | 1.0088 (`FIGURE steps_per_engine_cycle`, workload run) | signoff bench on the RTL of 6c9bdaa |
| engines per slice | 1 to 3, plan 2 | 1, chosen by trial synthesis | `runs/engines.rst` |
| slice cells | plan 26,000, specification limit 52,000 (size check 78,000) | 72,380 after synthesis, 97,441 routed without fill and taps (R4), 98,422 after the ECO (R5) | R4, R5 |
| top cells | plan 16,000, specification limit 32,000 (size check 48,000) | 28,733 after synthesis, 44,111 routed without fill and taps (T11; T8: 45,357) | T11 |
| SLVT share | at most 28% at each level | slice 0.1% after the ECO (140 of 94,930 cells in the final netlist, R5); top 0.0% (9 of 39,249 cells in the final netlist, T12); both by `make check-vt-share` | R5, R7, T12 |
| slice start utilization | 54% | 56.7% after placement | C4 (floorplan check) |
| outline | 2:1 rectangle | 613.44 x 306.72 um (2.000:1); slice 265.32 x 135.0 um; corridor 31.32 um, east channel 11.88 um, spine 80.60 um | T5 (floorplan check on the top) |
| routing layers | slice to M6, top to M7, M8 and M9 for power | slice signals and pins to M6, top to M7, top supply pins on M9 | floorplan check, C4 and T5 |
| scan | every flop but the reset synchronizers on a chain, 8 chains per level, 40 ports | slice 8 chains of 1,909 flops, top 8 of 950 or 951, 32 straight through to the slices | floorplan check, C4 and T5 |
| restart and descent latencies | restart at most 7 cycles uncontended, plus one per contender; descent at most 8 | restart 7, descent 7; a restart that loses the same-cycle arbitration takes 11 (pending) | `make check-latency` on 6c9bdaa |
| static IR drop | 2.0% top, 0.5% slice | slice VDD 0.31%, VSS 0.28% (sign-off, R4, and passing on R7); top 1.31% VDD, 1.61% VSS from the package's bumps, with each slice at the 44.6 mW of its own run (sign-off, T12, with M8 straps every 6.4 um; T11 with 20 um: 3.07% and 3.05%) | R4, R7, T12 |
| testbench | every run passes, all runs under 40 s | 10 of 10 runs pass, 26.4 s together on a loaded machine | signoff bench on e92b977 |
| coverage | 90% of lines and branches | passes at both levels (slice 99.8% and 99.3%, top 99.9% and 99.5% on 6c9bdaa) | signoff coverage on e92b977 |
| mutants | 26 of 30, and 14 of 20 in control logic | slice 28 of 30 and 15 of 20; top 28 of 30 and 19 of 20 | signoff mutants on e92b977 (`runs/bench_latency_checks.rst`) |

## What is closed and what is open

Closed: the specification (`doc/`), the full-size RTL of both levels with `ENGINES` = 1, frozen at d787a6a, the self-checking testbench and its reference model, the constraints of both levels in modes `func` and `shift`, the Murphi models (`make model`), the outline (613.44 x 306.72 um), scan stitching at both levels, the slice's floorplan with a routing channel between split SRAM pairs and a power grid that feeds the rails at the SRAM halos, a clock tree of the project's own structure at the top, timing repair on the global route's wires, both levels rebuilt from an empty build folder through the flow to GDS (R4, T8), the slice again with `make` and a routed timing ECO (R5), the top again on the slice's final views to GDS (T11), both levels again by `make signoff` (R7, T12) with a whole `signoff run` of each and every miss listed (`runs/slice_route_r7.rst`, `runs/top_route_t12.rst`), the top's IR drop within its 2.0% (T12), flat timing on the routed data of both levels (T12 with R7), the cause of the exploding ECO routes (the extraction in the ECO session, which drops the router's patches) and a second ECO round on the slice's own extraction (R9), and the project's own checks on the final netlists and databases of R7 and T12: scan shift through all 40 chains, four-state reset, Vt share, floorplan and scan targets and bump feed points pass; latencies fail on the one listed miss. Each own check is shown to fail once on a bad input. The bench checks the specification's miss, wake-up, waiting and step-rate bounds in a tenth run.

Open, each with its figure in `signoff/pending`:
- the top's timing: T12 (`runs/top_route_t12.rst`) misses hold by 5.2 ps at FF on 9 endpoints (T11: 37.0 ps on 318), from `fetch_req_ready` into the request address registers, whose shared enable net takes no delay cell. It misses setup by 13.4 ps at 105 endpoints at node fetch's response registers, which the clock stage puts 108 ps before the port budgets' reference register at SS and 78 ps after it at FF, because their branch is mostly wire and the reference's mostly delay cells. The ECO's mend step gave each an HB4xp67, which met hold but took setup slack that the step's table had overstated (85 ps assumed, 104 ps at the real load). The fix belongs in the clock stage, which balances its branches at the slow corner only;
- setup and hold at both levels: on R9 the slice misses setup by 17.9 ps (a lower-node slot register into a tag gate's enable, R7's worst path) and hold by 15.0 ps at FF on a scan path between two tag registers whose gated clock both ECO rounds split, since the round timed its new clock nets without wires. The route of every net after the round moved paths by 25 to 30 ps, more than its 10 ps margins. Larger margins in the one ECO round (R6) put a hold buffer on the ray store's write-data fanout, where the ECO session had no wire for the new net, and setup fell to -384.5 ps, so R6 was not kept (`runs/slice_eco_r6.rst`). The routes of only the changed nets that exploded to 1.7 million violations (E1, E4, R8) did so because each ECO session extracted its level before routing, and extraction rewrites every wire and drops the router's patches (160,808 patch rectangles in R7's DEF before it, 611 after). The extraction now runs in a session of its own, and a second ECO round (`eco2`, `eco2_route`) works on the rerouted level's own extraction (run R9, `runs/slice_eco2_r9.rst`). Its route of the 606 changed nets then stayed near the changes (3,302 violations after the first pass), but stopped twice with DRT-1231 at pins of untouched nets in the third pass, so after such a stop the stage routes every net again, as the first ECO does;
- slew at both levels (7 pins in the slice on R9, worst 401.0 ps, the same gate inputs as on R7; 59 at the top on T12), and the port skew of one slice register (74 ps against 58.8 ps, R9), which the second ECO round's clock-slew splits brought; the slice's clock slew passes on R9;
- the top on R9's views: not yet rebuilt, and the slice's new LEF sends the top back to its floorplan stage under `make`;
- flat timing (T12 with R7): the func setup miss of -120.5 ps at a scan input was a false path, since the scan enable holds every flop on D while the kit's SI arcs carry no condition. The script now leaves out the SI checks of flops whose SE pin simulates to 0 under the mode's case analysis (`runs/flat_timing_scan.rst`), and func then misses setup by 34.0 ps and hold by 37.7 ps at FF, both the slice's own misses on R7, and the top's endpoints by 23.0 and 16.4 ps. The top side of the slices' scan and fill ports exceeds their budgets by up to 191 ps, which the levels' own func constraints still time;
- the restart that loses the same-cycle arbitration (11 cycles against 8);
- the mutants that survive: in the slice 3, 17 and 101 (no port change, or a record order that the specification leaves free), 92, 97, 102 and 107 (scheduling that no stated bound catches), at the top 3 (like 107), 21 and 95 (no port change); the analysis is in `runs/bench_latency_checks.rst`.

## Using the repository

You need the tools installed on this machine: `signoff` (the project's sign-off command), Yosys with `read_slang`, OpenROAD, Verilator, GNU make and jq, with OpenROAD-flow-scripts' ASAP7 platform in `$FLOW_HOME` (default `/opt/orfs/flow`).

| command | what it does |
|---|---|
| `make ci` | the test command: lock, design, bench, mutants and coverage at both levels, the slice through global placement with its constraint, floorplan and scan checks, and the early constraint checks of both levels |
| `make bench` | builds the testbench with Verilator and runs every run (`scripts/run_bench.sh RUN` for one) |
| `make LEVEL=vtu_slice place` | synthesis, floorplan, power grid and placement of the slice; the later stages are `clock`, `global_route` (with timing repair on the global route's wires), `route`, `eco` (timing repair on the routed level), `eco_route` (every net routed again), `eco2` (a second repair on the rerouted level's own extraction), `eco2_route` (only the changed nets routed, beside the old wires), `final` and `gds`, and `image IMAGE_STAGE=place` draws a stage from the database at hand |
| `make vtu-place`, `vtu-gds` | the top's stages, with the slice's views (`make slice-views`) |
| `make signoff` | rebuilds both levels to GDS, runs `signoff run` on each and the project's own checks (hours; outside CI) |
| `make check-latency`, `check-reset-x`, `check-vt-share`, `check-scan`, `check-floorplan`, `check-bumps`, `flat-timing` | the project's own checks; each has a `test-` target that shows it failing on a bad input |
| `make grid-drop` | OpenROAD's drop analysis of the top's grid alone, each slice drawn at one point, to compare grids (run P1) |
| `make model` | the Murphi models of the fill and replay protocol (needs rumur; outside CI) |

Stages rerun when the content of their inputs changes. Make `build/` a link to a folder outside the checkout to keep results between checkouts.

## Documents

- `doc/specification.rst`: the plan as specification, with floorplan, clocking, budgets, power and scan.
- `doc/interface.rst`: everything seen at the ports and registers, with the traversal arithmetic bit for bit.
- `doc/partition.rst`: the boundary between a slice and the top.
- `doc/design_review.rst`: the review findings and what covers each.
- `doc/integration.rst`: notes for chip integration.
- `doc/protocol_models.rst`: the Murphi models, their sizes, results and the rules they forced.
- `runs/`: the run table and a record of each run that decided something.
