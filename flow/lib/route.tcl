# Detailed routing

source flow/lib/flow.tcl
open_stage global_route
set_routing_layers -signal M2-$max_layer -clock M4-$max_layer

# Route in detail
detailed_route -output_drc $out/route_drc.rpt -output_maze $out/route_maze.log \
  -drc_report_iter_step 5 -verbose 1
set report [open $out/route_drc.rpt]
puts "flow: detailed routing left [regexp -all {violation type} [read $report]] violations"
close $report

# Save the routes ahead of the fill, which once failed after a 90-minute route
save_stage route_unfilled

# Fill the rows and join the new cells to the supplies
fill_rows $vt

save_stage route
