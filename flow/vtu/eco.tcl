# Top timing ECO

source flow/lib/flow.tcl
source flow/lib/eco.tcl
eco_open
report_stage eco_before
set masters [eco_masters]
set places [eco_begin]

# Split the clock nets whose sinks see a slow edge
eco_fix_clock_slew 60

# Repair slew, setup and hold on the extracted wires
eco_repair_timing $hold_cells

# Place the changes and route them globally
eco_legalize $masters
eco_finish $places 3000
save_stage eco
