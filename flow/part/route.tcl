# Force partition detailed route

source flow/common/open.tcl

open_stage $::env(PART_IN)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
set reports $::env(PART_REPORTS)

# Drop the placement fences. Every cell is placed by now, and the antenna
# repair's diodes could not be legalized inside an exclusive fence
# (DPL-0036 in partition run 07).
foreach region [[ord::get_db_block] getRegions] {
  odb::dbRegion_destroy $region
}

# route on the global route's guides
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set route_args [list -output_drc $reports/5_2_route_drc.rpt \
  -drc_report_iter_step 5 -verbose 1]
detailed_route {*}$route_args
save_stage [file rootname $::env(PART_OUT)]_unrepaired.odb

# Repair antennas and route again, up to three rounds.
set round 0
while {[check_antennas] && $round < 3} {
  incr round
  puts "route: antenna repair round $round"
  repair_antennas sg13g2_antennanp -ratio_margin 10
  detailed_route {*}$route_args
}
check_antennas -report_file $reports/5_2_antennas.rpt

# Stop on any unrouted net or router violation, and keep the database for
# a look at the markers.
set violations [drt::detailed_route_num_drvs]
puts "route: $violations router violations"
if {$violations || ![design_is_routed -verbose]} {
  save_stage [file rootname $::env(PART_OUT)]_failed.odb
  error "route: detailed routing left $violations violations or unrouted nets"
}

save_stage $::env(PART_OUT)
