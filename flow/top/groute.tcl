# Top-level global route

source flow/top/load.tcl
load_stage 3_place.odb
set block [ord::get_db_block]

# Routing resources
# Metal2 and Metal3 carry most pin access, so the router sees less of them;
# this also keeps detailed routing fast on this kit.
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15

# Route
global_route -congestion_report_file $top_build/4_congestion.rpt -allow_congestion -congestion_iterations 20 -verbose

# Count the wires through the corridors past the keep-out
# Every guide on a horizontal layer that crosses the keep-out's centre line
# inside a corridor is one wire through that corridor.
set tech [[ord::get_db] getTech]
set keepout {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getName] eq "TopMetal2"} {
    set keepout [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {ord::dbu_to_microns $value}]
  }
}
lassign $keepout keepout_x1 keepout_y1 keepout_x2 keepout_y2
set centre_x [ord::microns_to_dbu [expr {($keepout_x1 + $keepout_x2) / 2}]]
set spine_bottom [ord::dbu_to_microns [[[$block findInst u_part2] getBBox] yMax]]
set spine_top [ord::dbu_to_microns [[[$block findInst u_part0] getBBox] yMin]]
set corridors [list south $spine_bottom $keepout_y1 north $keepout_y2 $spine_top]
foreach {name bottom top} $corridors {
  foreach layer {Metal3 Metal5} {
    set crossings($name,$layer) 0
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    set layer [[$guide getLayer] getName]
    if {$layer ni {Metal3 Metal5} || [$box xMin] > $centre_x || [$box xMax] < $centre_x} continue
    set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    foreach {name bottom top} $corridors {
      if {$y > $bottom && $y < $top} {
        incr crossings($name,$layer)
      }
    }
  }
}
foreach {name bottom top} $corridors {
  foreach layer {Metal3 Metal5} {
    set pitch [ord::dbu_to_microns [[$tech findLayer $layer] getPitchY]]
    set tracks [expr {int(($top - $bottom) / $pitch)}]
    puts [format "groute: %s corridor %s: %d wires, %d tracks" $name $layer $crossings($name,$layer) $tracks]
  }
}

# Report congestion and timing with route parasitics
estimate_parasitics -global_routing
report_worst_slack -max
report_tns
report_worst_slack -min

write_db $top_build/4_groute.odb
puts "groute: wrote $top_build/4_groute.odb"
