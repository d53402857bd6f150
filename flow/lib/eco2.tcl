# Second timing ECO, on the rerouted level

source flow/lib/flow.tcl
source flow/lib/eco.tcl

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
set places [eco_begin]

# Split the clock nets whose sinks see a slow edge
eco_fix_clock_slew 60

# Repair slew, setup and hold, then mend the hold misses left at inputs
# A new net has no extracted wire, so its delay cells are timed on paper
# only, and the first round's margins stand (run R6).
eco_repair_timing $hold_cells
eco_mend_hold 10 10

# Place the changes and take the wires off their nets only
# The first round's count of changed nets stays in eco.changes for its own
# routing stage.
eco_legalize $masters
if {[file exists $out/eco.changes]} {
  file rename -force $out/eco.changes $out/eco1.changes
}
eco_finish $places 2000
file rename -force $out/eco.changes $out/eco2.changes
if {[file exists $out/eco1.changes]} {
  file rename -force $out/eco1.changes $out/eco.changes
}
save_stage eco2
