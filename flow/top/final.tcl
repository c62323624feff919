# Top-level final layout

# Load the layout and constraints
set corners {slow fast}
source flow/top/load.tcl
load_stage 5_6_reset.odb
set ::clock_tree_built 1
read_sdc $::env(TOP_FLOW_SDC)
set_propagated_clock [all_clocks]

# Rename nets that shadow a port
# Gating a partition's scan_out at the top leaves the partition-side net with
# the port's name, and the Verilog netlist then ties the partition's output to
# the port itself, which forms combinational loops and fighting drivers.
set block [ord::get_db_block]
set renamed 0
foreach port [$block getBTerms] {
  set net [$block findNet [$port getName]]
  if {$net eq "NULL" || $net eq [$port getNet]} continue
  $net rename "[$port getName]_inner"
  incr renamed
}
puts "final: $renamed nets renamed off their port's name"

# Repair slew left by the ECO passes
# The ECO passes size only slew and load violators at the slow corner and
# skip clock pins. The slow corner is extracted in a separate session.
set extract_script [join [list \
  "set corners {slow}" \
  "source flow/top/load.tcl" \
  "load_stage 5_6_reset.odb" \
  "extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules" \
  "write_corner_spefs $top_build/6_final_in slow"] "\n"]
exec openroad -exit -no_splash -threads [thread_count] -log $top_build/6_final_extract.log \
  << $extract_script >@ stdout 2>@ stderr
read_spef -corner slow $top_build/6_final_in_slow.spef

# Collect the drive sizes of each cell family
proc cell_sizes {} {
  set sizes [dict create]
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[regexp {^(sg13g2_[a-z0-9]+_)([0-9]+)$} [$master getName] -> base size]} {
        dict lappend sizes $base $size
      }
    }
  }
  return $sizes
}
set sizes [cell_sizes]

