# ASAP7 platform

set platform_dir $::env(FLOW_HOME)/platforms/asap7

# Unpack the kit's Liberty once per build, because ABC reads no gzip
set liberty_dir $::env(BUILD)/asap7/lib

# Name the cell Liberty of one corner (SS, TT, FF) for a list of Vt tags (L, R, SL)
proc cell_liberty {corner vts} {
  set files {}
  foreach vt $vts {
    set flavour [dict get {L LVT R RVT SL SLVT} $vt]
    foreach group {AO_211120 INVBUF_220122 OA_211120 SIMPLE_211120 SEQ_220123} {
      lassign [split $group _] kind date
      lappend files $::liberty_dir/asap7sc7p5t_${kind}_${flavour}_${corner}_nldm_${date}.lib
    }
  }
  return $files
}

# Macros of this design, with a typical view only
set macro_masters {fakeram_256x128 fakeram7_64x256}
set macro_liberty [lmap name $macro_masters { string cat $platform_dir/lib/NLDM/$name.lib }]
set macro_lef [lmap name $macro_masters { string cat $platform_dir/lef/$name.lef }]

# Physical views
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
proc cell_lef {vts} {
  lmap vt $vts { string cat $::platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
}
set site asap7sc7p5t
set row_height 0.27
set site_width 0.054

# Cells the flow must not pick
# The x4 flop has no scan twin, and the fractional sizes crowd the pins.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_ASAP7*}

# Keep scan flops out of synthesis, which maps plain flops for the swap
set synth_dont_use [concat $dont_use SDF*]

# Special cells
set tap_master TAPCELL_ASAP7_75t_R
set scan_masters {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}

# Give the cut layers their resistance ahead of extraction
# The technology LEF has none, so OpenRCX would take every via as a short and
# read the routed slice 235 ps better than it is. The figures are the
# platform's per-cut values from its wire model, in ohms.
proc set_cut_resistance {} {
  set tech [ord::get_db_tech]
  foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
    [$tech findLayer $layer] setResistance $ohms
  }
}
