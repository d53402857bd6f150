# Psyllidon-VTU

Psyllidon-VTU is the sparse-volume traversal unit of a rendering GPU: one tile for each multiprocessor cluster. It takes rays on a 208-bit valid/ready port, walks each one through a four-level sparse volume (root table, upper nodes, lower nodes, 8x8x8 leaves) fetched from L1, and returns one 96-bit record per ray with the first active voxel it meets. It is built in ASAP7 for 850 MHz as a top level, `vtu`, holding four placements of one hardened partition, `vtu_slice`.

![The top level after routing (run T17)](runs/images/vtu_final_t17.png)

The design is **not signed off** as a whole, although each level now passes its own whole `signoff run`. The slice, run R13 (flow of commit 25abf52, `runs/slice_eco2_r12.rst`), ends SIGNOFF PASS with 28 checks, setup +1.9 ps at SS and hold +4.9 ps at FF. The top, run T17 (flow of commit 12308d6, `runs/top_route_t17.rst`), is built on R13's views and ends SIGNOFF PASS on commit 169bb9c with 29 checks, setup +1.5 ps at SS and hold +2.5 ps at FF, no slew over its limit, DRC, LVS, IR drop and the levels check among them. The project's own checks pass on both but for the latency check's listed miss. What keeps the tile from sign-off is flat timing of the two levels together: it meets setup in `func` (+1.6 ps) and hold at SS, but misses hold at FF by 4.9 ps on 5 paths from the top into a slice, and the top's side misses its share's hold term at FF in 37 of 56 slice port groups, because the top's own timing sees the slice's timing model rather than its budget. The release run from a clean checkout has not been made. The figures below come from the runs named, on the commits given in `runs/README.rst`.

**RTL freeze** is declared at commit d787a6a, with the outline 613.44 x 306.72 um (2:1) for the top and 265.32 x 135.0 um for each slice, which the slices' 54% start utilization and the floorplan of the specification give. From here on an RTL change needs a reason from a report, a review finding or a failing test, written in its commit. The top's RTL has changed once since, at commit b0a3657, which gives each slice its own copy of node fetch's fill registers, for the flat timing overrun at the fill ports (run T8: 1,055.9 ps at `fill_data[61]` of `u_slice_ne` against the slice's 695 ps).

## Targets and results

