# Top-level detailed route

set corners {slow fast}
source flow/top/load.tcl
load_stage 5_1_groute.odb
set ::clock_tree_built 1
read_sdc $::env(TOP_FLOW_SDC)
set_propagated_clock [all_clocks]

# Route signals on Metal2 to Metal5 along the global route's guides
set_thread_count $::env(TOP_THREADS)
set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5
set route_args [list -output_drc $top_build/5_2_route_drc.rpt -drc_report_iter_step 5 -verbose 1]
detailed_route {*}$route_args

# Save the clean route ahead of antenna repair
# Diodes that repair drops beside the SRAM column's edge left shorts that the
# router had not cleared after eight passes, so the clean route is kept.
write_db $top_build/5_2_route_unrepaired.odb
puts "stage: wrote $top_build/5_2_route_unrepaired.odb, [drt::detailed_route_num_drvs] router violations"

# Keep antenna diodes off the SRAMs' edges
# In top run 02 diodes that repair put against the SRAM column's pin edges
# left shorts that eight router passes did not clear. A 6 um placement
# blockage around each SRAM keeps new diodes out; cells already placed there
# stay, and the blockages go once the repair is done.
set block [ord::get_db_block]
set halos {}
foreach inst [$block getInsts] {
  if {![string match RM_IHPSG13* [[$inst getMaster] getName]]} continue
  set box [$inst getBBox]
  set halo [ord::microns_to_dbu 6.0]
  set x1 [expr {[$box xMin] - $halo}]
  set y1 [expr {[$box yMin] - $halo}]
  set x2 [expr {[$box xMax] + $halo}]
  set y2 [expr {[$box yMax] + $halo}]
  lappend halos [odb::dbBlockage_create $block $x1 $y1 $x2 [$box yMin]]
  lappend halos [odb::dbBlockage_create $block $x1 [$box yMax] $x2 $y2]
  lappend halos [odb::dbBlockage_create $block $x1 $y1 [$box xMin] $y2]
  lappend halos [odb::dbBlockage_create $block [$box xMax] $y1 $x2 $y2]
}

# Repair antennas and route again, up to three rounds
# One repair iteration a round: with five, each iteration legalized the
# placement again and the router restarted from 20,102 violations (top run
# 04; GRT-0121 warns against more than one on a detailed route).
set round 0
while {[check_antennas] && $round < 3} {
  incr round
  puts "route: antenna repair round $round"
  repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 10
  global_connect
  detailed_route {*}$route_args
}
check_antennas -report_file $top_build/5_2_antennas.rpt
foreach halo $halos {
  odb::dbBlockage_destroy $halo
}

# Stop on any unrouted net or router violation
if {![design_is_routed]} {
  error "route: the design has unrouted nets"
}
set violations [drt::detailed_route_num_drvs]
puts "route: $violations router violations"
if {$violations} {
  error "route: detailed routing ended with violations"
}

save_stage 5_2_route.odb
