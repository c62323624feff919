# Force partition clock tree

source flow/common/open.tcl
source flow/common/regions.tcl
source flow/common/chains.tcl
source flow/common/summary.tcl

open_stage $::env(PART_IN)
read_sdc $::env(SDC_FILE)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Keep sg13g2_buf_1 out of repair, as in placement, and the kit's
# clock gates and sighold cells out of every step.
set_dont_use {sg13g2_buf_1 sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}

# Build the tree with at most eight sinks a leaf buffer and buffers along the
# root wire. The kit's fanout limit of 8 binds the clock nets too.
repair_clock_inverters
clock_tree_synthesis -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 60 \
  -distance_between_buffers 100 -repair_clock_nets
set_propagated_clock [all_clocks]

# Read the constraints again, so that the port delays count from the
# registers' mean clock arrival on the built tree.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

# legalize the tree buffers
join_regions
detailed_placement
estimate_parasitics -placement
report_stage cts

# repair setup, strip the buffer chains and repair those paths again
repair_timing -setup -skip_last_gasp
if {[remove_buffer_chains]} {
  repair_timing -setup -skip_last_gasp -sequence unbuffer,sizeup,swap,clone,split
}

# Repair hold at the fast corner with the slow corner loaded. The margin
# covers the step from estimated to extracted wires.
repair_timing -hold -hold_margin 0.05

# legalize
join_regions
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement
report_stage cts

save_stage $::env(PART_OUT)