# Locate pins and measure distances
proc pin_xy {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Size up the drivers of slow clock pins
# A clock pin over 0.2 ns at the slow corner, where the typical corner's
# 150 ps limit reads about 0.24 ns, takes its driver's next size.
set changed {}
set touched_nets {}
set resized 0
foreach clock_pin [get_pins -quiet -hierarchical -filter "is_clock"] {
  if {[get_property $clock_pin slew_max] <= 0.2} continue
  set iterm [sta::sta_to_db_pin $clock_pin]
  if {$iterm eq "NULL" || [[$iterm getInst] getMaster] eq "NULL" || [[[$iterm getInst] getMaster] isBlock]} continue
  set net [$iterm getNet]
  set driver [lindex [lmap other [$net getITerms] {expr {[$other isOutputSignal] ? $other : [continue]}}] 0]
  if {$driver eq ""} continue
  set inst [$driver getInst]
  if {[lsearch -exact $changed $inst] >= 0} continue
  if {![regexp {^(sg13g2_[a-z0-9]+_)([0-9]+)$} [[$inst getMaster] getName] -> base size]} continue
  set larger [lsort -integer [lmap other [dict get $sizes $base] {expr {$other > $size ? $other : [continue]}}]]
  if {![llength $larger]} continue
  replace_cell [$inst getName] ${base}[lindex $larger 0]
  puts "final: [$inst getName] to ${base}[lindex $larger 0] for [get_full_name $clock_pin] at [format %.3f [get_property $clock_pin slew_max]] ns"
  lappend changed $inst
  lappend touched_nets $net
  incr resized
}

# Split nets that the largest buffer cannot drive
# A slew violator driven by a sg13g2_buf_16 gets a second sg13g2_buf_16
# beside the load nearest the midpoint between the driver and the violators,
# which takes every load farther from the driver than that one.
set split 0
sta::redirect_string_begin
report_check_types -max_slew -violators
set text [sta::redirect_string_end]
set violators [dict create]
foreach line [split $text "\n"] {
  if {[regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> pin_name]} {
    set iterm [sta::sta_to_db_pin [get_pins $pin_name]]
    if {$iterm eq "NULL" || [$iterm isOutputSignal]} continue
    dict lappend violators [[$iterm getNet] getName] $iterm
  }
}
dict for {net_name loads} $violators {
  set net [$block findNet $net_name]
  set driver [lindex [lmap other [$net getITerms] {expr {[$other isOutputSignal] ? $other : [continue]}}] 0]
  if {$driver eq "" || [$net getSigType] eq "CLOCK"} continue
  if {![regexp {^sg13g2_buf_([0-9]+)$} [[[$driver getInst] getMaster] getName] -> size] || $size < 16} continue
  set from [pin_xy $driver]
  set sum_x 0
  set sum_y 0
  foreach load $loads {
    lassign [pin_xy $load] x y
    incr sum_x $x
    incr sum_y $y
  }
  set middle [list [expr {([lindex $from 0] + $sum_x / [llength $loads]) / 2}] [expr {([lindex $from 1] + $sum_y / [llength $loads]) / 2}]]
  set anchor ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] || [[[$iterm getInst] getMaster] isBlock]} continue
    if {$anchor eq "" || [distance [pin_xy $iterm] $middle] < [distance [pin_xy $anchor] $middle]} {
      set anchor $iterm
    }
  }
  set reach [distance [pin_xy $anchor] $from]
  set far {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] || [distance [pin_xy $iterm] $from] <= $reach} continue
    lappend far [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  }
  incr split
  lassign [pin_xy $anchor] x y
  insert_buffer -buffer_cell sg13g2_buf_16 -net $net_name -load_pins $far -buffer_name final_split_$split \
    -net_name final_split_net_$split -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  # insert_buffer appends a number to the names it is given, so the new
  # buffer and net are found from a far load's pin.
  set new_net [[sta::sta_to_db_pin [lindex $far 0]] getNet]
  set new_driver [lindex [lmap other [$new_net getITerms] {expr {[$other isOutputSignal] ? $other : [continue]}}] 0]
  if {$new_driver eq "" || [[[$new_driver getInst] getMaster] getName] ne "sg13g2_buf_16"} {
    error "final: no new buffer drives the far loads of $net_name"
  }
  puts "final: [[$new_driver getInst] getName] beside [[$anchor getInst] getName] takes [llength $far] far loads of $net_name"
  lappend changed [$new_driver getInst]
  lappend touched_nets $net $new_net
}
puts "final: $resized clock drivers sized up, $split nets split"

# Guard partition pins, SRAM inputs and partition inputs
# Legalization spreads the diodes placed at global route along the dense
# partition pin edges, often more than 20 um from their pins, and a second
# diode would be spread the same way. A partition pin or a gate that a
# partition drives therefore takes a new diode only where its net has none.
# SRAM and partition inputs are guarded as flow/top/sram_guards.tcl states.
source flow/top/diodes.tcl
source flow/common/antenna.tcl
source flow/top/sram_guards.tcl
source flow/top/reroute.tcl
annotate_part_antennas
set margin 0.90
set ceiling 0.95
set bare {}
foreach iterm [guard_pins 0] {
  set diodes [lmap other [[$iterm getNet] getITerms] {
    expr {[[[$other getInst] getMaster] getName] eq "sg13g2_antennanp" ? $other : [continue]}}]
  if {![llength $diodes]} {
    lappend bare $iterm
  }
}
set part_shares [part_input_shares $::env(PART_ODB) $top_build/6_final_part_shares.tsv]
set fractions [antenna_fractions $top_build/6_final_antennas_in.rpt]
antenna_report_over final $fractions $margin
set sram_guarded [sram_pins_over $fractions [expr {$margin - $::sram_own_share}]]
set part_guarded [part_pins_over $fractions $part_shares $margin]
puts "final: [llength $bare] partition pins or their loads on nets without a diode, [llength $sram_guarded] SRAM inputs at [format %.2f [expr {$margin - $::sram_own_share}]] of the limit or more, [llength $part_guarded] partition inputs at [format %.2f $margin] with the partition's own share"
lappend changed {*}[place_top_diodes guard_final [concat $bare $sram_guarded $part_guarded]]

