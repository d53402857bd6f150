# Top timing ECO

source flow/lib/flow.tcl
source flow/lib/eco.tcl

eco_open
report_stage eco_before
set masters [eco_masters]
set places [eco_begin]

# Split the clock nets whose sinks see a slow edge
eco_fix_clock_slew 60

# Repair slew, setup and hold on the extracted wires, then mend the hold
# misses that repair_timing leaves
# repair_timing -hold put one HB4xp67 on fetch_rsp_data[98] at the global
# route and then spent its remaining moves on that endpoint without gain
# (run T11), and made no move there on the extracted wires.
eco_repair_timing $hold_cells
eco_mend_hold 10 10

# Place the changes and route every net again
# With only the changed nets' wires taken off, the detailed route of run R5
# reached 1.66 million violations at 30% of its first pass (39 GB) on the
# slice, as in run E1, so every wire goes and the router starts from the
# global route's guides.
eco_legalize $masters
eco_finish $places 0
save_stage eco
