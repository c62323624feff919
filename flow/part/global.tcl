# Force partition global placement

source flow/common/open.tcl
source flow/common/scan.tcl

open_stage $::env(PART_IN)
read_sdc $::env(SDC_FILE)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Place without timing weights: the timing-driven placer fails on IHP once
# scan flops are in the netlist.
global_placement -density $::env(PLACE_DENSITY) -routability_driven

# stitch the chains by location
set chains {}
for {set chain 0} {$chain < $::env(SCAN_CHAINS)} {incr chain} {
  lappend chains $chain
}
scan_stitch [list clk $chains]

# tie the scan output gates to the supplies
global_connect

save_stage $::env(PART_OUT)
