# ============================================================
# route_image.tcl    Routed picture of the channel partition
# ============================================================

read_db $::env(BUILD)/6_final.odb

gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Nets/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Shape Types/*" visible true
gui::set_display_controls "Misc/Instances/*" visible false
gui::set_display_controls "Misc/Scale bar" visible true

# Filler cells, Metal1 rails and TopMetal1 straps would hide the
# routing
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Layers/Metal1" visible false
gui::set_display_controls "Layers/TopMetal1" visible false
gui::set_display_controls "Layers/TopVia1" visible false

set die [[ord::get_db_block] getDieArea]
set area [lmap dbu [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] { ord::dbu_to_microns $dbu }]
set image $::env(BUILD)/reports/dxe_channel_route.png
file delete $image
save_image -area $area -width 1200 $image
if {![file exists $image]} {
  error "no picture written to $image"
}
