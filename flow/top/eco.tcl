# Top-level ECO on the routed layout

set corners {slow fast}
source flow/top/load.tcl
set eco_start [clock seconds]

# Extract the routed layout in a session of its own
# Extraction rewrites every net's wire and drops the router's patches, so the
# database that this stage saves must never have been extracted. A child
# session extracts the same database and hands back one SPEF for each corner.
set extract_script [join [list \
  "set corners {$corners}" \
  "source flow/top/load.tcl" \
  "load_stage 5_2_route.odb" \
  "extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules" \
  "write_corner_spefs $top_build/5_3_eco_routed \$corners"] "\n"]
exec openroad -exit -no_splash -threads [thread_count] -log $top_build/5_3_eco_extract.log \
  << $extract_script >@ stdout 2>@ stderr
puts "eco: routed layout extracted in [expr {[clock seconds] - $eco_start}] s"

load_stage 5_2_route.odb
set ::clock_tree_built 1
read_sdc $::env(TOP_FLOW_SDC)
set_propagated_clock [all_clocks]
foreach corner $corners {
  read_spef -corner $corner $top_build/5_3_eco_routed_$corner.spef
}
set block [ord::get_db_block]

# Report slack by corner and the design rule violators
proc report_eco {label} {
  foreach corner $::corners {
    set scene [sta::find_scene $corner]
    set values {}
    foreach min_max {max min} {
      lappend values [sta::format_time [sta::worst_slack_scene $scene $min_max] 3]
      lappend values [sta::format_time [sta::total_negative_slack_scene_cmd $scene $min_max] 3]
    }
    puts [format "eco: %s %s setup wns %s tns %s, hold wns %s tns %s" $label $corner {*}$values]
    set counts {}
    foreach check {-max_slew -max_capacitance -max_fanout} {
      sta::redirect_string_begin
      report_check_types $check -violators -scenes $corner
      lappend counts [regexp -all {VIOLATED} [sta::redirect_string_end]]
    }
    puts [format "eco: %s %s violators: %d slew, %d capacitance, %d fanout" $label $corner {*}$counts]
  }
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $::top_build/5_3_eco_${label}_checks.rpt
}
report_eco before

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

# Route incrementally on the layers and adjustments of global route
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.2
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.0
global_route -start_incremental

# Repair on the extracted parasitics
# Nets that repair creates or changes are estimated from global route, the
# rest keep their extracted parasitics.
est::set_parasitics_src detailed_routing
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -skip_last_gasp
repair_timing -hold -hold_margin 0.05 -max_buffer_percent 30
report_eco repaired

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
global_route -end_incremental -congestion_report_file $top_build/5_3_eco_congestion.rpt

# Route the changed nets
set route_args [list -output_drc $top_build/5_3_eco_drc.rpt -drc_report_iter_step 5 -verbose 1]
detailed_route {*}$route_args

# Keep antenna diodes off the SRAMs' edges
# Diodes against the SRAM column's pin edges left shorts in the route stage,
# so a 6 um placement blockage around each SRAM holds new ones off while
# antennas are repaired.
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
set round 0
while {[check_antennas] && $round < 3} {
  incr round
  puts "eco: antenna repair round $round"
  repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 10
  global_connect
  detailed_route {*}$route_args
}
check_antennas -report_file $top_build/5_3_eco_antennas.rpt
foreach halo $halos {
  odb::dbBlockage_destroy $halo
}

# Stop on any unrouted net or router violation
if {![design_is_routed]} {
  error "eco: the design has unrouted nets"
}
set violations [drt::detailed_route_num_drvs]
puts "eco: $violations router violations"
if {$violations} {
  error "eco: detailed routing ended with violations"
}

save_stage 5_3_eco.odb

# Time the extracted layout at both corners
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_corner_spefs $top_build/5_3_eco $corners
report_eco after
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 3
report_checks -path_delay min -group_path_count 3 -digits 3
puts "eco: done in [expr {([clock seconds] - $eco_start) / 60}] min"
