# Detailed routing after a timing ECO

source flow/lib/flow.tcl
source flow/lib/eco.tcl
open_stage eco
eco_route
save_stage eco_route
