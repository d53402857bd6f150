# Detailed route of the second ECO's changes, one attempt

source flow/lib/flow.tcl
open_stage eco2

# Take the wires off the nets of pins that an earlier attempt could not reach
set unrouted 0
set channel [open $::env(PIN_LIST)]
foreach name [split [string trim [read $channel]] \n] {
  if {$name eq "" || [string match "#*" $name]} {
    continue
  }
  set slash [string last / $name]
  set inst [[ord::get_db_block] findInst [string range $name 0 $slash-1]]
  set iterm [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm [string range $name $slash+1 end]]}]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "no net at pin $name"
  }
  set wire [[$iterm getNet] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr unrouted
  }
}
close $channel
puts "flow: eco2: wires of $unrouted more nets removed"

# Route beside the old wires, whole nets where a wire comes off
set_routing_layers -signal M2-$max_layer -clock M4-$max_layer
detailed_route -output_drc $out/eco2_drc.rpt -output_maze $out/eco2_maze.log \
  -drc_report_iter_step 5 -verbose 1
set report [open $out/eco2_drc.rpt]
puts "flow: eco2: detailed routing left [regexp -all {violation type} [read $report]] violations"
close $report
write_db $::env(ROUTED)
