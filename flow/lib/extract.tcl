# Parasitics of a routed stage

source flow/lib/flow.tcl
if {"SL" ni $vt} {
  lappend vt SL
}
open_stage $::env(STAGE)

# Extract with each cut's resistance, which the technology LEF lacks
# The database is not written back, since extraction rewrites its wires.
set_cut_resistance
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(SPEF)
puts "flow: wrote $::env(SPEF)"
