# Force partition ECO on the routed layout

source flow/common/open.tcl
source flow/common/summary.tcl
set eco_start [clock seconds]
set reports $::env(PART_REPORTS)
set base [file rootname $::env(PART_OUT)]

# Extract the routed layout in a session of its own
# Extraction rewrites every net's wire and drops the router's patches, so the
# database that this stage saves must never have been extracted.
set extract_script [join [list \
  "source flow/common/open.tcl" \
  "open_stage $::env(PART_IN)" \
  "extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules" \
  "write_corner_spefs ${base}_routed {slow fast}"] "\n"]
exec openroad -no_init -exit -threads [thread_count] -log ${base}_extract.log \
  << $extract_script >@ stdout 2>@ stderr
puts "eco: routed layout extracted in [expr {[clock seconds] - $eco_start}] s"

# Load the routed database with its extracted parasitics
open_stage $::env(PART_IN)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
set_dont_use {sg13g2_buf_1 sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}
foreach corner {slow fast} {
  read_spef -corner $corner ${base}_routed_$corner.spef
}
set block [ord::get_db_block]
report_stage eco_before

# List each signal net's pins with their cells' masters and positions
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
      [$inst getLocation] [$inst getOrient]]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}
proc signal_nets {} {
  lmap net [$::block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    set net
  }
}

# Record the netlist and placement before repair
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
set routed_pins [dict create]
foreach net [signal_nets] {
  dict set routed_pins [$net getName] [net_pins $net]
}

# Route incrementally with global route's resources
source flow/common/fastroute.tcl
set_global_routing_layer_adjustment Metal3 0.10
global_route -start_incremental

# Repair on the extracted parasitics
# Nets that repair creates or changes are estimated on Steiner trees, and
# the rest keep their extracted parasitics.
est::set_parasitics_src placement
repair_design -slew_margin 10 -cap_margin 10

# Repair setup with 0.2 ns in hand
# The changed nets are estimated, and a first round without margin read
# -0.059 ns after repair and -0.248 ns once routed and extracted.
repair_timing -setup -setup_margin 0.2
repair_timing -hold -hold_margin 0.05
report_stage eco_repaired

# Legalize only new and resized cells
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $masters $name]} continue
  if {[dict get $masters $name] ne [[$inst getMaster] getName]} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect
puts "eco: [expr {[llength [$block getInsts]] - [llength $locked]}] cells free to move, [llength $locked] locked"

# Remove the wires of nets whose pins changed or moved
set rerouted 0
foreach net [signal_nets] {
  set name [$net getName]
  if {[dict exists $routed_pins $name] && [dict get $routed_pins $name] eq [net_pins $net]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
puts "eco: $rerouted nets to route again"
global_route -end_incremental -congestion_report_file $reports/5_3_eco_congestion.rpt

# Route the changed nets
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set route_args [list -output_drc $reports/5_3_eco_drc.rpt -drc_report_iter_step 5 -verbose 1]
detailed_route {*}$route_args

# Repair antennas and route again, up to three rounds
# One repair iteration a round, since later iterations legalize every cell
# again (GRT-0121).
set round 0
while {[check_antennas] && $round < 3} {
  incr round
  puts "eco: antenna repair round $round"
  repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 10
  global_connect
  detailed_route {*}$route_args
}
check_antennas -report_file $reports/5_3_eco_antennas.rpt

# Stop on any unrouted net or router violation
set violations [drt::detailed_route_num_drvs]
puts "eco: $violations router violations"
if {$violations || ![design_is_routed -verbose]} {
  save_stage ${base}_failed.odb
  error "eco: detailed routing left $violations violations or unrouted nets"
}

save_stage $::env(PART_OUT)
puts "eco: done in [expr {([clock seconds] - $eco_start) / 60}] min"
