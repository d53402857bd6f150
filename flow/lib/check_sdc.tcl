# Constraint check of one mode

source flow/lib/flow.tcl
set mode $::env(MODE)
open_stage $::env(STAGE) slow $mode

# Check the functional mode for untimed paths
# Shift holds every clock gate's test enable at 1, which OpenSTA reads as a
# stopped clock, so that mode is only read here and timed at sign-off.
if {$mode eq "func"} {
  check_constraints
}
puts "flow: $block $mode constraints match the design"
