# Second timing ECO, on the rerouted level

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
set places [eco_begin]

# Move the clock sinks whose edge is slow onto a nearby net of their gate
# Splitting such nets added stages and wires that this round could not time:
# R9's splits cost hold at FF and port skew. The bound is the typical
# corner's 60 ps that sign-off holds clock pins to, read here at SS, where
# the first round's lone sinks stood at 62 to 71 ps against 66 ps at TT.
eco_move_slow_clock_sinks 60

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
report_stage eco2_estimated
puts "flow: eco2_estimated: hold WNS [sta::format_time [sta::worst_slack_cmd min] 1] ps"

# Place the changes and take the wires off their nets only
# The first round's count of changed nets stays in eco.changes for its own
# routing stage.
eco_legalize_padded $masters
if {[file exists $out/eco.changes]} {
  file rename -force $out/eco.changes $out/eco1.changes
}
set extra [eco_unroute [lsort -unique $eco_extra_nets]]
puts "flow: eco: wires of $extra clock nets removed for their moved pins"
eco_finish $places 2000
set channel [open $out/eco.changes]
set count [expr {[string trim [read $channel]] + $extra}]
close $channel
set channel [open $out/eco2.changes w]
puts $channel $count
close $channel
file delete $out/eco.changes
if {[file exists $out/eco1.changes]} {
  file rename -force $out/eco1.changes $out/eco.changes
}
save_stage eco2
