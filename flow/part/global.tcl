# Force partition global placement

source flow/common/open.tcl
source flow/common/scan.tcl

open_stage $::env(PART_IN)
read_sdc $::env(SDC_FILE)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Hold the strip along the pin edge to 0.55 cell density
# The force unit's scalar stage packed to 0.79 against the pins in partition
# run 14, and detailed routing could not clear the pins' escapes there. A
# 90 um strip at 0.55 took the cells below the pins to 0.15 to 0.54 of the
# area at global placement.
set core [ord::get_core_area]
create_blockage -region [list [lindex $core 0] [lindex $core 1] [lindex $core 2] [expr {[lindex $core 1] + 90.0}]] \
  -max_density 55

# Place without timing weights: the timing-driven placer fails on IHP once
# scan flops are in the netlist.
global_placement -density $::env(PLACE_DENSITY) -routability_driven

# Lift the strip's partial blockage again: the legalizer counts cells
# under it as outside the rows (DPL-0004, partition run 15)
foreach blockage [[ord::get_db_block] getBlockages] {
  if {[$blockage getMaxDensity] > 0} {
    odb::dbBlockage_destroy $blockage
  }
}

# stitch the chains by location
set chains {}
for {set chain 0} {$chain < $::env(SCAN_CHAINS)} {incr chain} {
  lappend chains $chain
}
scan_stitch [list clk $chains]

# tie the scan output gates to the supplies
global_connect

save_stage $::env(PART_OUT)
