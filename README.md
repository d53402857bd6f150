# Psyllidon-VTU

Psyllidon-VTU is the sparse-volume traversal unit of a rendering GPU: one tile for each multiprocessor cluster. It takes rays on a 208-bit valid/ready port, walks each one through a four-level sparse volume (root table, upper nodes, lower nodes, 8x8x8 leaves) fetched from L1, and returns one 96-bit record per ray with the first active voxel it meets. It is built in ASAP7 for 850 MHz as a top level, `vtu`, holding four placements of one hardened partition, `vtu_slice`.

![The top level after placement (run T5)](runs/images/vtu_place_t5.png)

The design is **not signed off**. Both levels have been through the whole flow to GDS: the slice in run R3 and the top, on the RTL frozen at commit d787a6a, in run T7. The slice has had a whole `signoff run` (every check ran; it fails only on items in `signoff/pending`). The top's whole run had finished every check but mutants, DRC, levels and record when this was written; its misses so far stand in `signoff/pending`, and its mutants passed in a separate run on the same RTL. The slice misses setup by 145.9 ps and hold at FF by 63.7 ps on its extracted wires, and a timing ECO of the slice is repaired but not yet routed (runs E1, E2). The top misses setup by 342.2 ps inside node fetch. The figures below come from the runs named, on the commits given in `runs/README.rst`.

**RTL freeze** is declared at commit d787a6a, with the outline 613.44 x 306.72 um (2:1) for the top and 265.32 x 135.0 um for each slice, which the slices' 54% start utilization and the floorplan of the specification give. From here on an RTL change needs a reason from a report, a review finding or a failing test, written in its commit.

## Targets and results

| target | specification | measured | run, commit |
|---|---|---|---|
| core clock, SS 0.63 V 100 C, 5% OCV, 35 ps uncertainty | 1,176 ps, no negative slack at sign-off | slice: -145.9 ps, TNS -51.7 ns, routed and extracted, read by sign-off (R3; the +88.9 ps first reported had no wire load). Top: placed +19.7 ps, after the clock tree -139.7 ps, at the global route -277.6 ps, routed and extracted **-342.2 ps** (sign-off, T7). Flat: -342.2 ps at the top, -143.5 ps inside each slice | R3 on RTL 6c9bdaa; T7 on RTL d787a6a |
| hold at FF | no negative slack | slice -63.7 ps at 844 endpoints (sign-off, R3); top -77.8 ps at 690 (sign-off, T7), worst on slice outputs into node fetch; flat -93.3 ps | R3, T7 |
| throughput | at least 1.0 voxel test per engine per cycle | 1.0088 (`FIGURE steps_per_engine_cycle`, workload run) | signoff bench on the RTL of 6c9bdaa |
| engines per slice | 1 to 3, plan 2 | 1, chosen by trial synthesis | `runs/engines.rst` |
| slice cells | plan 26,000, specification limit 52,000 (size check 78,000) | 72,380 after synthesis, 98,152 routed; about 102,700 after the unrouted ECO | R3, E1 |
| top cells | plan 16,000, specification limit 32,000 (size check 48,000) | 28,733 after synthesis, 38,236 in the final netlist | T7 |
| SLVT share | at most 28% at each level | 0% in both final netlists (`make check-vt-share`); the unrouted slice ECO swaps 207 cells | R3, T7, E1 |
| slice start utilization | 54% | 56.7% after placement | C4 (floorplan check) |
| outline | 2:1 rectangle | 613.44 x 306.72 um (2.000:1); slice 265.32 x 135.0 um; corridor 31.32 um, east channel 11.88 um, spine 80.60 um | T5 (floorplan check on the top) |
| routing layers | slice to M6, top to M7, M8 and M9 for power | slice signals and pins to M6, top to M7, top supply pins on M9 | floorplan check, C4 and T5 |
| scan | every flop but the reset synchronizers on a chain, 8 chains per level, 40 ports | slice 8 chains of 1,909 flops, top 8 of 950 or 951, 32 straight through to the slices | floorplan check, C4 and T5 |
| restart and descent latencies | restart at most 7 cycles uncontended, plus one per contender; descent at most 8 | restart 7, descent 7; a restart that loses the same-cycle arbitration takes 11 (pending) | `make check-latency` on 6c9bdaa |
| static IR drop | 2.0% top, 0.5% slice | top passes from the package's bumps (sign-off, T7); slice VDD 0.515%, VSS 4.92% on one rail segment without vias along an SRAM halo | T7, R3 |
| testbench | every run passes | 9 of 9 runs pass | signoff bench on 6c9bdaa |
| coverage | 90% of lines and branches | slice 99.8% and 99.3%, top 99.9% and 99.5% | signoff coverage on 6c9bdaa |
| mutants | 26 of 30, and 14 of 20 in control logic | slice 26 of 30 and 15 of 20; top 26 of 30 and 19 of 20 | signoff mutants on 6c9bdaa, testbench of c65deed |

