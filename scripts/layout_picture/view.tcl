# Cells, macros and pins without nets
set width [ord::dbu_to_microns [[[ord::get_db_block] getBBox] getDX]]
gui::fit
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Shape Types/*" visible true
gui::set_display_controls "Shape Types/Routing/*" visible false
gui::set_display_controls "Misc/Instances/*" visible true
gui::set_display_controls "Misc/Instances/Pins" visible false
gui::set_display_controls "Misc/Scale bar" visible true

# Spare cells
if {[info exists ::env(MARK)]} {
    select -type Inst -name $::env(MARK) -highlight 0
    gui::clear_selections
}
save_image -resolution [expr {$width / 1600.0}] $::env(OUT)
