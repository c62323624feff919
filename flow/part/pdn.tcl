# Force partition power grid

source flow/common/open.tcl

open_stage $::env(PART_IN)

# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Metal1 rails, Metal4 straps, Metal5 straps as the block's supply pins.
# The top joins the Metal5 straps from TopMetal1.
define_pdn_grid -name core -voltage_domains CORE -pins $::env(PDN_PIN_LAYER)
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer Metal4 -width $::env(PDN_METAL4_WIDTH) -pitch $::env(PDN_METAL4_PITCH) \
  -offset [expr {$::env(PDN_METAL4_PITCH) / 4}]
add_pdn_stripe -grid core -layer Metal5 -width $::env(PDN_METAL5_WIDTH) -pitch $::env(PDN_METAL5_PITCH) \
  -offset [expr {$::env(PDN_METAL5_PITCH) / 4}]
add_pdn_connect -grid core -layers {Metal1 Metal4}
add_pdn_connect -grid core -layers {Metal4 Metal5}
pdngen

# check both nets
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}

save_stage $::env(PART_OUT)