## What is closed and what is open

Closed: the specification (`doc/`), the full-size RTL of both levels with `ENGINES` = 1, frozen at d787a6a, the self-checking testbench and its reference model, the constraints of both levels in modes `func` and `shift`, the Murphi models (`make model`), the outline (613.44 x 306.72 um), scan stitching at both levels, the slice's floorplan with a routing channel between split SRAM pairs, a clock tree of the project's own structure at the top, both levels through the flow to GDS (R3, T7), a whole `signoff run` of the slice and of the top (the top's DRC still running at landing), flat timing on the routed data of both levels (`runs/flat_timing_t7.rst`), and the project's own checks: latencies, four-state reset, Vt share, scan shift through all 40 chains, floorplan and scan targets, bump feed points and flat timing, each shown to fail once on a bad input.

Open, each with its figure in `signoff/pending`:
- setup and hold at both levels. The slice's ECO stage has repaired setup and hold on R3 (E1) but its route needs the machine's memory to itself and has not run to the end; the top's ECO has not run. The top's worst group is inside node fetch (-342.2 ps), and its hold misses lie on slice outputs into node fetch;
- slew and capacitance at both levels, clock slew and port skew in the slice;
- the slice's IR drop, whose VSS miss comes from a rail along the north SRAMs' halo that the grid leaves without vias; the fix is in the power grid and needs the slice rebuilt from there;
- the slice boundary budgets, which the top side overruns by up to 282 ps in flat timing;
- the restart that loses the same-cycle arbitration (11 cycles against 8);
- the slice's scan stitching by clock net (commit 843a90a), which the flow now applies but which R3 predates.

## Using the repository

You need the tools installed on this machine: `signoff` (the project's sign-off command), Yosys with `read_slang`, OpenROAD, Verilator, GNU make and jq, with OpenROAD-flow-scripts' ASAP7 platform in `$FLOW_HOME` (default `/opt/orfs/flow`).

| command | what it does |
|---|---|
| `make ci` | the test command: lock, design, bench, mutants and coverage at both levels, the slice through global placement with its constraint, floorplan and scan checks, and the early constraint checks of both levels |
| `make bench` | builds the testbench with Verilator and runs every run (`scripts/run_bench.sh RUN` for one) |
| `make LEVEL=vtu_slice place` | synthesis, floorplan, power grid and placement of the slice; the later stages are `clock`, `global_route`, `route`, `eco` (timing repair on the routed level), `eco_route`, `final` and `gds`, and `image IMAGE_STAGE=place` draws a stage from the database at hand |
| `make vtu-place`, `vtu-gds` | the top's stages, with the slice's views (`make slice-views`) |
| `make signoff` | rebuilds both levels to GDS, runs `signoff run` on each and the project's own checks (hours; outside CI) |
| `make check-latency`, `check-reset-x`, `check-vt-share`, `check-scan`, `check-floorplan`, `check-bumps`, `flat-timing` | the project's own checks; each has a `test-` target that shows it failing on a bad input |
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
