# Third timing ECO, on the routed level

source flow/lib/flow.tcl
source flow/lib/eco.tcl
source flow/lib/eco_measured.tcl

# Build the graph of a net's routed wire: nodes {x y layer}, edges with their
# length in DBU
# The router writes most segments as paths of their own, and one segment often
# meets another in its middle, so each segment is split at every node of its
# layer that lies on it.
proc eco_wire_graph {net} {
  set adjacency [dict create]
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return $adjacency
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set junctions [dict create]
  set nodes [dict create]
  set segments {}
  set current ""
  set layer ""
  set branches [list $::odb::dbWireDecoder_JUNCTION $::odb::dbWireDecoder_SHORT $::odb::dbWireDecoder_VWIRE]
  while {[set op [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
    if {$op == $::odb::dbWireDecoder_PATH} {
      set current ""
      set layer [[$decoder getLayer] getName]
    } elseif {$op in $branches} {
      set layer [[$decoder getLayer] getName]
      set current [list {*}[lrange [dict get $junctions [$decoder getJunctionValue]] 0 1] $layer]
    } elseif {$op == $::odb::dbWireDecoder_POINT || $op == $::odb::dbWireDecoder_POINT_EXT} {
      set node [list {*}[lrange [$decoder getPoint] 0 1] $layer]
      dict set nodes $node 1
      if {$current ne "" && $current ne $node} {
        lappend segments [list $current $node]
      }
      set current $node
      dict set junctions [$decoder getJunctionId] $current
    } elseif {$op == $::odb::dbWireDecoder_VIA || $op == $::odb::dbWireDecoder_TECH_VIA} {
      set via [expr {$op == $::odb::dbWireDecoder_VIA ? [$decoder getVia] : [$decoder getTechVia]}]
      set top [[$via getTopLayer] getName]
      set other [expr {$layer eq $top ? [[$via getBottomLayer] getName] : $top}]
      set node [list {*}[lrange $current 0 1] $other]
      dict set nodes $node 1
      dict lappend adjacency $current [list $node 0]
      dict lappend adjacency $node [list $current 0]
      set current $node
      set layer $other
      dict set junctions [$decoder getJunctionId] $current
    }
  }
  foreach segment $segments {
    lassign $segment from to
    lassign $from x1 y1 layer
    lassign $to x2 y2
    set on {}
    foreach node [dict keys $nodes] {
      lassign $node x y node_layer
      if {$node_layer eq $layer && $x >= min($x1, $x2) && $x <= max($x1, $x2)
          && $y >= min($y1, $y2) && $y <= max($y1, $y2)} {
        lappend on [list $node [expr {abs($x - $x1) + abs($y - $y1)}]]
      }
    }
    set last ""
    foreach item [lsort -integer -index 1 $on] {
      if {$last ne ""} {
        set length [expr {[lindex $item 1] - [lindex $last 1]}]
        dict lappend adjacency [lindex $last 0] [list [lindex $item 0] $length]
        dict lappend adjacency [lindex $item 0] [list [lindex $last 0] $length]
      }
      set last $item
    }
  }
  return $adjacency
}

# Find the node of a wire graph nearest to a pin, on the lower layers
proc eco_graph_node {adjacency iterm} {
  lassign [$iterm getAvgXY] found x y
  set best ""
  foreach node [dict keys $adjacency] {
    if {[lindex $node 2] ni {M1 M2 M3}} {
      continue
    }
    set distance [expr {abs([lindex $node 0] - $x) + abs([lindex $node 1] - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $node
      set best_distance $distance
    }
  }
  return $best
}

# List the nodes from one node to another along the wire, each with its
# length from the first
proc eco_graph_path {adjacency from to} {
  set distance [dict create $from 0]
  set previous [dict create]
  set queue [list $from]
  while {[llength $queue]} {
    set best 0
    for {set index 1} {$index < [llength $queue]} {incr index} {
      if {[dict get $distance [lindex $queue $index]] < [dict get $distance [lindex $queue $best]]} {
        set best $index
      }
    }
    set node [lindex $queue $best]
    set queue [lreplace $queue $best $best]
    if {$node eq $to} {
      break
    }
    foreach edge [dict get $adjacency $node] {
      lassign $edge next length
      set length [expr {[dict get $distance $node] + $length}]
      if {![dict exists $distance $next]} {
        lappend queue $next
      } elseif {$length >= [dict get $distance $next]} {
        continue
      }
      dict set distance $next $length
      dict set previous $next $node
    }
  }
  if {![dict exists $distance $to]} {
    return {}
  }
  set path {}
  set node $to
  while 1 {
    set path [linsert $path 0 [list $node [dict get $distance $node]]]
    if {![dict exists $previous $node]} {
      return $path
    }
    set node [dict get $previous $node]
  }
}

# Give the point at a length along a path
proc eco_path_point {path length} {
  set last [lindex $path 0]
  foreach step $path {
    lassign $step node offset
    if {$offset >= $length} {
      lassign $last last_node last_offset
      set span [expr {$offset - $last_offset}]
      set t [expr {$span > 0 ? double($length - $last_offset) / $span : 0}]
      return [list [expr {round([lindex $last_node 0] + $t * ([lindex $node 0] - [lindex $last_node 0]))}] \
        [expr {round([lindex $last_node 1] + $t * ([lindex $node 1] - [lindex $last_node 1]))}]]
    }
    set last $step
  }
  return [lrange [lindex $path end 0] 0 1]
}

# Check that a cell may stand at a point: inside the core and off every macro
proc eco_free_point {point} {
  lassign $point x y
  set core [[ord::get_db_block] getCoreArea]
  if {$x < [$core xMin] || $x > [$core xMax] || $y < [$core yMin] || $y > [$core yMax]} {
    return 0
  }
  foreach box $::eco_macro_boxes {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      return 0
    }
  }
  return 1
}

# Find the free point on a path nearest to its middle, searching both ways
# in steps of one micron
proc eco_path_middle {path} {
  set total [lindex $path end 1]
  set step [ord::microns_to_dbu 1.0]
  for {set shift 0} {$shift <= $total / 2} {incr shift $step} {
    foreach length [list [expr {$total / 2 - $shift}] [expr {$total / 2 + $shift}]] {
      set point [eco_path_point $path $length]
      if {[eco_free_point $point]} {
        return [list {*}$point $length]
      }
    }
  }
  return {}
}

# Extract the routed level in a session of its own
set spef $out/eco3_before.spef
exec >@stdout 2>@stderr env STAGE=eco2_route SPEF=$spef \
  openroad -exit -no_splash -threads $::env(THREADS) flow/lib/extract.tcl

# Open the routed level with that extraction
if {"SL" ni $vt} {
  lappend vt SL
}
open_stage eco2_route {slow fast}
remove_fillers
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}
read_constraints_on_tree
report_stage eco3_before
set masters [eco_masters]
set places [eco_places]
set_routing_layers -signal M2-$max_layer -clock M4-$max_layer
set_global_routing_layer_adjustment M2-$max_layer 0.25
set block [ord::get_db_block]
set eco_macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend eco_macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

# Mend hold by resizing the cells of each failing path, judged on the timer
# T16 left 32 inputs of the south port below 0 ps of hold at FF, each behind
# RVT delay cells that the second round sized at both corners, with 3 to
# 21 ps of setup slack. The kit's delay and buffer cells differ in how much
# slower they are at SS than at FF, by size and threshold voltage, so every
# buffer and delay cell of each voltage is tried in turn on each cell of the
# path, on the extraction, and the one that meets hold at the least cost in
# setup is kept. Gates are tried at their other sizes and voltages.
set hold_target 1.0
set setup_keep 2.0
set buffer_family {}
foreach flavor {R L SL} {
  foreach size {BUFx2 HB1xp67 HB2xp67 HB3xp67 HB4xp67} {
    lappend buffer_family ${size}_ASAP7_75t_$flavor
  }
}
unset_dont_use [get_lib_cells $buffer_family]
set endpoints {}
foreach path [find_timing_paths -path_delay min -corner fast -group_path_count 500 \
    -endpoint_path_count 1 -slack_max $hold_target -sort_by_slack] {
  if {![get_property [get_property $path endpoint] is_port]} {
    lappend endpoints [get_full_name [get_property $path endpoint]]
  }
}
set resized 0
foreach endpoint $endpoints {
  set before [eco_pin_slack [get_pins $endpoint] min fast]
  for {set round 0} {$round < 3} {incr round} {
    set path [lindex [find_timing_paths -path_delay min -corner fast -to $endpoint -group_path_count 1] 0]
    if {$path eq "" || [get_property $path slack] >= $hold_target} {
      break
    }
    set start [get_full_name [get_property $path startpoint]]
    set cells {}
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {![get_property $pin is_port] && [get_property $pin direction] eq "output"
          && [get_full_name $pin] ne $start} {
        lappend cells [get_full_name [get_cells -of_objects $pin]] [get_full_name $pin]
      }
    }
    set best ""
    foreach {name output} $cells {
      set cell [get_cells $name]
      set master [get_property $cell ref_name]
      if {[regexp {^(SDF|DFF|ICG|DHL|DLL|ASYNC)} $master]} {
        continue
      } elseif {$master in $buffer_family} {
        set family $buffer_family
      } elseif {[regexp {^(.*)x[p0-9]+f?_ASAP7_75t_(R|L|SL)$} $master -> base]} {
        set family {}
        foreach lib_cell [get_lib_cells -quiet */${base}x*_ASAP7_75t_*] {
          lappend family [get_name $lib_cell]
        }
        set family [lsort -unique $family]
      } else {
        continue
      }
      set hold_now [eco_pin_slack [get_pins $endpoint] min fast]
      foreach candidate $family {
        if {$candidate eq $master || [get_lib_cells -quiet */$candidate] eq ""} {
          continue
        }
        replace_cell $cell $candidate
        set hold [eco_pin_slack [get_pins $endpoint] min fast]
        set setup [get_property [get_pins $output] slack_max]
        set setup [expr {min($setup, [eco_pin_slack [get_pins $endpoint] max slow])}]
        replace_cell $cell $master
        if {$setup < $setup_keep || $hold <= $hold_now + 0.2} {
          continue
        }
        # Prefer the candidate that meets hold, then the one that keeps the
        # most setup, else the one that gains the most hold
        set score [expr {$hold >= $hold_target ? 1000 + $setup : $hold}]
        if {$best eq "" || $score > [lindex $best 0]} {
          set best [list $score $name $master $candidate $hold $setup]
        }
      }
    }
    if {$best eq ""} {
      break
    }
    lassign $best score name master candidate hold setup
    replace_cell [get_cells $name] $candidate
    incr resized
    puts [format "flow: eco: %s %s to %s for %s, hold %.1f ps, setup %.1f ps" \
      $name $master $candidate $endpoint $hold $setup]
  }
  puts [format "flow: eco: %s hold %.1f to %.1f ps" $endpoint $before [eco_pin_slack [get_pins $endpoint] min fast]]
}
puts "flow: eco: $resized cells resized for hold"

# Give each branch of a path that resizing left short a delay cell of its own
# request_count[0] is reached from fetch_req_ready through three inputs of
# one OA211, each branch with its own hold slack, and T16 had a delay cell on
# the one that sets up latest. Each branch that is still short gets a cell at
# its input with the most setup slack, of the size and voltage that meets
# hold at the least cost in setup, and the next branch follows; a cell that
# helps nothing is taken out again.
set branch_cells 0
foreach endpoint $endpoints {
  set before [eco_pin_slack [get_pins $endpoint] min fast]
  for {set round 0} {$round < 4} {incr round} {
    set path [lindex [find_timing_paths -path_delay min -corner fast -to $endpoint -group_path_count 1] 0]
    if {$path eq "" || [get_property $path slack] >= $hold_target} {
      break
    }
    set hold_now [get_property $path slack]
    set best_pin ""
    foreach point [lrange [get_property $path points] 1 end] {
      set pin [get_property $point pin]
      if {[get_property $pin is_port] || [get_property $pin direction] ne "input"
          || [get_property $pin lib_pin_name] eq "CLK"} {
        continue
      }
      set setup [get_property $pin slack_max]
      if {$setup > $setup_keep + 5 && ($best_pin eq "" || $setup > $best_setup)} {
        set best_pin [get_full_name $pin]
        set best_setup $setup
      }
    }
    if {$best_pin eq ""} {
      break
    }
    lassign [[sta::sta_to_db_pin [get_pins $best_pin]] getAvgXY] found x y
    incr branch_cells
    set inst [insert_buffer -load_pins [get_pins $best_pin] -buffer_cell [lindex $buffer_family 0] \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name eco3_branch_$branch_cells -net_name eco3_branch_net_$branch_cells]
    set best ""
    foreach candidate $buffer_family {
      replace_cell $inst $candidate
      set hold [eco_pin_slack [get_pins $endpoint] min fast]
      set setup [expr {min([get_property [get_pins $best_pin] slack_max], [eco_pin_slack [get_pins $endpoint] max slow])}]
      if {$setup < $setup_keep || $hold <= $hold_now + 0.2} {
        continue
      }
      set score [expr {$hold >= $hold_target ? 1000 + $setup : $hold}]
      if {$best eq "" || $score > [lindex $best 0]} {
        set best [list $score $candidate $hold $setup]
      }
    }
    if {$best eq ""} {
      remove_buffers $inst
      incr branch_cells -1
      puts [format "flow: eco: %s at %.1f ps of hold, no delay cell at %s helps" $endpoint $hold_now $best_pin]
      break
    }
    lassign $best score candidate hold setup
    replace_cell $inst $candidate
    puts [format "flow: eco: %s before %s for %s, hold %.1f to %.1f ps, setup %.1f ps" \
      $candidate $best_pin $endpoint $hold_now $hold $setup]
  }
  if {$before < $hold_target} {
    puts [format "flow: eco: %s hold %.1f to %.1f ps after branch cells" $endpoint $before \
      [eco_pin_slack [get_pins $endpoint] min fast]]
  }
}
set_dont_use $::dont_use
puts "flow: eco: $branch_cells delay cells on branches"
puts "flow: eco3_resized: hold WNS [sta::format_time [sta::worst_slack_cmd min] 1] ps"

# Split each long input wire at its middle along the routed path
# The second round put a repeater midway on the straight line from driver to
# load. Across the upper SRAM block that point lies inside the block, and the
# legalizer moved the repeater to the block's far side, so weak drivers drove
# 190 to 240 um of wire round the block's end to it and T16 read 632.7 ps of
# slew (runs/top_route_t16.rst). Each such repeater now moves to the free point
# nearest the middle of its input's routed path, and any other load over the
# bound gets a repeater there of its own, with the loads of its net within
# 10 um of it. A load a few microns from its driver is slow because of the
# driver's other wires, which their own loads' repeaters split.
set slew_bound 288
set repeater BUFx4f_ASAP7_75t_R
set moved 0
set added 0
set graphs [dict create]
set done {}
foreach pin [eco_slow_input_pins $slew_bound] {
  set name [get_full_name $pin]
  if {$name in $done} {
    continue
  }
  set iterm [sta::sta_to_db_pin $pin]
  set net [$iterm getNet]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || [$net getWire] eq "NULL"} {
    puts "flow: eco: $name left, its net has no driver or no wire"
    continue
  }
  if {![dict exists $graphs [$net getName]]} {
    dict set graphs [$net getName] [eco_wire_graph $net]
  }
  set adjacency [dict get $graphs [$net getName]]
  set path [eco_graph_path $adjacency [eco_graph_node $adjacency $driver] [eco_graph_node $adjacency $iterm]]
  set middle [expr {[llength $path] ? [eco_path_middle $path] : {}}]
  if {![llength $middle]} {
    puts "flow: eco: $name left, no free point on its wire"
    continue
  }
  lassign $middle x y length
  set total [ord::dbu_to_microns [lindex $path end 1]]
  if {$total < 20} {
    puts [format "flow: eco: %s left, %.1f um from its driver, whose own wire is long" $name $total]
    continue
  }
  set inst [$iterm getInst]
  if {[string match eco_repeater_* [$inst getName]] && [[$iterm getMTerm] getName] eq "A"} {
    $inst setLocation $x $y
    lappend eco_moved_cells [$inst getName]
    incr moved
    lappend done $name
    puts [format "flow: eco: %s moved to (%.1f, %.1f), %.1f of %.1f um along its input wire, %.1f ps of slew" \
      [$inst getName] [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] [ord::dbu_to_microns $length] \
      $total [get_property $pin slew_max]]
    continue
  }
  lassign [$iterm getAvgXY] found load_x load_y
  set loads {}
  foreach other [$net getITerms] {
    if {![$other isInputSignal]} {
      continue
    }
    lassign [$other getAvgXY] found other_x other_y
    if {abs($other_x - $load_x) + abs($other_y - $load_y) <= [ord::microns_to_dbu 10.0]} {
      lappend loads [timing_pin_of $other]
      lappend done [get_full_name [timing_pin_of $other]]
    }
  }
  set slew [get_property $pin slew_max]
  incr added
  insert_buffer -load_pins $loads -buffer_cell $repeater \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
    -buffer_name eco3_repeater_$added -net_name eco3_repeater_net_$added
  puts [format "flow: eco: repeater at (%.1f, %.1f), %.1f of %.1f um along the wire, for %d loads of %s, %.1f ps of slew" \
    [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] [ord::dbu_to_microns $length] $total \
    [llength $loads] $name $slew]
}
puts "flow: eco: $moved repeaters moved and $added added at the middle of their input wires"

