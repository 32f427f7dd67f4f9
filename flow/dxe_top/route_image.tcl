# ============================================================
# route_image.tcl    Routed picture of dxe_top
# ============================================================

set build $::env(TOP_BUILD)
read_db $build/6_final.odb

gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Nets/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Shape Types/*" visible true
gui::set_display_controls "Misc/Instances/*" visible false
gui::set_display_controls "Misc/Instances/Names" visible true
gui::set_display_controls "Misc/Scale bar" visible true

# Filler cells, Metal1 rails and the top metals would hide the routing
gui::set_display_controls "Instances/Physical/*" visible false
foreach layer {Metal1 TopMetal1 TopVia1 TopMetal2 TopVia2} {
  gui::set_display_controls "Layers/$layer" visible false
}

set die [[ord::get_db_block] getDieArea]
set area [lmap dbu [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] { ord::dbu_to_microns $dbu }]
set image $build/dxe_top_route.png
file delete $image
save_image -area $area -width 900 $image
if {![file exists $image]} {
  error "no picture written to $image"
}
