# Psyllidon-VTU

Psyllidon-VTU is the sparse-volume traversal unit of a rendering GPU: one tile for each multiprocessor cluster. It takes rays on a 208-bit valid/ready port, walks each one through a four-level sparse volume (root table, upper nodes, lower nodes, 8x8x8 leaves) fetched from L1, and returns one 96-bit record per ray with the first active voxel it meets. It is built in ASAP7 for 850 MHz as a top level, `vtu`, holding four placements of one hardened partition, `vtu_slice`.

![The top level after placement (run T2)](runs/images/vtu_place.png)

The design is **not signed off**. Both levels are synthesized and placed at full size; clock trees, routing, GDS and the whole sign-off run are still to come.

## Targets and results

| target | specification | measured | run, commit |
|---|---|---|---|
| core clock, SS 0.63 V 100 C, 5% OCV, 35 ps uncertainty | 1,176 ps, no negative slack at sign-off | placed, before the clock tree: slice WNS -39.8 ps, TNS -2,269 ps; top WNS -51.4 ps, TNS -986 ps | S3 and T2 (`runs/`), flow of 5253f2a |
| hold at FF | no negative slack | not run yet | |
| throughput | at least 1.0 voxel test per engine per cycle | 1.0108 (`FIGURE steps_per_engine_cycle`, workload run) | signoff bench on 6cd8faf |
| engines per slice | 1 to 3, plan 2 | 1, chosen by trial synthesis | `runs/engines.rst` |
| slice cells | plan 26,000, specification limit 52,000 | 77,240 after synthesis | S2 |
| top cells | plan 16,000, specification limit 32,000 | 30,810 after synthesis | T2 |
| SLVT share | at most 28% at each level | 0% at both levels (synthesis) | S2, T2 |
| slice start utilization | 54% | 56% after placement | S3 |
| outline | 2:1 rectangle | 747.9 x 374.0 um; corridor 31.3 um, east channel 11.9 um | T2 |
| routing layers | slice to M6, top to M7, M8 and M9 for power | slice signals and pins to M6 (floorplan check) | S2 |
| static IR drop | 2.0% top, 0.5% slice | not run yet | |
| testbench | every run passes | 9 of 9 runs pass | signoff bench on 6cd8faf |
| coverage | 90% of lines and branches | pass at the top | signoff coverage on b8707d3 |
| mutants | 26 of 30, and 14 of 20 in control logic | top: 26 of 30 and 19 of 20; slice: 25 of 30 (pending), control passes | signoff mutants on 1dc5248 |

## What is closed and what is open

Closed: the specification (`doc/`), the full-size RTL of both levels with `ENGINES` = 1, the self-checking testbench and its reference model, the constraints of both levels in modes `func` and `shift`, the project's own Tcl flow through placement, the Murphi models of the fill and replay protocol and of the restart pipeline (`make model`, all runs and counterexamples pass), and the CI checks below.

Open:
- the slice's mutant score (25 of 30, one short of the bar), listed in `signoff/pending`; four of the top's survivors change only record order, throughput or slot numbering, which the specification leaves free;
- the global-route overflow of the placed slice (291 in run S3; the top's is 0 in run T2), which must be cleared before detailed routing;
- the outline: the slice is 332.6 x 108 um, which leaves empty bands along the top's north and south edges; a slice near 260 x 135 um gives a die near 600 x 300 um, and the outline is fixed at RTL freeze;
- scan stitching, clock trees, routing, GDS, hand-off views, flat timing and the whole `signoff run` at both levels;

## Using the repository

You need the tools installed on this machine: `signoff` (the project's sign-off command), Yosys with `read_slang`, OpenROAD, Verilator, GNU make and jq, with OpenROAD-flow-scripts' ASAP7 platform in `$FLOW_HOME` (default `/opt/orfs/flow`).

| command | what it does |
|---|---|
| `make ci` | the test command: lock, design, bench and mutants at both levels, the slice through global placement with its constraint and floorplan checks, and the early constraint checks of both levels |
| `make bench` | builds the testbench with Verilator and runs every run (`scripts/run_bench.sh RUN` for one) |
| `make LEVEL=vtu_slice place` | synthesis, floorplan, power grid and placement of the slice; `LEVEL=vtu` for the top |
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
