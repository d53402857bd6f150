# Detailed route of the second ECO's changes, one attempt

source flow/lib/flow.tcl
open_stage eco2

# Take every signal wire off when asked, so that the level is routed anew on
# its guides
if {$::env(EVERY_NET)} {
  set removed 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ni {POWER GROUND} && ![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr removed
    }
  }
  puts "flow: eco2: wires of every net removed ($removed)"
}

# Route what has no wire
set_routing_layers -signal M2-$max_layer -clock M4-$max_layer
detailed_route -output_drc $out/eco2_drc.rpt -output_maze $out/eco2_maze.log \
  -drc_report_iter_step 5 -verbose 1
set report [open $out/eco2_drc.rpt]
puts "flow: eco2: detailed routing left [regexp -all {violation type} [read $report]] violations"
close $report
write_db $::env(ROUTED)
