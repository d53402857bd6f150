# Timing ECO on a routed level

# Open the routed level with extracted wires at both corners
# The fillers come out first, so that new and resized cells find room, and the
# extraction takes each cut's resistance, which the technology LEF lacks.
proc eco_open {} {
  open_stage route {slow fast}
  foreach lef [cell_lef SL] {
    read_lef -library $lef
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

# Route every signal net again and fill the rows
# An incremental route of the 12,261 changed nets beside the old wires of the
# rest grew to 3.3 million violations within its first pass, at 41.6 GB
# (run E1). Every signal wire is removed instead and the level is routed
# anew on a fresh global route, with the route stage's settings.
proc eco_route {} {
  set removed 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr removed
    }
  }
  puts "flow: eco: wires of $removed nets removed"
  set_routing_layers -signal M2-$::max_layer -clock M4-$::max_layer
  set_global_routing_layer_adjustment M2-$::max_layer 0.25
  global_route -guide_file $::out/eco.guide -congestion_iterations 30 -verbose
  detailed_route -output_drc $::out/eco_drc.rpt -output_maze $::out/eco_maze.log \
    -drc_report_iter_step 5 -verbose 1
  set report [open $::out/eco_drc.rpt]
  puts "flow: eco: detailed routing left [regexp -all {violation type} [read $report]] violations"
  close $report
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
# both modes hold constant, stopped the repair at its first endpoint.
proc eco_repair_timing {hold_cells} {
  set_dont_use $::dont_use
  repair_design -slew_margin 10 -cap_margin 10
  repair_timing -setup -repair_tns 100 -setup_margin 10 -verbose
  unset_dont_use [get_lib_cells $hold_cells]
  repair_timing -hold -hold_margin 10 -setup_margin 10 -verbose
  set_dont_use $::dont_use
}

# Legalize only the new and resized cells
proc eco_legalize {masters} {
  eco_lock_cells lock $masters
  detailed_placement
  eco_lock_cells unlock
  check_placement -verbose
}
