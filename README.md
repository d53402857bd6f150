# Psyllidon-VTU

Psyllidon-VTU is the sparse-volume traversal unit of a rendering GPU: one tile for each multiprocessor cluster. It takes rays on a 208-bit valid/ready port, walks each one through a four-level sparse volume (root table, upper nodes, lower nodes, 8x8x8 leaves) fetched from L1, and returns one 96-bit record per ray with the first active voxel it meets. It is built in ASAP7 for 850 MHz as a top level, `vtu`, holding four placements of one hardened partition, `vtu_slice`.

![The top level after routing (run T17)](runs/images/vtu_final_t17.png)

The design is **not signed off**. The slice's RTL changed after the last signed layouts, for throughput: each engine now has a ray setup unit and three lanes of its own, and a step that tests no voxel takes no engine cycle (commits 6ad95f0, f650938 and 075e22d). Both levels are therefore built again from that RTL, the slice as run R14 and the top, on R14's views, as run T18 (`runs/slice_route_r14.rst`). R14 is laid out to GDS. In its whole `signoff run`, setup (+3.2 ps at SS), hold (+5.1 ps at FF), IR drop (0.34%), DRC, LVS and the electrical checks pass, and two checks fail. The clock check finds port-register skew of 90.4 ps at SS against 58.8 ps on 10 of 592 port registers, and 4 clock pins over 60 ps of slew at TT (76.1 ps). The comparison of the final netlist with the RTL (`rtl`) finds 1 output, 10,165 register next states and 220 macro inputs different, with 47 registers of the RTL and 36 of the netlist left without a partner, while the same run's gate-level simulation and the comparison with the synthesized netlist pass. The causes are not yet read (`signoff/pending`). The run ends `SIGNOFF FAIL vtu_slice (not signed off): 25 passed; failed: rtl, clocks`, and its row is in `runs/signoff.csv`. T18 has been started on R14's views and has no result. The last signed layouts, the slice of run R13 and the top of run T17, were built from the RTL before the change. Each passed its own whole `signoff run` (SIGNOFF PASS, the slice with setup +1.9 ps at SS and hold +4.9 ps at FF, the top with +1.5 ps and +2.5 ps), and flat timing of the two together failed: hold at FF missed by 4.9 ps on 5 paths from the top into a slice, and the top's side of 37 of 56 slice port groups missed its share's hold term, because the top's own timing saw the slice's timing model rather than its budget. The top's repair now times the slice by a model held to its port budgets. Layout figures in the table below that name R13 or T17 describe the RTL before commit 6ad95f0. The release run from a clean checkout has not been made. The figures come from the runs named, on the commits given in `runs/README.rst`.

**RTL freeze** is declared at commit d787a6a, with the outline 613.44 x 306.72 um (2:1) for the top and 265.32 x 135.0 um for each slice, which the slices' 54% start utilization and the floorplan of the specification give. From here on an RTL change needs a reason from a report, a review finding or a failing test, written in its commit. The top's RTL has changed once since, at commit b0a3657, which gives each slice its own copy of node fetch's fill registers, for the flat timing overrun at the fill ports (run T8: 1,055.9 ps at `fill_data[61]` of `u_slice_ne` against the slice's 695 ps). The slice's RTL changed at commits 6ad95f0, f650938 and 075e22d, because the throughput runs read 0.454 voxel tests per engine per cycle at `ENGINES` = 3 and 0.964 on near-diagonal walks at `ENGINES` = 1, against the specification's 1.0.

## Targets and results

