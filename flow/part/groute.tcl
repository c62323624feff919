# Force partition global route

source flow/common/open.tcl
source flow/common/regions.tcl
source flow/common/chains.tcl
source flow/common/summary.tcl

open_stage $::env(PART_IN)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
set_dont_use {sg13g2_buf_1 sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}

# Route Metal2 to Metal4 with the partition's layer adjustments, but keep
# less of Metal3 and Metal4 back. With 0.15 a few gcells by the south pins overflowed
# by one track, and Metal3 carries every horizontal wire here.
source flow/common/fastroute.tcl
set_global_routing_layer_adjustment Metal3 0.10

# Keep less of Metal4 back too. At 0.15 partition run 14 left two gcells by
# the south pins one vertical track short. A region adjustment cannot give
# tracks back, only take them.
set_global_routing_layer_adjustment Metal4 0.10
global_route -congestion_iterations 100 -congestion_report_file $::env(PART_REPORTS)/5_1_congestion.rpt
estimate_parasitics -global_routing
report_stage groute

# Repair slew and capacitance on the routed wires, then legalize and reroute
# what moved. The margins leave room for the antenna diodes that the
# detailed route adds: without them partition run 09 ended with one
# register output at 308.2 fF against its 300 fF limit, diodes included.
repair_design -slew_margin 10 -cap_margin 10
global_route -start_incremental
join_regions
detailed_placement
global_route -end_incremental -congestion_report_file $::env(PART_REPORTS)/5_1_congestion_design.rpt

# Repair setup, then hold. The buffer chains that setup repair strings are
# left in place here: stripping them crashed the router (signal 11 in
# GlobalRouter::removeNet through remove_buffers) once the route's
# parasitics included sign-off's via resistance; placement strips them.
estimate_parasitics -global_routing
repair_timing -setup -skip_last_gasp
repair_timing -hold -hold_margin 0.05

# legalize and reroute what moved
global_route -start_incremental
join_regions
detailed_placement
global_route -end_incremental -congestion_report_file $::env(PART_REPORTS)/5_1_congestion_timing.rpt

# Count antenna violations on the guides, but leave their repair to the
# detailed route. The global router's reroute around 40 new diodes had not
# ended after 35 minutes, with Metal3 the only horizontal layer.
check_placement -verbose
check_antennas

estimate_parasitics -global_routing
report_stage groute

save_stage $::env(PART_OUT)