# Legalize the changed cells and route again
if {[llength $changed]} {
  route_changed_cells $changed $touched_nets $top_build/6_final_drc.rpt "final: the route after the electrical repair"
}

# Move output buffers beside their drivers
# A long Metal2 wire into an output buffer can break the ratio at its input
# even with diodes on the net, because diodes joined only through Metal3 do
# not guard the gate while Metal2 stands alone. The buffer moves beside the
# net's driver so that the long wire hangs on its output, which no gate
# reads, and it takes at least sg13g2_buf_8 to drive that wire.
set violations [antenna_violations $top_build/6_final_antennas_before.rpt]
puts "final: [dict size $violations] antenna violations left by the ECO"
set moved 0
if {[dict size $violations]} {
  set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5
  set_global_routing_layer_adjustment Metal2 0.5
  set_global_routing_layer_adjustment Metal3 0.1
  set_global_routing_layer_adjustment Metal4 0.1
  set_global_routing_layer_adjustment Metal5 0.0
  global_route -start_incremental
  # Route the trunk again from its guides, as above
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getNonDefaultRule] eq "NULL"} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  set movers {}
  dict for {pin net_name} $violations {
    set split [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr {$split - 1}]]]
    if {$inst eq "NULL"} {
      error "final: no instance for $pin"
    }
    set output [$inst getFirstOutput]
    set master [[$inst getMaster] getName]
    if {$output eq "NULL" || ![regexp {^sg13g2_buf_([0-9]+)$} $master -> size] \
      || ![llength [[$output getNet] getBTerms]]} {
      puts "final: antenna at $pin, not an output buffer"
      continue
    }
    set in_net [[$inst findITerm A] getNet]
    set out_net [$output getNet]
    set driver [lindex [lmap iterm [$in_net getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
    if {$driver eq ""} {
      puts "final: antenna at $pin, no driver on [$in_net getName]"
      continue
    }
    # Move the old wire's diodes with the buffer
    # Destroying them crashes repair_antennas, which still lists them.
    set box [[$driver getInst] getBBox]
    set diodes 0
    foreach iterm [$in_net getITerms] {
      set other [$iterm getInst]
      if {[[$other getMaster] getName] eq "sg13g2_antennanp"} {
        $other setLocation [$box xMin] [$box yMax]
        $other setPlacementStatus PLACED
        lappend movers $other
        incr diodes
      }
    }
    $inst setLocation [$box xMax] [$box yMin]
    $inst setPlacementStatus PLACED
    if {$size < 8} {
      replace_cell [$inst getName] sg13g2_buf_8
    }
    foreach net [list $in_net $out_net] {
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
    }
    lappend movers $inst
    puts "final: [$inst getName] moved beside [[$driver getInst] getName] with the $diodes diodes of [$in_net getName]"
    incr moved
  }
  # Legalize the moved cells
  if {$moved} {
    set locked {}
    foreach inst [$block getInsts] {
      if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $movers $inst] < 0} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
    }
    detailed_placement
    foreach inst $locked {
      $inst setPlacementStatus PLACED
    }
    check_placement -verbose
    global_connect
  }
  global_route -end_incremental -allow_congestion
  detailed_route -output_drc $top_build/6_final_drc.rpt -drc_report_iter_step 5 -verbose 1
  if {![design_is_routed] || [drt::detailed_route_num_drvs]} {
    error "final: the route after moving $moved output buffers is not clean"
  }
}

set round [repair_broken_antennas "final: after the buffer moves" $top_build/6_final_antennas.rpt $top_build/6_final_drc.rpt]
puts "final: $moved output buffers moved beside their drivers, $round diode rounds, no antenna violation left"

