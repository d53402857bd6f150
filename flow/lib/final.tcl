# Final database, netlist and parasitics

source flow/lib/flow.tcl

# Read SLVT timing too, since the ECO may have swapped cells to it
if {"SL" ni $vt} {
  lappend vt SL
}
open_stage eco_vt

# Write the database, DEF and netlist ahead of extraction, which drops the
# router's patches
save_stage final
write_def $out/final.def
# Leave taps and fillers out of the netlist, of each Vt that the level uses
set physical [list TAPCELL_ASAP7_75t_[lindex $vt 0]]
foreach flavor {L R SL} {
  foreach master [list FILLER_ASAP7_75t_$flavor FILLERxp5_ASAP7_75t_$flavor] {
    if {[[ord::get_db] findMaster $master] ne "NULL"} {
      lappend physical $master
    }
  }
}
write_verilog -remove_cells $physical $out/final.v
puts "flow: wrote $out/final.def and $out/final.v"

# Extract the wires and time the level with them
set_cut_resistance
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out/final.spef
puts "flow: wrote $out/final.spef"

# Time the level on the extraction
# OpenSTA reads extracted wires only from a SPEF, and without it the report
# of run R3 timed the routed slice with no wire load (+88.9 ps, against
# -145.9 ps read from the same routes with them).
read_spef $out/final.spef
read_constraints_on_tree
report_stage final
