# Timing ECO on a routed level

# Open the routed level with extracted wires at both corners
# The fillers come out first, so that new and resized cells find room, and the
# extraction takes each cut's resistance, which the technology LEF lacks.
proc eco_open {} {
  if {"SL" ni $::vt} {
    lappend ::vt SL
  }
  open_stage route {slow fast}
  if {[[ord::get_db] findMaster BUFx2_ASAP7_75t_SL] eq "NULL"} {
    foreach lef [cell_lef SL] {
      read_lef -library $lef
    }
  }
  remove_fillers
  set_cut_resistance
  extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
  write_spef $::out/eco_before.spef
  foreach corner {slow fast} {
    read_spef -corner $corner $::out/eco_before.spef
  }
  read_constraints_on_tree
}

# Record every cell's master
proc eco_masters {} {
  set masters [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  return $masters
}

# Hold the unchanged cells in place, so that legalization moves only new and
# resized ones
proc eco_lock_cells {state {before {}}} {
  set locked 0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {$state eq "lock"} {
      if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before $name]
          && [dict get $before $name] eq [[$inst getMaster] getName]} {
        $inst setPlacementStatus LOCKED
        incr locked
      }
    } elseif {[$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
    }
  }
  if {$state eq "lock"} {
    puts "flow: eco: $locked cells held, [expr {[llength [[ord::get_db_block] getInsts]] - $locked}] free"
  }
}

# Record every cell's master and place
proc eco_places {} {
  set places [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $places
}

# Start the changes: the global router follows every net that they touch
# The routed level's guides stand in the database. Where the router cannot
# take them up, every net is routed globally again at the end.
proc eco_begin {} {
  set_routing_layers -signal M2-$::max_layer -clock M4-$::max_layer
  set_global_routing_layer_adjustment M2-$::max_layer 0.25
  set ::eco_incremental [expr {![catch {global_route -start_incremental} message]}]
  if {!$::eco_incremental} {
    puts "flow: eco: no incremental global route ($message)"
  }
  return [eco_places]
}

# Find the signal nets of every new, resized or moved cell
proc eco_changed_nets {before} {
  set nets [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    if {[dict exists $before $name] && [dict get $before $name] eq $now} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && ![$net isSpecial]} {
        dict set nets [$net getName] $net
      }
    }
  }
  return [dict values $nets]
}

# Take the wires off a list of nets
proc eco_unroute {nets} {
  set removed 0
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr removed
    }
  }
  return $removed
}

# Finish the changes: take the wires off the changed nets and route them
# globally, leaving the rest of the routes in place
# An incremental detailed route of the 12,261 changed nets beside the old
# wires of the rest grew to 3.3 million violations within its first pass, at
# 41.6 GB (run E1). Past the limit, every signal wire comes off and the
# detailed router routes the level anew on the global route's guides. The
# count of changed nets goes to eco.changes for the routing stage.
proc eco_finish {before limit} {
  set changed [eco_changed_nets $before]
  set count [llength $changed]
  puts "flow: eco: $count nets changed"
  set everything [expr {$count > $limit || !$::eco_incremental}]
  if {$everything} {
    set signal {}
    foreach net [[ord::get_db_block] getNets] {
      if {[$net getSigType] ni {POWER GROUND} && ![$net isSpecial]} {
        lappend signal $net
      }
    }
    set changed $signal
  }
  puts "flow: eco: wires of [eco_unroute $changed] nets removed"
  if {$::eco_incremental} {
    global_route -end_incremental -congestion_report_file $::out/eco_congestion.rpt
  } else {
    global_route -congestion_iterations 30 -congestion_report_file $::out/eco_congestion.rpt -verbose
  }
  set channel [open $::out/eco.changes w]
  puts $channel $count
  close $channel
}

# Route what the changes left unrouted and fill the rows
proc eco_route {} {
  set channel [open $::out/eco.changes]
  set count [string trim [read $channel]]
  close $channel
  if {$count > 0} {
    set_routing_layers -signal M2-$::max_layer -clock M4-$::max_layer
    detailed_route -output_drc $::out/eco_drc.rpt -output_maze $::out/eco_maze.log \
      -drc_report_iter_step 5 -verbose 1
    set report [open $::out/eco_drc.rpt]
    puts "flow: eco: detailed routing left [regexp -all {violation type} [read $report]] violations"
    close $report
  } else {
    puts "flow: eco: nothing changed, no routing"
  }
  fill_rows {L R SL}
}