| target | specification | measured | run, commit |
|---|---|---|---|
| core clock, SS 0.63 V 100 C, 5% OCV, 35 ps uncertainty | 1,176 ps, no negative slack at sign-off | slice: +3.2 ps (whole sign-off run, R14; R13 +1.9 ps). Top: +1.5 ps (whole sign-off run, T17, on R13). Flat: +1.6 ps in `func` (T17 with R13) | R14 (flow a4f67f4), R13 (flow 25abf52), T17 (flow 12308d6) |
| hold at FF | no negative slack | slice +5.1 ps at FF (R14; R13 +4.9 ps); top +2.5 ps at FF (T17); flat -4.9 ps at FF on 5 endpoints, all paths from the top into a slice (T17 with R13) | R14, R13, T17 |
| throughput | at least 1.0 voxel test per engine per cycle, at every `ENGINES` from 1 to 3 | `workload` 1.139; `workload_block` 1.141 at `ENGINES` = 1 and 1.141 at 3; `workload_diagonal` 1.110 and 1.107 (`FIGURE steps_per_engine_cycle`) | `make bench-throughput` and `make bench` on the RTL of 075e22d |
| engines per slice | 1 to 3, plan 2 | 1, chosen by synthesis: 76,762 slice cells at 1 engine, 101,805 at 2 and 125,711 at 3 | synthesis of the RTL of 075e22d; `runs/engines.rst` for the first choice |
| slice cells | plan 26,000, specification limit 52,000 (size check 78,000) | 76,762 after synthesis, 86,371 after placement and 99,372 after the clock stage (R14); before commit 6ad95f0 72,380 after synthesis | R14 |
| top cells | plan 16,000, specification limit 32,000 (size check 48,000) | 29,997 after synthesis of the RTL of b0a3657 (sign-off's size check, T17), 42,899 in the final netlist (T17, counted by `make check-vt-share`; T16: 42,877) | T17 |
| SLVT share | at most 28% at each level | slice 0.2% (203 of 95,255 cells in the final netlist, R13); top 0.1% (61 of 42,899 cells in the final netlist, T17); both by `make check-vt-share` | R13, T17 |
| slice start utilization | 54% | 59% after placement (R14; 56.7% before commit 6ad95f0, C4) | R14 (place stage) |
| outline | 2:1 rectangle | 613.44 x 306.72 um (2.000:1); slice 265.32 x 135.0 um; corridor 31.32 um, east channel 11.88 um, spine 80.60 um | T5 (floorplan check on the top) |
| routing layers | slice to M6, top to M7, M8 and M9 for power | slice signals and pins to M6, top to M7, top supply pins on M9 | floorplan check, C4 and T5 |
| scan | every flop but the reset synchronizers on a chain, 8 chains per level, 40 ports | slice 8 chains of 1,909 flops (R13), top 8 of 1,019 or 1,020 (T17), 32 straight through to the slices | `make check-scan`, R13 and T17 |
| restart and descent latencies | restart at most 7 cycles uncontended, plus one per contender; descent at most 8 | restart 7 (438 samples), descent 7 (306 samples); a restart that loses the same-cycle arbitration takes 11 (2 of 25 contended samples, pending) | `make check-latency` on the RTL of 075e22d, bench of 8c85727 |
| static IR drop | 2.0% top, 0.5% slice | slice 0.34% VDD, 0.32% VSS (sign-off, R14; R13 0.29% and 0.28%); top 1.31% VDD, 1.61% VSS from the package's bumps, with each slice at the 44.6 mW of its own run (sign-off, T17; T12 and T16 read the same) | R14, T17 |
| testbench | every run passes, all runs under 40 s | 10 of 10 runs pass, 30.4 to 34.2 s together on a loaded machine; the workload run fails below 1.0 | signoff bench on the RTL of 075e22d with the bench of 3caa055 |
| coverage | 90% of lines and branches | passes at both levels (slice 99.8% and 99.3%, top 99.9% and 99.5%) | signoff coverage on fac4a86 (RTL of 075e22d), CI trial |
| mutants | 26 of 30, and 14 of 20 in control logic | slice 27 of 30 and 17 of 20; top 29 of 30 and 19 of 20 | signoff mutants on the RTL of 075e22d with the bench of 599d3cc |

## What is closed and what is open

Closed: the specification (`doc/`), the full-size RTL of both levels with `ENGINES` = 1, frozen at d787a6a and changed since at the top for per-slice fill registers (b0a3657) and in the slice for throughput (6ad95f0, f650938, 075e22d), the self-checking testbench and its reference model with throughput runs at 1 and 3 engines (`make bench-throughput`), the constraints of both levels in modes `func` and `shift` (the slice's scan ports budgeted for the top's wires in `shift`, commit dc1dbe1), the Murphi models (`make model`), the outline (613.44 x 306.72 um, a locked goal at both levels), scan stitching, the floorplans, power grids and clock trees of both levels, timing repair on the global route's wires, the hand-off views (`make views`) with their own check (`make check-views`), generated pin tables and integration notes (`doc/integration.rst`). Throughput meets the specification at 1, 2 and 3 engines on the RTL of 075e22d (1.107 to 1.142 voxel tests per engine per cycle).

On the RTL before commit 6ad95f0 both levels went through the flow to GDS and each passed its own whole sign-off run: the slice of R13 (`runs/slice_eco2_r12.rst`) and the top of T17 on R13's views (`runs/top_route_t17.rst`), with the project's own checks passing on both but for the latency check's listed miss, and the hand-off views of T17 and R13 passing their own check (13 parts). Those layouts do not hold the present slice RTL. Its flow, with the ECO rounds that brought R13 and T17 to sign-off, is unchanged, except that the top's repair now times the slice by its budget model.

Open:
- the slice on the present RTL (R14): laid out to GDS through three ECO rounds (`runs/slice_route_r14.rst`). The second round's route of every net read -27.7 ps of setup on 27 endpoints and -13.7 ps of hold at FF on 4, so the slice now runs the third round too (commit a4f67f4), which resized 5 cells for hold and moved 5 repeaters; the route of its 19 changed nets was clean on its second attempt, after one stop on DRT-1231 45 um from any change, and `eco_vt` sped up 16 cells for setup and slowed 45 for hold. Its whole sign-off run fails on `clocks` (port skew and 4 slow clock pins) and on `rtl` (above, listed in `signoff/pending`, causes not yet read). Its views are written; the views check, the project's own checks on R14 and the cell count of its final netlist have not been run;
- the top on R14's final views (T18): a trial to its global route on R14's clock-stage views read -74.5 ps with the budget model, which asked only 53 slice inputs for up to 5 ps more hold at FF on placement wires. The trial's route stage read -1,140.0 ps on its fresh global route, where the router had sent long nets of node fetch round the upper SRAM block on M2 and M3. The top's route stage now routes globally with resistance and slack weighted (`-resistance_aware`), which read -23.5 ps on the same netlist with no overflow, and it allows up to 100 overflows for the detailed router (that stop has not yet been seen to act). R14's final abstract differs from its clock stage's, so T18 restarts at its floorplan; it was started on R14's final views and has no result yet. Every stage of T18, the top's sign-off run and flat timing of the pair are not done;
- flat timing (`signoff/pending`), last run on T17 with R13: hold missed at FF by 4.9 ps on 5 paths into a slice, and the top's side of 37 of 56 port groups missed its share's hold term, because the top's repair saw the slice's timing model rather than its budget; the budget model is the fix, not yet shown on a routed top;
- `flow/vtu/route.tcl` repeats the detailed-route part of `flow/lib/route.tcl`, `flow/lib/eco_measured.tcl` the repair procedure of `flow/lib/eco.tcl`, and `flow/lib/eco3_route.tcl` and `eco3_detail.tcl` the second round's `eco2_route.tcl` and `eco2_detail.tcl`, because the slice's stage stamps hash the library files' bytes and a change there would send R14 back to its route; they are to be joined when the slice is next laid out from its start. The threshold-voltage stage is one file for both levels (`flow/lib/eco_vt.tcl`, commit a4f67f4);
- release 1.0, which waits for both levels, flat timing and a `make signoff` run from a clean checkout (about 12 hours in sequence);
- the restart that loses the same-cycle arbitration (`signoff/pending`, 11 cycles against 8, 2 of 25 contended samples on the RTL of 075e22d);
- the mutants that survive on the RTL of 075e22d with the bench of 599d3cc. In the slice: 11 (the engine's standby choice where that lane is not ready; a SAT miter of `vtu_dda_engine` against the mutant shows every output and next state equal, a proof that sign-off's own did not finish on the whole slice), 106 (which of two ready lanes walks first after a hit), 18 (the order of records that meet at the record stage, which the interface specification leaves free), 29 (a second wake of a ray that holds its slot, which the hold itself prevents), and 99 and 104 (the ray store's read order and the restart pipeline's `pipe_ready`, which change only timing: the workload figure reads 1.1380 and 1.1373 against 1.1389, with the same records and counts). At the top: 18 (the SW slice's lower-cache hash bit, which moves every slot alike at lookup, allocation and fill, so hits, evictions and fetches stay the same) and 94 (the register block's read address taken every edge, while the read data is loaded only from the word taken at the handshake). None of these changes what the specification fixes at the ports, so no test can catch them; slice 18, 99 and 104 would need a bound on record-stage wait or store arbitration that the specification does not state. The top's 20 (a leaf tag never written in one slot of `u_slice_ne`) is caught by the per-word fetch limit of the workload runs (commit 19bfa5d), its 30 (a record-stage grant that clears lane 2 unloaded) by the backpressure run's stalled cached stream (commit 599d3cc, a catch that depends on lane 2 being picked during a stall), and its 104 by the latency run's tie phase (commit 3caa055).

The lists of stop pins that the changed nets' routes of R13 and T17 needed name pins of those layouts only, so the flow no longer reads them. They are kept in `flow/retired/`: `vtu_slice_eco2_stop_pins.tcl` runs at commit 25abf52 as `flow/vtu_slice/eco2_stop_pins.tcl` (R13), and `vtu_eco3_stop_pins.tcl` at commit 12308d6 as `flow/vtu/eco3_stop_pins.tcl` (T17). A route that stops at a pin of the present layouts adds that pin and tries again by itself, and the pins that stopped R14's are named in `flow/vtu_slice/eco2_stop_pins.tcl`, so that a rebuild does not stop there again.

Timing and power figures that touch the SRAMs rest on their typical-only views with a 10% derate, and the top's figures on the slice's abstract and timing model, so they are estimates.

## Using the repository

You need the tools installed on this machine: `signoff` (the project's sign-off command), Yosys with `read_slang`, OpenROAD, Verilator, GNU make and jq, with OpenROAD-flow-scripts' ASAP7 platform in `$FLOW_HOME` (default `/opt/orfs/flow`).

| command | what it does |
|---|---|
| `make ci` | the test command: lock, design, bench, mutants and coverage at both levels, the throughput runs, the slice through global placement with its constraint, floorplan and scan checks, and the early constraint checks of both levels |
| `make bench` | builds the testbench with Verilator and runs the sign-off bench's 10 runs (`scripts/run_bench.sh RUN ...` for some, `BENCH_ENGINES=N` for another engine count) |
| `make bench-throughput` | the throughput runs `workload_block` and `workload_diagonal` at `ENGINES` = 1 and 3, each engine count in a build of its own; fails below 1.0 voxel test per engine per cycle |
| `make LEVEL=vtu_slice place` | synthesis, floorplan, power grid and placement of the slice; the later stages are `clock`, `global_route` (with timing repair on the global route's wires), `route`, `eco` (timing repair on the routed level), `eco_route` (every net routed again), `eco2` (a second repair on the rerouted level's own extraction), `eco2_route` (only the changed nets routed, beside the old wires), `eco3` (a third repair on the routed level's extraction: hold by resizing, repeaters moved to the middle of long routed wires, clock buffers moved to their sinks) and `eco3_route`, `eco_vt` (failing setup paths sped up by a faster threshold voltage and hold misses mended by a slower one, with no new route), `final` and `gds`, and `image IMAGE_STAGE=place` draws a stage from the database at hand |
| `make vtu-place`, `vtu-gds` | the top's stages, as the slice's with a `vtu-` prefix (`vtu-eco3-route`, for example), on the slice's views (`make slice-views`) |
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