| target | specification | measured | run, commit |
|---|---|---|---|
| core clock, SS 0.63 V 100 C, 5% OCV, 35 ps uncertainty | 1,176 ps, no negative slack at sign-off | slice: +1.9 ps (whole sign-off run, R13). Top: +1.5 ps (whole sign-off run, T17). Flat: +1.6 ps in `func` (T17 with R13) | R13 (flow 25abf52), T17 (flow 12308d6) |
| hold at FF | no negative slack | slice +4.9 ps at FF (R13); top +2.5 ps at FF (T17); flat -4.9 ps at FF on 5 endpoints, all paths from the top into a slice (T17 with R13) | R13, T17 |
| throughput | at least 1.0 voxel test per engine per cycle | 1.0088 (`FIGURE steps_per_engine_cycle`, workload run) | signoff bench on the RTL of 6c9bdaa |
| engines per slice | 1 to 3, plan 2 | 1, chosen by trial synthesis | `runs/engines.rst` |
| slice cells | plan 26,000, specification limit 52,000 (size check 78,000) | 72,380 after synthesis, 97,441 routed without fill and taps (R4), 98,422 after the ECO (R5) | R4, R5 |
| top cells | plan 16,000, specification limit 32,000 (size check 48,000) | 29,997 after synthesis of the RTL of b0a3657 (sign-off's size check, T17), 42,899 in the final netlist (T17, counted by `make check-vt-share`; T16: 42,877) | T17 |
| SLVT share | at most 28% at each level | slice 0.2% (203 of 95,255 cells in the final netlist, R13); top 0.1% (61 of 42,899 cells in the final netlist, T17); both by `make check-vt-share` | R13, T17 |
| slice start utilization | 54% | 56.7% after placement | C4 (floorplan check) |
| outline | 2:1 rectangle | 613.44 x 306.72 um (2.000:1); slice 265.32 x 135.0 um; corridor 31.32 um, east channel 11.88 um, spine 80.60 um | T5 (floorplan check on the top) |
| routing layers | slice to M6, top to M7, M8 and M9 for power | slice signals and pins to M6, top to M7, top supply pins on M9 | floorplan check, C4 and T5 |
| scan | every flop but the reset synchronizers on a chain, 8 chains per level, 40 ports | slice 8 chains of 1,909 flops (R13), top 8 of 1,019 or 1,020 (T17), 32 straight through to the slices | `make check-scan`, R13 and T17 |
| restart and descent latencies | restart at most 7 cycles uncontended, plus one per contender; descent at most 8 | restart 7, descent 7; a restart that loses the same-cycle arbitration takes 11 (pending) | `make check-latency` on 6c9bdaa |
| static IR drop | 2.0% top, 0.5% slice | slice 0.29% VDD, 0.28% VSS (sign-off, R13); top 1.31% VDD, 1.61% VSS from the package's bumps, with each slice at the 44.6 mW of its own run (sign-off, T17; T12 and T16 read the same) | R13, T17 |
| testbench | every run passes, all runs under 40 s | 10 of 10 runs pass, 26.4 s together on a loaded machine | signoff bench on e92b977 |
| coverage | 90% of lines and branches | passes at both levels (slice 99.8% and 99.3%, top 99.9% and 99.5% on 6c9bdaa) | signoff coverage on e92b977 |
| mutants | 26 of 30, and 14 of 20 in control logic | slice 28 of 30 and 17 of 20; top 29 of 30 and 19 of 20 | signoff mutants on 9e44181 (`runs/bench_latency_checks.rst`, B2) |

## What is closed and what is open

Closed: the specification (`doc/`), the full-size RTL of both levels with `ENGINES` = 1, frozen at d787a6a and changed once since at the top for per-slice fill registers (b0a3657, for the flat timing overrun at the fill ports), the self-checking testbench and its reference model, the constraints of both levels in modes `func` and `shift` (the slice's scan ports budgeted for the top's wires in `shift`, commit dc1dbe1), the Murphi models (`make model`), the outline (613.44 x 306.72 um, a locked goal at both levels), scan stitching, the floorplans, power grids and clock trees of both levels, timing repair on the global route's wires, both levels through the flow to GDS with a whole `signoff run` each, the top's IR drop within its 2.0% (T12, T16, T17), a slice abstract that an ECO leaves unchanged, a top clock stage that balances at SS and FF together (T13, `runs/top_clock_t13.rst`), the hand-off views (`make views`) with their own check (`make check-views`), generated pin tables and integration notes (`doc/integration.rst`).

The slice is signed off: R13's whole run ends SIGNOFF PASS, and the project's own checks on it pass (floorplan and scan targets, scan shift through its 8 chains, Vt share, four-state reset), with the latency check failing only on its listed miss. Its ECO converges: the second round routes only its changed nets beside the old wires, with the nets around the pins that once stopped the router (DRT-1231) routed again, and its estimate held within 9 ps once setup repair stopped swapping pins, whose wires the extraction cannot see (`runs/slice_eco2_r11.rst`, `runs/slice_eco_estimate_r11.rst`, `runs/slice_eco2_r12.rst`). A last stage mends hold by a slower threshold voltage, which keeps the routes. Each own check is shown to fail once on a bad input. The bench checks the specification's miss, wake-up, waiting and step-rate bounds.

The top is signed off on the signed slice's views: T17's whole run ends SIGNOFF PASS (29 checks), and the project's own checks pass on it (floorplan and scan targets, bumps, Vt share, scan shift through all 40 chains with R13's slice in every placement). Its third ECO round works on the routed level's extraction: it resizes the cells of each short hold path among the kit's buffer and delay cells of every threshold voltage and gives each still-short branch a delay cell of its own, moves each slow input's repeater to the middle of its routed wire (decoded from the database, round the SRAM block), and moves a clock buffer to its clustered sinks; it routes only the 578 changed nets (`runs/top_route_t17.rst`). The hand-off views of T17 and R13 pass their own check (`make check-views`, 13 parts).

