# Force partition placement repair

source flow/common/open.tcl
source flow/common/regions.tcl

open_stage $::env(PART_IN)
read_sdc $::env(SDC_FILE)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# buffer ports, repair slew, capacitance and fanout
estimate_parasitics -placement
buffer_ports
repair_design

# repair setup
repair_timing -setup -skip_last_gasp

# legalize
join_regions
detailed_placement
optimize_mirroring
check_placement -verbose

save_stage $::env(PART_OUT)
