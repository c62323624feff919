# Top-level global route

set corners {slow fast}
source flow/top/load.tcl
source flow/top/input_hold.tcl
load_stage 4_cts.odb
set block [ord::get_db_block]

# Reread the constraints on the built tree, so that port budgets count from
# the registers' mean clock arrival. Without this the ports counted from 0,
# and global route read -3.7 ns of false hold at the stream inputs.
set ::clock_tree_built 1
read_sdc $::env(TOP_FLOW_SDC)
set_propagated_clock [all_clocks]

# Guard the macro edges against antenna breaks
# Neither abstract shows the gates and wires inside the macro, so a diode
# goes beside each partition input and beside each gate that a partition
# output drives, and the partition's inputs get a gate area for
# check_antennas (flow/top/diodes.tcl). The SRAMs' inputs get theirs at the
# final stage.
source flow/top/diodes.tcl
annotate_part_antennas
place_guard_diodes guard_place 0
global_connect
detailed_placement
check_placement -verbose

# Routing resources
# The clock nets take Metal4 and Metal5, whose resistance per micron is a
# quarter of Metal2's: on Metal2 to Metal5 the tree's branches in top trial
# 11 read from 0.15 ns earlier to 1.09 ns later than the clock tree stage
# had balanced them, and the worst setup path's launch leaf was the latest.
# Metal2 carries most pin access, so the router sees a third of it, which
# also keeps detailed routing fast on this kit. Metal3 and Metal5 keep most
# of their tracks, because the corridors past the keep-out carry the
# east-bound broadcast and result returns, about 190 to 260 wires a corridor
# in 178 tracks a layer.
set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.2
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.0

# Route
global_route -congestion_report_file $top_build/5_1_congestion.rpt -allow_congestion -congestion_iterations 30 -verbose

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

# Report timing with route parasitics
proc report_groute {label} {
  puts "groute: $label"
  report_worst_slack -max
  report_tns
  report_worst_slack -min
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}
estimate_parasitics -global_routing
report_groute "before repair"

# Repair slew, capacitance and fanout on the routed wires, then legalize and
# reroute what moved. Top run 02 reached this stage with placement-time
# repair only: 2.6 ns of slew at SRAM pins and the BIST data bit's fanout
# tree at -1.9 ns.
# The incremental routes keep what overflow the first route left, as it
# does, and report it; in top run 12 an overflow of 75 stopped the stage
# here, and the detailed router, not this stage, must clear it.
set guard_pairs [pair_guard_diodes 0]
repair_design
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion -congestion_report_file $top_build/5_1_congestion_design.rpt

# Repair hold on the routed wires, and reroute what moved
# Setup is left to the ECO stage on the extracted layout: in top runs 10
# and 11 setup repair here ran 90 min without finishing a pass, and
# global-route estimates read pessimistic against extraction on this kit
# (partition run 07). The stream inputs and the SRAM inputs take their hold
# delay on their own branches first, so that general hold repair puts none
# on the nets they share with setup paths. The SRAM inputs get up to three
# passes, each with a longer cell: with one, general hold repair in top run
# 13 put the remainder on the list write-data registers' outputs, ahead of
# the SRAM branches and of the header decode, which then missed setup by up
# to 1.79 ns.
estimate_parasitics -global_routing
repair_input_hold 0.1 global_routing 1
repair_sram_hold 0.1 global_routing 3
repair_timing -hold -hold_margin 0.05 -max_buffer_percent 30
global_route -start_incremental

# Guard again the pins that repair moved onto new nets
rehome_guard_diodes $guard_pairs
place_guard_diodes guard_repair 0
global_connect
detailed_placement
global_route -end_incremental -allow_congestion -congestion_report_file $top_build/5_1_congestion_timing.rpt
check_placement -verbose

estimate_parasitics -global_routing
report_groute "after repair"
report_clock_skew
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 3
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -digits 3

save_stage 5_1_groute.odb