Open, each with its figure in `signoff/pending`:
- flat timing (T17 with R13): `func` setup is met (+1.6 ps) and hold at SS too; hold misses at FF by 4.9 ps on 5 paths from the top into a slice (`hit_out_credit` into `u_slice_nw`, four fill words into `u_slice_ne`), which the top's sign-off meets with the slice's timing model; one port group's top side overruns its setup budget (`hit_out` of `u_slice_se`, 675.6 ps against 636 ps), and the top's side of 37 of 56 port groups misses its share's hold term at FF (up to 65.5 ps short). The top's own timing reads the slice through its timing model, not its budget, so its repair never saw these terms; the next top round times the top's side against a budget model of the slice and pads those paths, which changes nothing in the slice;
- release 1.0, which waits for flat timing and for a `make signoff` run from a clean checkout (about 12 hours in sequence);
- the restart that loses the same-cycle arbitration (11 cycles against 8);
- the mutants that survive: in the slice 3, 17 and 101 (no port change, or a record order that the specification leaves free), 97 and 102 (the ray store's port sharing, which no bound at the ports catches), at the top 21 and 95 (no port change); the analysis is in `runs/bench_latency_checks.rst`.

Timing and power figures that touch the SRAMs rest on their typical-only views with a 10% derate, and the top's figures on the slice's abstract and timing model, so they are estimates.

## Using the repository

You need the tools installed on this machine: `signoff` (the project's sign-off command), Yosys with `read_slang`, OpenROAD, Verilator, GNU make and jq, with OpenROAD-flow-scripts' ASAP7 platform in `$FLOW_HOME` (default `/opt/orfs/flow`).

| command | what it does |
|---|---|
| `make ci` | the test command: lock, design, bench, mutants and coverage at both levels, the slice through global placement with its constraint, floorplan and scan checks, and the early constraint checks of both levels |
| `make bench` | builds the testbench with Verilator and runs every run (`scripts/run_bench.sh RUN` for one) |
| `make LEVEL=vtu_slice place` | synthesis, floorplan, power grid and placement of the slice; the later stages are `clock`, `global_route` (with timing repair on the global route's wires), `route`, `eco` (timing repair on the routed level), `eco_route` (every net routed again), `eco2` (a second repair on the rerouted level's own extraction), `eco2_route` (only the changed nets routed, beside the old wires), `eco_vt` (hold misses mended by a slower threshold voltage and, at the top, failing setup paths sped up by a faster one, with no new route), `final` and `gds`, and `image IMAGE_STAGE=place` draws a stage from the database at hand |
| `make vtu-place`, `vtu-gds` | the top's stages, with the slice's views (`make slice-views`); between `vtu-eco2-route` and `vtu-eco-vt` the top has a third ECO round on the routed level, `vtu-eco3`, and the route of its changed nets, `vtu-eco3-route` |
| `make signoff` | rebuilds both levels to GDS, runs `signoff run --record` on each, builds and checks the views, runs the project's own checks and writes each step's time and peak memory to `build/signoff-run/summary.txt` (hours; outside CI; `RELEASE=1` adds `signoff run --release` at both levels) |
| `make check-latency`, `check-reset-x`, `check-vt-share`, `check-scan`, `check-floorplan`, `check-bumps`, `flat-timing` | the project's own checks; each has a `test-` target that shows it failing on a bad input |
| `make grid-drop` | OpenROAD's drop analysis of the top's grid alone, each slice drawn at one point, to compare grids (run P1) |
| `make views`, `check-views` | the hand-off views of both levels from the final databases into `build/views/`, with a manifest, and their check against the DEF, the layout and the routed timing |
| `make pin-tables`, `port-budgets`, `clock-insertion` | the generated tables of `doc/` (pins, per-port budgets from flat timing, clock insertion) |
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
