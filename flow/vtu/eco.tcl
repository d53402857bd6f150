# Top timing ECO

source flow/lib/flow.tcl
source flow/lib/eco.tcl
eco_open
report_stage eco_before
set masters [eco_masters]

# Split the clock nets whose sinks see a slow edge
eco_fix_clock_slew 60

# Repair slew, setup and hold on the extracted wires
# The top's clock stage frees all four delay cells for hold, and so does this.
eco_repair_timing {*/HB1xp67_* */HB2xp67_* */HB3xp67_* */HB4xp67_*}

# Place the changes
eco_legalize $masters
save_stage eco
