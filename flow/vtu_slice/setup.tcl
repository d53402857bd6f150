# Slice setup

set design vtu_slice
set vt {L R}

# synthesis
set clock_period_ps 1176
set synth_blackboxes {}

# floorplan
# The first synthesis gave 11,249 um2 of cells beside 7,629 um2 of SRAM, so a
# core at 54% needs 34,959 um2. The top's 2:1 outline sets the shape: two
# slices and the 30 um ray corridor make its height, two slices and a spine of
# at least 80 um its width, which gives a core of 132.84 um (492 rows) by
# 263.16 um and a die of 265.32 x 135.0 um.
set die_width 265.32
set die_height 135.0
set core_margin 1.08
set target_utilization 0.54
set max_layer M6
set pin_edge east
set macro_halo 2.16

# SRAM columns from the far edge: instances, master, count, the side that
# their pins face, and the space left before the column
# The lower-node SRAM stands at the far edge with its pins toward the restart
# pipeline, and the leaf-mask SRAMs face it from the other side of the
# engines, so a restart runs eastward from the lower-node read to the leaf
# read. The engines, leaf tags and restart pipeline hold about half of the
# flops, so their column takes half of the width that the macros leave. The
# ray SRAMs stand back to back with the leaf-mask SRAMs, their pins toward
# the ray store and ray setup beside the pin edge.
set sram_columns {
  {*lower_cache* fakeram_256x128 1 east 0}
  {*leaf_cache*  fakeram7_64x256 2 west 89.91}
  {*ray_store*   fakeram7_64x256 2 east 0}
}

# scan: reset ports that pass a synchronizer, whose flops stay off the chains
set asynchronous_resets {}

# scan: the port bits of the chains that this level stitches
set scan_chains {0 1 2 3 4 5 6 7}
set scan_edge east

# placement
set place_density 0.60

# timing repair: the delay cells freed for hold
# HB4xp67 cells placed on a fill path into the leaf SRAMs cost 340 ps at SS
# once the global route had lengthened its nets (run C3).
set hold_cells {*/HB1xp67_* */HB2xp67_*}

# constraints
set sdc_func constraints/vtu_slice/func.sdc
set sdc_shift constraints/vtu_slice/shift.sdc
