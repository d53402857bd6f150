# Global routing, with timing repaired on the global route's wires

source flow/lib/flow.tcl
source flow/lib/eco.tcl

# Read SLVT timing and cells too, for setup repair on the failing paths
if {"SL" ni $vt} {
  lappend vt SL
}
open_stage clock {slow fast}
if {[[ord::get_db] findMaster BUFx2_ASAP7_75t_SL] eq "NULL"} {
  foreach lef [cell_lef SL] {
    read_lef -library $lef
  }
}
set_dont_use $dont_use
set_routing_layers -signal M2-$max_layer -clock M4-$max_layer
set_global_routing_layer_adjustment M2-$max_layer 0.25

# Repair slew and capacitance on the placement's wire estimate, then route
# globally
estimate_parasitics -placement
repair_design
detailed_placement
global_route -congestion_iterations 30 -verbose
estimate_parasitics -global_routing
read_constraints_on_tree
report_stage global_route_first

# Repair the clock slew, then slew, setup and hold, on the global route's wires
# The placement's estimate read the routed slice 250 ps too well: -145.9 ps
# once extracted, at 1,146 endpoints, with 190 pins over the slew limit and
# 262 clock pins over 60 ps (run R3). The same repairs on the extracted
# wires reached +6.4 ps by estimate (run E1), but then needed a second route
# of every net, so they run here, ahead of the only detailed route. The
# level's setup names the delay cells freed for hold.
set masters [eco_masters]
eco_fix_clock_slew 60
eco_repair_timing $hold_cells
eco_legalize $masters

# Time the repaired level on the first route's wires
# The nets that the repair changed take the placement's estimate until the
# route stage routes every net again.
estimate_parasitics -global_routing
report_stage global_route
save_stage global_route
