# Psyllidon-VTU

Psyllidon-VTU is the sparse-volume traversal unit of a rendering GPU: one tile for each multiprocessor cluster. It takes rays on a 208-bit valid/ready port, walks each one through a four-level sparse volume (root table, upper nodes, lower nodes, 8x8x8 leaves) fetched from L1, and returns one 96-bit record per ray with the first active voxel it meets. It is built in ASAP7 for 850 MHz as a top level, `vtu`, holding four placements of one hardened partition, `vtu_slice`.

![The top level after routing (run T8)](runs/images/vtu_final_t8.png)

The design is **not signed off**. Both levels were rebuilt from an empty build folder on the RTL frozen at commit d787a6a and the flow of commit 0a88848, through the whole flow to GDS: the slice in run R4 and the top in run T8. Each has had a whole `signoff run` with `--record` (every check ran), and every miss stands in `signoff/pending`. The slice misses setup by 148.0 ps (one register's fan-out into the leaf-mask SRAMs) and hold at FF by 35.9 ps at 96 endpoints; its IR drop now passes. The top misses setup by 114.4 ps and hold by 45.6 to 59.6 ps, and its layout has two LVS shorts and an IR drop of 3.07%: it was built against the slice's views of R4's clock stage, whose abstract and clock latency differ from the final ones (runs T8, flat timing). The figures below come from the runs named, on the commits given in `runs/README.rst`.

**RTL freeze** is declared at commit d787a6a, with the outline 613.44 x 306.72 um (2:1) for the top and 265.32 x 135.0 um for each slice, which the slices' 54% start utilization and the floorplan of the specification give. From here on an RTL change needs a reason from a report, a review finding or a failing test, written in its commit.

## Targets and results

| target | specification | measured | run, commit |
|---|---|---|---|
| core clock, SS 0.63 V 100 C, 5% OCV, 35 ps uncertainty | 1,176 ps, no negative slack at sign-off | slice: -148.0 ps at 342 endpoints, TNS -7.0 ns, routed and extracted (sign-off, R4; R3: -145.9 ps at 1,146). Top: -114.4 ps at 56 endpoints, TNS -1.9 ns (sign-off, T8; T7: -342.2 ps). Flat: -175.9 ps | R4 and T8 on RTL d787a6a, flow 0a88848 |
| hold at FF | no negative slack | slice -35.9 ps at 96 endpoints (R4); top -45.6 ps at 710, -59.6 ps at SS, from slice outputs (T8); flat -120.3 ps | R4, T8 |
| throughput | at least 1.0 voxel test per engine per cycle | 1.0088 (`FIGURE steps_per_engine_cycle`, workload run) | signoff bench on the RTL of 6c9bdaa |
| engines per slice | 1 to 3, plan 2 | 1, chosen by trial synthesis | `runs/engines.rst` |
| slice cells | plan 26,000, specification limit 52,000 (size check 78,000) | 72,380 after synthesis, 97,441 routed without fill and taps | R4 |
| top cells | plan 16,000, specification limit 32,000 (size check 48,000) | 28,733 after synthesis, 45,357 routed without fill and taps | T8 |
| SLVT share | at most 28% at each level | 0% in both final netlists (`make check-vt-share`) | R4, T8 |
| slice start utilization | 54% | 56.7% after placement | C4 (floorplan check) |
| outline | 2:1 rectangle | 613.44 x 306.72 um (2.000:1); slice 265.32 x 135.0 um; corridor 31.32 um, east channel 11.88 um, spine 80.60 um | T5 (floorplan check on the top) |
| routing layers | slice to M6, top to M7, M8 and M9 for power | slice signals and pins to M6, top to M7, top supply pins on M9 | floorplan check, C4 and T5 |
| scan | every flop but the reset synchronizers on a chain, 8 chains per level, 40 ports | slice 8 chains of 1,909 flops, top 8 of 950 or 951, 32 straight through to the slices | floorplan check, C4 and T5 |
| restart and descent latencies | restart at most 7 cycles uncontended, plus one per contender; descent at most 8 | restart 7, descent 7; a restart that loses the same-cycle arbitration takes 11 (pending) | `make check-latency` on 6c9bdaa |
| static IR drop | 2.0% top, 0.5% slice | slice VDD 0.31%, VSS 0.28% (sign-off, R4; R3: 4.92%); top 3.07% VDD, 3.05% VSS from the package's bumps (sign-off, T8; T7 passed), cause not yet found | R4, T8 |
| testbench | every run passes | 9 of 9 runs pass | signoff bench on 6c9bdaa |
| coverage | 90% of lines and branches | slice 99.8% and 99.3%, top 99.9% and 99.5% | signoff coverage on 6c9bdaa |
| mutants | 26 of 30, and 14 of 20 in control logic | slice 26 of 30 and 15 of 20; top 26 of 30 and 19 of 20 | signoff mutants on 6c9bdaa, testbench of c65deed |

## What is closed and what is open

Closed: the specification (`doc/`), the full-size RTL of both levels with `ENGINES` = 1, frozen at d787a6a, the self-checking testbench and its reference model, the constraints of both levels in modes `func` and `shift`, the Murphi models (`make model`), the outline (613.44 x 306.72 um), scan stitching at both levels, the slice's floorplan with a routing channel between split SRAM pairs and a power grid that feeds the rails at the SRAM halos, a clock tree of the project's own structure at the top, timing repair on the global route's wires, both levels rebuilt from an empty build folder through the flow to GDS (R4, T8), a whole `signoff run --record` of each level with every miss listed (`runs/slice_signoff_r4.rst`, `runs/top_signoff_t8.rst`), flat timing on the routed data of both levels (`runs/flat_timing_t8.rst`), and the project's own checks on the final netlists: scan shift through all 40 chains, four-state reset, Vt share, floorplan and scan targets and bump feed points pass; latencies fail on the one listed miss. Each own check is shown to fail once on a bad input.

Open, each with its figure in `signoff/pending`:
- the top's layout and clock against the slice's final views: the top was built on the views of R4's clock stage, whose obstructions stop 1 um inside the slice's north and south edges (two LVS shorts, the macros check) and whose clock insertion is 92 ps too long, and the top balances to the slice's latest register, about 170 ps behind the slices' mean (the slices' registers are clocked about 200 ps before the top's; hold misses and boundary overruns in flat timing). The top's next run starts from the floorplan on the final views;
- setup and hold at both levels; the slice's worst path is the miss unit's fill head fanned out to both leaf-mask SRAMs. The ECO stage (now rerouting only the changed nets) estimated +10.1 ps setup and +10 ps hold on R4 with 847 hold buffers and 2,252 changed nets, but its detailed route was stopped to keep memory for the top's sign-off, so it has no routed result yet;
- slew at both levels, clock slew at both levels (9 pins in the slice, 2 at the top), output hold on one pass-through scan port at the top;
- the top's IR drop (3.07% against 2%), whose cause has not been found;
- the restart that loses the same-cycle arbitration (11 cycles against 8);
- nine mutants that survive in the slice (three equivalent, six visible only as scheduling that the specification does not bound) and three at the top, listed in the sign-off records; and the bench's run time, measured at 56.5 s on a loaded machine against its 40 s.

## Using the repository

You need the tools installed on this machine: `signoff` (the project's sign-off command), Yosys with `read_slang`, OpenROAD, Verilator, GNU make and jq, with OpenROAD-flow-scripts' ASAP7 platform in `$FLOW_HOME` (default `/opt/orfs/flow`).

| command | what it does |
|---|---|
| `make ci` | the test command: lock, design, bench, mutants and coverage at both levels, the slice through global placement with its constraint, floorplan and scan checks, and the early constraint checks of both levels |
| `make bench` | builds the testbench with Verilator and runs every run (`scripts/run_bench.sh RUN` for one) |
| `make LEVEL=vtu_slice place` | synthesis, floorplan, power grid and placement of the slice; the later stages are `clock`, `global_route` (with timing repair on the global route's wires), `route`, `eco` (timing repair on the routed level), `eco_route`, `final` and `gds`, and `image IMAGE_STAGE=place` draws a stage from the database at hand |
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
