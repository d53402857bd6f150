# Top second timing ECO, on the routed level

# This copy of the library's stage differs where its comments say. The
# library's file stays as the signed slice was built with it, because the
# slice's stamps hash it; the two join again at the slice's next rebuild.

source flow/lib/flow.tcl
source flow/lib/eco.tcl
source flow/lib/eco_measured.tcl

# Extract the rerouted level in a session of its own
# Extraction rewrites every wire in the database and drops the router's
# patches (160,808 rectangles in the slice's DEF of run R7 before it, 611
# after), so a detailed route in the same session saw every old wire as new
# violations: 1.7 million at 30% of the first pass (run R8).
set spef $out/eco2_before.spef
exec >@stdout 2>@stderr env STAGE=eco_route SPEF=$spef \
  openroad -exit -no_splash -threads $::env(THREADS) flow/lib/extract.tcl

# Open the rerouted level with that extraction
# The first round timed on the first route's wires, and routing every net
# again after it moved paths by up to 48 ps (run R5). This round times on the
# new wires and changes few nets, so they are routed beside the old ones.
if {"SL" ni $vt} {
  lappend vt SL
}
open_stage eco_route {slow fast}
remove_fillers
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}
read_constraints_on_tree
report_stage eco2_before
set masters [eco_masters]
set nets [eco_net_names]
set_routing_layers -signal M2-$max_layer -clock M4-$max_layer
set_global_routing_layer_adjustment M2-$max_layer 0.25
set places [eco_places]

# Move the clock sinks whose edge is slow onto a nearby net of their gate
# Splitting such nets added stages and wires that this round could not time:
# R9's splits cost hold at FF and port skew. The bound is the typical
# corner's 60 ps that sign-off holds clock pins to, read here at SS, where
# the first round's lone sinks stood at 62 to 71 ps against 66 ps at TT.
eco_move_slow_clock_sinks 60

# Take out the delay chains that the moved sinks leave idle
# A buffer taken out for want of sinks leaves the chain above it driving
# nothing, and such a net kept its old guides through the fresh global route,
# which the detailed router refused (DRT-0222 at clkdelay_9089514/Y in T16).
set idle 1
while {$idle} {
  set idle 0
  foreach net [lsort -unique $eco_extra_nets] {
    if {[eco_remove_idle_clock_buffer $net]} {
      set eco_extra_nets [lsearch -all -inline -not -exact $eco_extra_nets $net]
      set idle 1
      break
    }
  }
}

# Drive slow inputs through a repeater, repair slew, setup and hold, and
# mend what hold repair leaves with delay cells sized on the timer
# Each step after the first is judged with estimated wires on the nets that
# the steps before it added.
eco_repeat_slow_inputs 288 BUFx4f_ASAP7_75t_R
eco_estimate_new_nets $nets
eco_repair_timing_measured $hold_cells
eco_estimate_new_nets $nets
report_stage eco2_repaired

# Repair once more on the new nets' estimated wires
# R10's first pass read +10.6 ps of setup without them and -2.9 ps with them.
eco_repair_timing_measured $hold_cells
eco_estimate_new_nets $nets
eco_mend_hold_measured 10 10
eco_estimate_new_nets $nets

# Mend what is left on the short branch of each hold path
# fetch_req_ready reaches the request registers both through the load enable
# and through a short branch of two gates into the same AO21, and T16 left
# them at -23.1 ps of hold at FF with 25 to 31 ps of setup at D, too little
# for a delay cell there. The delay goes instead on the path's input pin that
# has the most setup slack, so the paths that set up late keep their time. The
# smallest delay cell costs about 36 ps at SS, so a pin needs 50 ps of setup
# slack; a first try with 20 ps took 20 ps of setup at 70 response registers.
set sizes {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
unset_dont_use [get_lib_cells $sizes]
set branch_cells 0
set paths [find_timing_paths -path_delay min -corner fast -group_path_count 200 \
  -endpoint_path_count 1 -slack_max 0 -sort_by_slack]
set endpoints {}
foreach path $paths {
  set pin [get_property $path endpoint]
  if {![get_property $pin is_port]} {
    lappend endpoints [get_full_name $pin]
  }
}
foreach endpoint $endpoints {
  set path [lindex [find_timing_paths -path_delay min -corner fast -to $endpoint -group_path_count 1] 0]
  set hold [get_property $path slack]
  if {$hold >= 0} {
    continue
  }
  set best ""
  set best_setup [expr {max(50, 10 - 2.5 * $hold)}]
  foreach point [lrange [get_property $path points] 1 end] {
    set pin [get_property $point pin]
    if {[get_property $pin is_port] || [get_property $pin direction] ne "input"
        || [get_property $pin lib_pin_name] eq "CLK"} {
      continue
    }
    set setup [get_property $pin slack_max]
    if {$setup > $best_setup} {
      set best $pin
      set best_setup $setup
    }
  }
  if {$best eq ""} {
    puts [format "flow: eco: %s at %.1f ps of hold, no pin of its path with setup slack for a delay cell" $endpoint $hold]
    continue
  }
  set name [get_full_name $best]
  lassign [[sta::sta_to_db_pin $best] getAvgXY] found x y
  incr branch_cells
  set inst [insert_buffer -load_pins $best -buffer_cell [lindex $sizes 0] \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
    -buffer_name eco_branch_$branch_cells -net_name eco_branch_net_$branch_cells]
  for {set step 0} {$step < 3} {incr step} {
    set after [eco_pin_slack [get_pins $endpoint] min fast]
    set setup [get_property [get_pins $name] slack_max]
    set size [lsearch $sizes [get_property $inst ref_name]]
    if {$setup < 10 && $size > 0} {
      replace_cell $inst [lindex $sizes [expr {$size - 1}]]
    } elseif {$after < 10 && $size < 3 && $setup > 30} {
      replace_cell $inst [lindex $sizes [expr {$size + 1}]]
    } else {
      break
    }
  }
  puts [format "flow: eco: %s before %s, hold at %s %.1f to %.1f ps, setup there %.1f ps" \
    [get_property $inst ref_name] $name $endpoint $hold [eco_pin_slack [get_pins $endpoint] min fast] \
    [get_property [get_pins $name] slack_max]]
}
set_dont_use $::dont_use
puts "flow: eco: $branch_cells delay cells on short branches"
eco_estimate_new_nets $nets
report_stage eco2_estimated
puts "flow: eco2_estimated: hold WNS [sta::format_time [sta::worst_slack_cmd min] 1] ps"

# Place the changes
eco_legalize_padded $masters
set extra [eco_unroute [lsort -unique $eco_extra_nets]]
puts "flow: eco: wires of $extra clock nets removed for their moved pins"

# Take the wires off the changed nets and route the level globally anew
# The incremental global route ran over 40 minutes on one thread for all
# 41,959 nets of T16 and over 25 minutes for its 3,291 changed nets without
# an end, where a fresh global route of the level takes 2 minutes. The old
# wires stay on every other net, and the detailed route keeps them, so only
# the changed nets follow the new guides.
set changed [eco_changed_nets $places]
puts "flow: eco: [llength $changed] nets changed"
puts "flow: eco: wires of [eco_unroute $changed] nets removed"
global_route -congestion_iterations 30 -congestion_report_file $out/eco2_congestion.rpt -verbose
set channel [open $out/eco2.changes w]
puts $channel [expr {[llength $changed] + $extra}]
close $channel
save_stage eco2