# Move each clock buffer whose sinks are slow and stand together to them
# wire8537 of T16 stood on the SRAM block's east side and clocked four
# registers on its west side through 17.4 fF of wire round the block, 99.3 ps
# of slew at TT against sign-off's 60 ps. Beside its sinks the buffer drives
# almost no wire, and the long wire moves to its input, which the stage above
# drives. The bound is sign-off's 60 ps read at SS, which is the slower.
set clock_bound 60
set drivers {}
foreach pin [sta::all_registers -clock_pins] {
  if {[get_property $pin slew_max] <= $clock_bound} {
    continue
  }
  set net [[sta::sta_to_db_pin $pin] getNet]
  set driver [$net getFirstOutput]
  if {$driver ne "NULL" && [$driver getInst] ni $drivers} {
    lappend drivers [$driver getInst]
  }
}
foreach driver $drivers {
  set net [[$driver findITerm Y] getNet]
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      lappend xs $x
      lappend ys $y
    }
  }
  set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set point [list [expr {round([tcl::mathfunc::max {*}$xs] / 2.0 + [tcl::mathfunc::min {*}$xs] / 2.0)}] \
    [expr {round([tcl::mathfunc::max {*}$ys] / 2.0 + [tcl::mathfunc::min {*}$ys] / 2.0)}]]
  if {![string match BUF* [[$driver getMaster] getName]] || $span > [ord::microns_to_dbu 25.0]
      || ![eco_free_point $point]} {
    puts "flow: eco: clock buffer [$driver getName] left, its sinks spread over [ord::dbu_to_microns $span] um"
    continue
  }
  lassign [$driver getLocation] old_x old_y
  $driver setLocation {*}$point
  lappend eco_moved_cells [$driver getName]
  puts [format "flow: eco: clock buffer %s moved from (%.1f, %.1f) to its %d sinks at (%.1f, %.1f)" \
    [$driver getName] [ord::dbu_to_microns $old_x] [ord::dbu_to_microns $old_y] [llength $xs] \
    [ord::dbu_to_microns [lindex $point 0]] [ord::dbu_to_microns [lindex $point 1]]]
}
report_stage eco3_changed

# Place the changes
eco_legalize_padded $masters

# Take the wires off the changed nets and route the level globally anew
set changed [eco_changed_nets $places]
puts "flow: eco: [llength $changed] nets changed"
puts "flow: eco: wires of [eco_unroute $changed] nets removed"
global_route -congestion_iterations 30 -congestion_report_file $out/eco3_congestion.rpt -verbose
set channel [open $out/eco3.changes w]
puts $channel [llength $changed]
close $channel
save_stage eco3
