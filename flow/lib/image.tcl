# Layout picture

source flow/lib/flow.tcl
read_db $out/place.odb

# Show cells, macros and pins without the supply grid
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Shape Types/Pins" visible true
gui::set_display_controls "Misc/Scale bar" visible true
gui::fit

# Save the die 1,600 pixels across
set die [[ord::get_db_block] getDieArea]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] { ord::dbu_to_microns $value }]
save_image -area $area -width 1600 $out/place.png
puts "flow: wrote $out/place.png"
exit
