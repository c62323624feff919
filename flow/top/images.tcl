# Top-level layout pictures

set top_build $::env(TOP_BUILD)
read_db $::env(TOP_IMAGE_ODB)
set block [ord::get_db_block]
set die [$block getDieArea]
set width [ord::dbu_to_microns [$die xMax]]
set height [ord::dbu_to_microns [$die yMax]]

# Show cells and macros without the power grid
gui::set_display_controls "Nets/*" visible false
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2 Via1 Via2 Via3 Via4 TopVia1 TopVia2} {
  gui::set_display_controls "Layers/$layer" visible false
}
save_image -area [list 0 0 $width $height] -width 1600 $top_build/top_placement.png

# Zoom on the spine at the keep-out
set keepout {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getName] eq "TopMetal2"} {
    set keepout [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]]
  }
}
lassign $keepout x y
save_image -area [list [expr {$x - 400}] [expr {$y - 250}] [expr {$x + 550}] [expr {$y + 400}]] -width 1400 $top_build/top_keepout.png

# Mark the global route's overflow
gui::select_marker_category "Global route"
save_image -area [list 0 0 $width $height] -width 1600 $top_build/top_congestion.png

# Show the power grid
foreach layer {TopMetal1 TopMetal2 Metal5 TopVia1 TopVia2} {
  gui::set_display_controls "Layers/$layer" visible true
}
gui::set_display_controls "Nets/Power" visible true
gui::set_display_controls "Nets/Ground" visible true
save_image -area [list 0 0 $width $height] -width 1600 $top_build/top_power_grid.png
save_image -area [list [expr {$x - 250}] [expr {$y - 250}] [expr {$x + 400}] [expr {$y + 400}]] -width 1200 $top_build/top_keepout_grid.png
puts "images: written to $top_build"
exit
