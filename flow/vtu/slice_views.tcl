# Slice timing views

# Read the slice's view of each corner with the kit's
rename read_views read_kit_views
proc read_views {{corners {slow}}} {
  read_kit_views $corners
  foreach corner $corners {
    set corner_args [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
    read_liberty {*}$corner_args $::slice_views/vtu_slice_$corner.lib
  }
}
