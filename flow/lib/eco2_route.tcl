# Detailed routing after the second timing ECO

source flow/lib/flow.tcl
open_stage eco2

# Route the changed nets beside the old wires
set channel [open $out/eco2.changes]
set count [string trim [read $channel]]
close $channel
if {$count > 0} {
  set_routing_layers -signal M2-$max_layer -clock M4-$max_layer
  detailed_route -output_drc $out/eco2_drc.rpt -output_maze $out/eco2_maze.log \
    -drc_report_iter_step 5 -verbose 1
  set report [open $out/eco2_drc.rpt]
  puts "flow: eco2: detailed routing left [regexp -all {violation type} [read $report]] violations"
  close $report
} else {
  puts "flow: eco2: nothing changed, no routing"
}

fill_rows {L R SL}
save_stage eco2_route