# Find the clock nets whose sinks' slew passes a bound
proc eco_slow_clock_nets {bound_ps} {
  set nets [dict create]
  foreach pin [get_pins -hierarchical */CLK] {
    set slew [get_property $pin slew_max]
    if {$slew > $bound_ps} {
      dict lappend nets [get_full_name [get_nets -of_objects $pin]] $slew
    }
  }
  dict for {net slews} $nets {
    puts [format "flow: eco: clock net %s: %d sinks over %.0f ps, up to %.1f ps" $net [llength $slews] $bound_ps [tcl::mathfunc::max {*}$slews]]
  }
  return [dict keys $nets]
}

# Drive a clock net's sinks through new buffers
# The sinks are split in two at the median of the longer side of their box,
# and each half gets a buffer at its centre. A net with a single sink gets one
# buffer half way along, since its slew comes from the wire alone.
proc eco_split_clock_net {name buffer} {
  set net [get_nets $name]
  set driver [lindex [get_pins -of_objects $net -filter "direction==output"] 0]
  set sinks {}
  foreach pin [get_pins -of_objects $net -filter "direction==input"] {
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
    lappend sinks [list $x $y $pin]
  }
  if {$driver eq "" || [llength $sinks] == 0} {
    return
  }
  lassign [[sta::sta_to_db_pin $driver] getAvgXY] found driver_x driver_y
  if {[llength $sinks] == 1} {
    set groups [list $sinks]
  } else {
    set xs [lmap sink $sinks { lindex $sink 0 }]
    set ys [lmap sink $sinks { lindex $sink 1 }]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $sinks]
    set half [expr {[llength $sorted] / 2}]
    set groups [list [lrange $sorted 0 $half-1] [lrange $sorted $half end]]
  }
  foreach group $groups {
    set count [llength $group]
    set x [expr {([::tcl::mathop::+ {*}[lmap sink $group { lindex $sink 0 }]]) / $count}]
    set y [expr {([::tcl::mathop::+ {*}[lmap sink $group { lindex $sink 1 }]]) / $count}]
    if {$count == 1} {
      set x [expr {($x + $driver_x) / 2}]
      set y [expr {($y + $driver_y) / 2}]
    }
    set index [incr ::eco_clock_buffers]
    insert_buffer -buffer_cell $buffer -net $name -load_pins [lmap sink $group { lindex $sink 2 }] \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name eco_clkbuf_$index -net_name eco_clknet_$index
  }
}

# Split every clock net whose sinks see a slower edge than the bound
proc eco_fix_clock_slew {bound_ps} {
  set ::eco_clock_buffers 0
  foreach net [eco_slow_clock_nets $bound_ps] {
    eco_split_clock_net $net BUFx8_ASAP7_75t_L
  }
  puts "flow: eco: $::eco_clock_buffers clock buffers added"
  eco_slow_clock_nets $bound_ps
}

# Repair slew and capacitance, then setup, then hold
# SLVT cells are in the libraries that the ECO reads, so setup repair may swap
# to them. The delay cells named are freed for hold only. The scan controls
# stay held at 0, since the scan inputs' hold checks stand in both modes
# anyway, and freed, the enable pins' own misses, which no buffer mends and
# both modes hold constant, stopped the repair at its first endpoint. Hold
# repair stops after a number of moves: on the slice's global route it had
# taken the hold TNS from -1,849 ps to -24 ps within 610 moves, and then
# spent 940 more without gain, adding buffers (0.3% of the area) while one
# scan input stayed at -13.1 ps, until it was stopped (run G1).
proc eco_repair_timing {hold_cells {hold_moves 2000}} {
  set_dont_use $::dont_use
  hold_off_enable_ports 0
  repair_design -slew_margin 10 -cap_margin 10
  repair_timing -setup -repair_tns 100 -setup_margin 10 -verbose
  unset_dont_use [get_lib_cells $hold_cells]
  hold_off_enable_ports 1
  repair_timing -hold -hold_margin 10 -setup_margin 10 -max_iterations $hold_moves -verbose
  hold_off_enable_ports 0
  set_dont_use $::dont_use
}

# Legalize only the new and resized cells
proc eco_legalize {masters} {
  eco_lock_cells lock $masters
  detailed_placement
  eco_lock_cells unlock
  check_placement -verbose
}
