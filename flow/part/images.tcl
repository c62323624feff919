# Partition layout picture

read_db $::env(PART_IMAGE_ODB)
set block [ord::get_db_block]
set die [$block getDieArea]
set width [ord::dbu_to_microns [$die xMax]]
set height [ord::dbu_to_microns [$die yMax]]

# Hide the power grid so that cells and signal wires show
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
save_image -area [list 0 0 $width $height] -width 800 $::env(PART_IMAGE)
puts "images: wrote $::env(PART_IMAGE)"
exit
