# Abstract and timing views

source flow/lib/flow.tcl

# Read SLVT timing too, since the ECO may have swapped cells to it
if {"SL" ni $vt} {
  lappend vt SL
}
set corner $::env(CORNER)
set stage $::env(STAGE)
set views $out/views
file mkdir $views

# Read one corner's Liberty
# With several corners loaded, every view gets the slow clock-to-output, which
# hides hold misses at the next level up, so each corner has a session.
read_views $corner
read_db $out/$stage.odb

# Take wires from the extraction, or estimate them from placement
source $platform_dir/setRC.tcl
if {[info exists ::env(SPEF)]} {
  read_spef $::env(SPEF)
} else {
  # The tree was built with M5's wire figures; the platform's 51 ohm/um for
  # clock wires put the slice's latest register 700.7 ps behind its clock pin
  # at the clock stage, where the routed slice reads 608.5 and this estimate
  # 600.0 (runs R4 and T8).
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}

# Read the functional constraints without port drivers
# write_timing_model counts an input's driving cell into every arc, so
# set_driving_cell is skipped here and the next level up drives the pins.
# The wires come first, since the port budgets take the registers' mean
# clock arrival when the constraints are read.
set ::clock_tree_built [expr {$stage ni {floorplan pdn place}}]
rename ::set_driving_cell ::set_driving_cell_kept
proc ::set_driving_cell {args} {}
read_sdc $sdc_func
rename ::set_driving_cell {}
rename ::set_driving_cell_kept ::set_driving_cell

# Record the registers' mean clock arrival behind the clock pin
# The port budgets count from it, so the next level up balances its own
# boundary registers to it.
set latency_file $views/${design}_$corner.latency
set channel [open $latency_file w]
puts $channel [format %.1f [mean_clock_arrival clk]]
close $channel
puts "flow: mean clock arrival [format %.1f [mean_clock_arrival clk]] ps in $latency_file"

# Free the test controls, so that the model has the scan arcs as well
unset_case_analysis [get_ports {scan_en test_mode}]

# Write the timing model of this corner
set liberty $views/${design}_$corner.lib
write_timing_model -library_name ${design}_$corner -cell_name $design $liberty
puts "flow: wrote $liberty"

# Write the abstract once, with the slow corner
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/$design.lef
  puts "flow: wrote $views/$design.lef"
}
