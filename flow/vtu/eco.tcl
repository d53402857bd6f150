# Top timing ECO

source flow/lib/flow.tcl

# Pass the routed level on to the second round unchanged
# The first round split clock nets for slew, mended hold with delay cells
# from a fixed table, and routed every net again, which moved the slice's
# paths by 25 to 48 ps (R5, R7, R9) and left T12 13.4 ps short. The second
# round (eco2) moves slow clock sinks instead of splitting their nets, times
# its changes on the route's own extraction with estimated wires on new nets,
# sizes delay cells on the timer and routes only the changed nets, so the top
# goes to it straight from the route.
open_stage route
set channel [open $out/eco.changes w]
puts $channel 0
close $channel
puts "flow: eco: the top's first round is left to the second, nothing changed"
save_stage eco