# Guard every gate to 90% of the limit
# The rounds above start only on a gate over the limit, and the stricter
# check of the GDS reads some gates just under it as over
# (flow/common/antenna.tcl). Each round also guards SRAM and partition
# inputs as flow/top/sram_guards.tcl states.
set fractions [antenna_fractions $top_build/6_final_antennas_margin0.rpt]
antenna_report_over final $fractions $margin

# Keep new diodes off the SRAMs' edges
# Diodes against the SRAM pin edges leave shorts that the router does not
# clear, so a 6 um placement blockage around each SRAM holds them off, as in
# the route and ECO stages.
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

# Run up to three diode rounds
set margin_round 0
set route_args [list -output_drc $top_build/6_final_drc.rpt -drc_report_iter_step 5 -verbose 1]
while {$margin_round < 3} {
  set pins [concat [antenna_unguarded_over $fractions $margin] \
    [sram_pins_over $fractions [expr {$margin - $::sram_own_share}]] \
    [part_pins_over $fractions $part_shares $margin]]
  if {![llength $pins]} break
  incr margin_round
  puts "final: margin round $margin_round, diodes beside [llength $pins] pins"
  route_new_cells [place_top_diodes guard_margin$margin_round $pins] $route_args 0
  if {![design_is_routed] || [drt::detailed_route_num_drvs]} {
    error "final: the route of margin round $margin_round is not clean"
  }

  # Repair what the round's reroute broke
  # A reroute can break the ratio at a pin whose diode lies within 20 um
  # but joins the net only above the layer at fault, and such a pin counts
  # as guarded in the next round.
  repair_broken_antennas "final: margin round $margin_round" $top_build/6_final_antennas.rpt $top_build/6_final_drc.rpt
  set fractions [antenna_fractions $top_build/6_final_antennas_margin$margin_round.rpt]
  antenna_report_over final $fractions $margin
}

# Remove the SRAM blockages
foreach halo $halos {
  odb::dbBlockage_destroy $halo
}
check_placement -verbose

# Fail on gates and SRAM inputs still at 95%
set high [antenna_pins_over $fractions $ceiling]
if {[llength $high]} {
  error "final: [llength $high] gate pins at [format %.2f $ceiling] of the limit or more: [lmap item $high {lindex $item 0}]"
}
set sram_high [lmap iterm [sram_pins_over $fractions [expr {$ceiling - $::sram_own_share}]] {
  string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]
if {[llength $sram_high]} {
  error "final: SRAM inputs without a diode at [format %.2f [expr {$ceiling - $::sram_own_share}]] of the limit or more: $sram_high"
}

# List partition inputs at 95% with their own share
# The share is read against the smallest input gate area, so it reads high.
# These pins are left to the stricter check of the GDS.
foreach iterm [part_pins_over $fractions $part_shares $ceiling] {
  puts "final: partition input [[$iterm getInst] getName]/[[$iterm getMTerm] getName] at [format %.2f $ceiling] of the limit or more with the partition's own share, no diode within 20 um"
}
set left [llength [antenna_pins_over $fractions $margin]]
puts "final: [llength $sram_guarded] SRAM inputs guarded ahead of the reroute, $margin_round margin rounds, $left gate pins at [format %.2f $margin] of the limit or more left, none at [format %.2f $ceiling]"

# Fill the rows with plain filler cells
# Decap cells are left out because they break the kit's Metal1 spacing rule
# beside some cells.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
check_placement -verbose
global_connect

# Save the database
# It is written ahead of extraction, which drops the router's patches. The
# clock trim stage (flow/top/trim.tcl) reads it with the extraction below and
# writes the final database and DEF.
save_stage 5_7_final.odb

# Time the extracted layout at both corners
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_corner_spefs $top_build/5_7_final $corners
report_design_area
report_worst_slack -max
report_tns
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3
report_checks -path_delay min -group_path_count 3 -digits 3
