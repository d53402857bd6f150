# Global and detailed routing

source flow/lib/flow.tcl
if {"SL" ni $vt} {
  lappend vt SL
}
open_stage global_route
set_routing_layers -signal M2-$max_layer -clock M4-$max_layer
set_global_routing_layer_adjustment M2-$max_layer 0.25

# Route globally again, on the netlist that the timing repair left
# A fresh route in a session of its own replaces the incremental one, which
# stopped with GRT-0228 (an edge usage of 65535) after a repair.
global_route -guide_file $out/route.guide -congestion_iterations 30 \
  -congestion_report_file $out/route_congestion.rpt -verbose
estimate_parasitics -global_routing
read_constraints_on_tree
report_stage route_global

# Route in detail
detailed_route -output_drc $out/route_drc.rpt -output_maze $out/route_maze.log \
  -drc_report_iter_step 5 -verbose 1
set report [open $out/route_drc.rpt]
puts "flow: detailed routing left [regexp -all {violation type} [read $report]] violations"
close $report

# Save the routes ahead of the fill, which once failed after a 90-minute route
save_stage route_unfilled

# Fill the rows and join the new cells to the supplies
fill_rows {L R SL}

save_stage route
