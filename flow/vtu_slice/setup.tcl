# Slice setup

set design vtu_slice
set vt {L R}

# synthesis
set clock_period_ps 1176
set synth_blackboxes {}

# floorplan
# The first synthesis gave 11,249 um2 of cells beside 7,629 um2 of SRAM, so a
# core at 54% needs 34,959 um2. Its height is fixed at 105.84 um (392 rows) so
# that two slices and the 30 um ray corridor fill the top's 248 um, which makes
# the core 330.48 um wide.
set die_width 332.64
set die_height 108.0
set core_margin 1.08
set target_utilization 0.54
set max_layer M6
set pin_edge east
set macro_halo 2.16

# SRAM columns from the far edge: instances, master, count, the side that
# their pins face, and the space left before the column
# The engines, leaf tags and restart pipeline hold about half of the flops,
# so the column before the lower-node SRAM takes half of the free width.
set sram_columns {
  {*leaf_cache*  fakeram7_64x256 2 east 0}
  {*lower_cache* fakeram_256x128 1 west 123.12}
  {*ray_store*   fakeram7_64x256 2 east 0}
}

# placement
set place_density 0.60

# constraints
set sdc_func constraints/vtu_slice/func.sdc
set sdc_shift constraints/vtu_slice/shift.sdc
