# ============================================================
# image.tcl    Placement picture of dxe_top
# ============================================================

set build $::env(TOP_BUILD)
set stage [expr {[info exists ::env(TOP_IMAGE_STAGE)] ? $::env(TOP_IMAGE_STAGE) : "placed"}]
set image [expr {[info exists ::env(TOP_IMAGE)] ? $::env(TOP_IMAGE) : "$build/dxe_top.png"}]

read_db $build/$stage.odb

gui::fit
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Nets/*" visible true
gui::set_display_controls "Shape Types/*" visible true
gui::set_display_controls "Misc/Instances/*" visible false
gui::set_display_controls "Misc/Instances/Names" visible true
gui::set_display_controls "Misc/Instances/Blockages" visible true
gui::set_display_controls "Misc/Scale bar" visible true

# the supply grid would hide the placement under it
gui::set_display_controls "Nets/Power"  visible false
gui::set_display_controls "Nets/Ground" visible false

# about 1600 pixels across the die
set die    [[ord::get_db_block] getDieArea]
set width  [ord::dbu_to_microns [$die dx]]
set height [ord::dbu_to_microns [$die dy]]
save_image -resolution [expr {$width / 1600.0}] -area [list 0 0 $width $height] $image
