# Layout picture

read_db $::env(PICTURE_ODB)

# Show cells and macros without the supply straps
gui::fit
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Nets/*" visible true
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Shape Types/*" visible true
gui::set_display_controls "Misc/Instances/*" visible false
gui::set_display_controls "Misc/Scale bar" visible true

# Shade the cell density, since single cells are below a pixel at this scale
# A routed database is drawn with its wires instead (PICTURE_DENSITY=0).
if {![info exists ::env(PICTURE_DENSITY)] || $::env(PICTURE_DENSITY)} {
    gui::set_display_controls "Heat Maps/Placement Density" visible true
    gui::set_heatmap Placement ShowLegend 1
}

# Write about 600 pixels of height
set die [[ord::get_db_block] getDieArea]
set area [list 0 0 [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]
save_image -area $area -resolution [expr {[lindex $area 3] / 600.0}] $::env(PICTURE_PNG)
exit
