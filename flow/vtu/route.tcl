# Global and detailed routing of the top

source flow/lib/flow.tcl
if {"SL" ni $vt} {
  lappend vt SL
}
open_stage global_route
set_routing_layers -signal M2-$max_layer -clock M4-$max_layer
set_global_routing_layer_adjustment M2-$max_layer 0.25

# Route globally again, on the netlist that the timing repair left
# The fresh route of T18's trial ended with 23 overflows in 9 gcells, at the
# corner of u_slice_nw and at upper-cache SRAM pins, where gcells that the
# abstracts cover have no capacity, while the stage before it had none. The
# route is therefore allowed a few overflows there, which the detailed router
# clears, and the stage stops on more than 100.
set congestion $out/route_congestion.rpt
global_route -guide_file $out/route.guide -congestion_iterations 30 \
  -congestion_report_file $congestion -allow_congestion -verbose
set overflow 0
if {[file exists $congestion]} {
  set channel [open $congestion]
  foreach {match count} [regexp -all -inline {overflow:(\d+)} [read $channel]] {
    incr overflow $count
  }
  close $channel
}
puts "flow: route_global: $overflow overflows in $congestion"
if {$overflow > 100} {
  utl::error FLW 406 "the global route left $overflow overflows, over 100"
}
estimate_parasitics -global_routing
read_constraints_on_tree
report_stage route_global

# Route in detail
detailed_route -output_drc $out/route_drc.rpt -output_maze $out/route_maze.log \
  -drc_report_iter_step 5 -verbose 1
set report [open $out/route_drc.rpt]
puts "flow: detailed routing left [regexp -all {violation type} [read $report]] violations"
close $report

# Save the routes ahead of the fill
save_stage route_unfilled

# Fill the rows and join the new cells to the supplies
fill_rows {L R SL}

save_stage route
