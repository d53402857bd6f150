# Top timing ECO

source flow/lib/flow.tcl
source flow/lib/eco.tcl
source flow/lib/eco_open.tcl

eco_open_extracted route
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

# Place the changes and take the wires off their nets only
# Run T12 changed 1,220 nets and then routed all 39,745 again in 93 minutes.
eco_legalize $masters
eco_finish $places 5000
save_stage eco
