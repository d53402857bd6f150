# Detailed route of the third ECO's changes, one attempt

# This is eco2_detail.tcl for the third round, kept apart for the same reason
# as eco3_route.tcl.

source flow/lib/flow.tcl
open_stage eco3
set block [ord::get_db_block]

# Take every signal wire off when asked, so that the level is routed anew on
# its guides
if {$::env(EVERY_NET)} {
  set removed 0
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && ![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr removed
    }
  }
  puts "flow: eco3: wires of every net removed ($removed)"
}

# Collect the pins at which an earlier attempt stopped
# Routing only the changed nets, the router stopped in its third pass with
# DRT-1231 at SI and SE pins of untouched registers whose nets the pass had
# ripped up (R9 and R10). Pin access and a free site beside each new cell did
# not change that. With the wires of every net of the cells within 5 um of
# such a pin taken off as well, a trial on R10's eco2.odb passed the third pass.
# The level may name pins that stopped it before, so a rebuild does not have
# to stop there again.
set stop_pins {}
set pin_list flow/$design/eco3_stop_pins.tcl
if {[file exists $pin_list]} {
  source $pin_list
  set stop_pins $eco3_stop_pins
}
set channel [open $::env(STOPS)]
foreach line [split [read $channel] \n] {
  if {$line ne "" && ![string match "#*" $line]} {
    lappend stop_pins $line
  }
}
close $channel

# Take off the wires around those pins
if {!$::env(EVERY_NET) && [llength $stop_pins]} {
  set reach [ord::microns_to_dbu 5.0]
  set boxes {}
  foreach pin [lsort -unique $stop_pins] {
    set name [string range $pin 0 [expr {[string last / $pin] - 1}]]
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      utl::error FLW 405 "no instance $name for the stop pin $pin"
    }
    set box [$inst getBBox]
    lappend boxes [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
      [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
  }
  set nets [dict create]
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    foreach area $boxes {
      lassign $area x0 y0 x1 y1
      if {[$box xMax] < $x0 || [$box xMin] > $x1 || [$box yMax] < $y0 || [$box yMin] > $y1} {
        continue
      }
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && ![$net isSpecial]} {
          dict set nets [$net getName] $net
        }
      }
    }
  }
  set removed 0
  foreach net [dict values $nets] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr removed
    }
  }
  puts "flow: eco3: wires of $removed nets within 5 um of [llength $boxes] stop pins removed"
}

# Route what has no wire
set_routing_layers -signal M2-$max_layer -clock M4-$max_layer
detailed_route -output_drc $out/eco3_drc.rpt -output_maze $out/eco3_maze.log \
  -drc_report_iter_step 5 -verbose 1
set report [open $out/eco3_drc.rpt]
puts "flow: eco3: detailed routing left [regexp -all {violation type} [read $report]] violations"
close $report
write_db $::env(ROUTED)
