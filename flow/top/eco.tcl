# Top-level ECO on the routed layout

set corners {slow fast}
source flow/top/load.tcl
source flow/top/input_hold.tcl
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

# Load the routed database with its extracted parasitics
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

# Balance the clock sinks on the extracted tree (TOP_CLOCK_BALANCE=1)
# In top run 13 the global route read the partitions' flops 0.5 ns earlier
# than the top's registers, since the trunk's double-width wires are faster
# than the estimate, and in top run 14d sign-off read the top's own sinks
# spread over 1.2 ns (clock_balance.tcl). Late pads come out first, then the
# arms and the early branches get pads up to one target at both corners.
# With TOP_CLOCK_BALANCE=0 only the partitions' arms are balanced, as top
# run 14d was built.
set clock_balance [expr {![info exists ::env(TOP_CLOCK_BALANCE)] || $::env(TOP_CLOCK_BALANCE)}]
set merged_nets {}
if {$clock_balance} {
  source flow/top/clock_balance.tcl
  est::set_parasitics_src placement
  read_views
  set clock_root [[$block findBTerm clk] getNet]
  set balance_nets {}
  report_balance before

  # Speed up the latest branch first, so that the target comes down
  set late_sized [size_late_branches 8 0.1]
  report_balance "after sizing $late_sized buffers on the latest branches"

  # Take out pads that delay only late sinks
  # Each round sets the target half a pad under the latest top sink, never
  # below the top's mean, and a pad goes above sinks past the target when
  # every sink below it stays within half a pad under the target without
  # it, at both corners; so the target comes down round by round. With the
  # top's mean as the floor for every pad, pads went whose sinks were then
  # padded back up to the target, and one such merged net, rerouted, put 71
  # sinks 0.21 ns past their planned arrival in top run 16b. With the
  # latest partition's flops as the floor, the pads that went stood near
  # the root, and the Steiner estimate of the large nets that they merged
  # put every sink below them 0.19 ns later. This is done ahead of the
  # incremental route: removing a buffer inside it keeps one of the two
  # routed nets, whose route then misses the loads that it gains
  # (GRT-0703). The merged nets lose their guides here and are made anew
  # before the incremental route ends.
  set pad_step_slow 0.13
  set pad_step_fast 0.06
  set top_mean {}
  foreach corner_index {0 1} {
    set values [lmap {name times} $sink_times {expr {[string match u_part*/clk $name] ? [continue] : [lindex $times $corner_index]}}]
    lappend top_mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  }
  puts [format "balance: top mean %.3f ns slow, %.3f ns fast" {*}$top_mean]
  proc balance_target {} {
    set target $::top_mean
    dict for {name times} $::sink_times {
      if {[string match u_part*/clk $name]} continue
      lset target 0 [expr {max([lindex $target 0], [lindex $times 0] - $::pad_step_slow / 2)}]
      lset target 1 [expr {max([lindex $target 1], [lindex $times 1] - $::pad_step_fast / 2)}]
    }
    return $target
  }
  set removed 0
  set merged_nets {}
  for {set round 1} {$round <= 6} {incr round} {
    read_sinks
    lassign [balance_target] floor_slow floor_fast
    set late [late_pads $clock_root [expr {$floor_slow - $pad_step_slow / 2}] [expr {$floor_fast - $pad_step_fast / 2}] $floor_slow]
    if {![llength $late]} break
    puts [format "balance: round %d, target %.3f ns slow, %.3f ns fast, removes %d late pads" $round $floor_slow $floor_fast [llength $late]]
    foreach inst $late {
      lappend merged_nets [remove_pad $inst]
    }
    foreach name $merged_nets {
      est::estimate_parasitic_net [get_nets $name]
    }
    incr removed [llength $late]
  }
  report_balance "after removing $removed pads"

  foreach name [lsort -unique $merged_nets] {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
      $net clearGuides
    }
  }
}

# Route incrementally on the layers of global route
# The adjustments are below global route's: in top run 13 the incremental
# route of 1,588 changed nets ended with congestion at global route's
# adjustments, and the antenna repair's route after it handed the router
# guides marked congested (DRT-0352), which stopped the stage. The routed
# wires already hold their tracks, so less is kept back here.
set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5
set_global_routing_layer_adjustment Metal2 0.5
set_global_routing_layer_adjustment Metal3 0.1
set_global_routing_layer_adjustment Metal4 0.1
set_global_routing_layer_adjustment Metal5 0.0
global_route -start_incremental

if {$clock_balance} {
  # Set the target just under the latest top sink
  # No sink can be made earlier now, so every other sink is brought up to
  # within half a pad of the latest one, and never below the top's mean.
  set pad_cell sg13g2_buf_4
  set pad_limit 12
  set pad_round 0.5
  set fast_excess 0.08
  lassign [balance_target] target_slow target_fast
  puts [format "balance: target %.3f ns slow, %.3f ns fast" $target_slow $target_fast]

  # Pad each partition's arm ahead of its last trunk buffer
  set trunk_pads 0
  foreach part [lsort [lmap inst [$block getInsts] {expr {[[$inst getMaster] getName] eq "fpe_part" ? [$inst getName] : [continue]}}]] {
    lassign [dict get $sink_times $part/clk] centre_slow centre_fast
    set count [pad_count [expr {$target_slow - $centre_slow}] [expr {$target_fast - $centre_fast}]]
    puts [format "balance: %s flops centred %.3f ns slow, %.3f ns fast before the target, %d pads" $part \
      [expr {$target_slow - $centre_slow}] [expr {$target_fast - $centre_fast}] $count]
    set net [[[$block findInst $part] findITerm clk] getNet]
    set driver [lindex [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? [$iterm getInst] : [continue]}}] 0]
    pad_input [$driver findITerm A] $count 1
    incr trunk_pads $count
    dict set sink_times $part/clk [list [expr {$centre_slow + $count * $pad_step_slow}] \
      [expr {$centre_fast + $count * $pad_step_fast}]]
  }
  set subtree_cache [dict create]
  estimate_balance_nets
  puts "eco: $trunk_pads pads on the partitions' arms"

  # Pad the early branches
  # The counts come from the arrivals before any pad, at a pad's delay a step.
  # Timing read after the pads is no guide: the nets that they split are
  # estimated again on Steiner trees, which put the partitions' flops 0.2 ns
  # past the target on top run 14d's route, where the extracted wire stays.
  set planned [dict create]
  set added [pad_branches $clock_root 0.0 0.0]
  estimate_balance_nets
  puts "balance: $added pads on the early branches"
  report_planned
  report_balance "after the pads, on estimated nets"
} else {

  # Balance the partitions' arms to the extracted tree
  # The tree stage matches each partition's flops, at its pin's arrival plus
  # the view's internal latency, to the mean of the top's own clock pins, on
  # estimated wires. In top run 13 the global route read the partitions'
  # flops 0.5 ns earlier than the top's registers, since the trunk's
  # double-width wires are faster than the estimate. Each arm gets pads ahead
  # of its last trunk buffer, on the trunk's rule, until its partition's
  # flops meet the top's mean at both corners, without overshooting either.
  proc clock_arrival_of {pin} {
    set vertex [lindex [[sta::find_pin $pin] vertices] 0]
    dict for {clock corners} [::clock_arrival::at_vertex $vertex rise 1] {
      if {$clock eq "clk"} {
        return [list [sta::time_sta_ui [dict get $corners slow]] [sta::time_sta_ui [dict get $corners fast]]]
      }
    }
    error "eco: no clk arrival at $pin"
  }
  proc view_middle {corner} {
    set view [open $::part_views/fpe_part_$corner.lib]
    set text [read $view]
    close $view
    if {![regexp {pin\("clk"\).*?min_clock_tree_path.*?values\("([-0-9.]+)"\).*?max_clock_tree_path.*?values\("([-0-9.]+)"\)} $text -> early late]} {
      error "eco: no clock latency for clk in $::part_views/fpe_part_$corner.lib"
    }
    return [expr {($early + $late) / 2.0}]
  }
  proc top_clock_mean {} {
    sta::worst_slack_cmd max
    set sums {slow 0.0 fast 0.0}
    set count 0
    dict for {pin corners} [dict get [::clock_arrival::latencies] clk] {
      if {[string match u_part* [get_full_name $pin]]} continue
      foreach corner {slow fast} {
        dict set sums $corner [expr {[dict get $sums $corner] + [sta::time_sta_ui [dict get $corners $corner]]}]
      }
      incr count
    }
    if {!$count} {
      error "eco: no top clock pins found"
    }
    return [list [expr {[dict get $sums slow] / $count}] [expr {[dict get $sums fast] / $count}] $count]
  }
  est::set_parasitics_src placement
  set pad_steps {0.125 0.06}
  set view_slow [view_middle slow]
  set view_fast [view_middle fast]
  lassign [top_clock_mean] top_slow top_fast top_count
  puts [format "eco: top clock pins (%d) at %.3f ns slow, %.3f ns fast mean" $top_count $top_slow $top_fast]
  set trunk_pads 0
  foreach part [lsort [lmap inst [$block getInsts] {expr {[[$inst getMaster] getName] eq "fpe_part" ? [$inst getName] : [continue]}}]] {
    lassign [clock_arrival_of $part/clk] pin_slow pin_fast
    set deficit_slow [expr {$top_slow - $pin_slow - $view_slow}]
    set deficit_fast [expr {$top_fast - $pin_fast - $view_fast}]
    set count [expr {max(0, min(8, int(floor(min($deficit_slow / [lindex $pad_steps 0], $deficit_fast / [lindex $pad_steps 1]) + 0.3))))}]
    puts [format "eco: %s flops centred %.3f ns slow, %.3f ns fast before the top's mean, %d pads" $part $deficit_slow $deficit_fast $count]
    set net [[[$block findInst $part] findITerm clk] getNet]
    set driver [lindex [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? [$iterm getInst] : [continue]}}] 0]
    set box [$driver getBBox]
    set site [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]]
    for {set index 0} {$index < $count} {incr index} {
      set input [$driver findITerm A]
      insert_buffer -buffer_cell sg13g2_buf_4 -net [[$input getNet] getName] -load_pins [list [$driver getName]/A] \
        -location $site -buffer_name clk_trunk_eco_pad -net_name clk_trunk_eco_pad_net
      set new_net [[$driver findITerm A] getNet]
      assign_ndr -ndr clock_trunk -net [$new_net getName]
      foreach iterm [$new_net getITerms] {
        if {[$iterm isOutputSignal]} {
          set pad [$iterm getInst]
          est::estimate_parasitic_net [get_nets [[[$pad findITerm A] getNet] getName]]
        }
      }
      est::estimate_parasitic_net [get_nets [$new_net getName]]
      incr trunk_pads
    }
  }
  if {$trunk_pads} {
    sta::worst_slack_cmd max
    foreach part [lsort [lmap inst [$block getInsts] {expr {[[$inst getMaster] getName] eq "fpe_part" ? [$inst getName] : [continue]}}]] {
      lassign [clock_arrival_of $part/clk] pin_slow pin_fast
      puts [format "eco: %s flops centred %.3f ns slow, %.3f ns fast before the top's mean after the pads" \
        $part [expr {$top_slow - $pin_slow - $view_slow}] [expr {$top_fast - $pin_fast - $view_fast}]]
    }
  }
  puts "eco: $trunk_pads pads on the partitions' arms"
}

# Repair on the extracted parasitics
# Nets that repair creates or changes are estimated on Steiner trees, and
# the rest keep their extracted parasitics. The global routes rebuilt from
# the database's guides don't reach every pin (RSZ-0074 in repair_design),
# so repair_design can't take them as its source.
est::set_parasitics_src placement

# Keep each antenna diode on the net of the pin it guards
# Global route puts a diode beside each partition input and beside each
# gate that a partition output drives, and the route stage's antenna repair
# puts more beside the gates it guards. In top run 17b this stage's
# repair_design split bc_data[47], 2,000 um to all four partitions, with a
# long-wire buffer; the diodes at the west pair's pins went to the east
# net, and the reroute could not reach u_part2's pin: six shorts with the
# partition's obstruction stayed through every router iteration. Keeping
# the partitions' nets out of repair_design instead (top run 17c) left
# scan_mode's 2.8 mm net at 3.0 ns of slew, and a buffer beside every
# partition input at global route (top run 18) crowded the strips below
# the north partitions' pins, where the route stage stopped converging at
# 966 violations. So every net is repaired, and each diode then goes to the
# net that the nearest gate or partition pin beside it (within 20 um, on
# its net before repair) is on after repair.
proc diode_guards {} {
  set pairs {}
  set limit [ord::microns_to_dbu 20.0]
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] ne "sg13g2_antennanp"} continue
    set diode [$inst findITerm A]
    set net [$diode getNet]
    if {$net eq "NULL"} continue
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set best ""
    set best_distance $limit
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] || [[[$iterm getInst] getMaster] getName] eq "sg13g2_antennanp"} continue
      set pin_box [$iterm getBBox]
      set distance [expr {abs(([$pin_box xMin] + [$pin_box xMax]) / 2 - $x) + abs(([$pin_box yMin] + [$pin_box yMax]) / 2 - $y)}]
      if {$distance <= $best_distance} {
        set best $iterm
        set best_distance $distance
      }
    }
    if {$best ne ""} {
      lappend pairs [list $diode $best]
    }
  }
  return $pairs
}
set guards [diode_guards]
puts "eco: [llength $guards] antenna diodes beside the pins they guard"
repair_design -slew_margin 20 -cap_margin 20
set rehomed 0
foreach pair $guards {
  lassign $pair diode guarded
  set net [$guarded getNet]
  if {$net eq "NULL" || $net eq [$diode getNet]} continue
  $diode disconnect
  $diode connect $net
  incr rehomed
}
puts "eco: $rehomed antenna diodes moved to the net of the pin they guard"

# Buffer the violators that repair leaves
# repair_design plans its buffers on Steiner trees, so a net that the router
# took around the SRAMs keeps its extracted slew or load. A buffer goes
# beside each SRAM, or each group of cells, whose input is still over its
# slew limit, and one beside each driver still over its load limit takes all
# its loads. Antenna diodes stay beside the gates they guard, so a slow
# diode is left as it is.
sta::redirect_string_begin
report_check_types -max_slew -max_capacitance -violators
set violators [sta::redirect_string_end]
set load_groups [dict create]
set drivers {}
foreach line [split $violators "\n"] {
  if {![regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> pin_name]} continue
  set pin [get_pins $pin_name]
  set net [get_nets -of_objects $pin]
  set iterm [sta::sta_to_db_pin $pin]
  set master [[$iterm getInst] getMaster]
  if {[$master getName] eq "sg13g2_antennanp"} {
    continue
  } elseif {[$iterm isOutputSignal]} {
    lappend drivers $net
  } else {
    set group [expr {[$master isBlock] ? [[$iterm getInst] getName] : "cells"}]
    dict lappend load_groups [list $net $group] $pin_name
  }
}
set buffers 0
dict for {key pins} $load_groups {
  incr buffers
  set pins [lsort -unique $pins]
  set x 0
  set y 0
  foreach pin_name $pins {
    set box [[sta::sta_to_db_pin [get_pins $pin_name]] getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0 / [llength $pins]}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0 / [llength $pins]}]
  }
  set location [list [ord::dbu_to_microns [expr {round($x)}]] [ord::dbu_to_microns [expr {round($y)}]]]
  insert_buffer -buffer_cell sg13g2_buf_4 -load_pins [get_pins $pins] -location $location \
    -buffer_name eco_load_$buffers -net_name eco_load_net_$buffers
}
foreach net [lsort -unique $drivers] {
  incr buffers
  insert_buffer -buffer_cell sg13g2_buf_8 -net $net -buffer_name eco_driver_$buffers \
    -net_name eco_driver_net_$buffers
}
puts "eco: [dict size $load_groups] load groups and [llength [lsort -unique $drivers]] drivers buffered"

# Estimate both nets of each new buffer
# insert_buffer leaves the split net with its extracted parasitics, whose
# driver pin is no longer in them.
foreach net [get_nets -of_objects [get_pins -of_objects [get_cells -quiet eco_*]]] {
  est::estimate_parasitic_net $net
}

# Repair setup, then hold
# Without unbuffering or rebuffering. In top run 05 removing a buffer merged
# a routed net whose wire no longer reached the surviving pin, and the
# incremental global router stopped with GRT-0703. Rebuffering then strung
# 38 single-load buffers (5 ns) on u_drain.g_part[3].u_fp32.kept_q to
# out_data, which read as a gain on its estimates and came out at -1.202 ns
# once placed and routed.
repair_timing -setup -skip_last_gasp -sequence sizeup,swap,clone,split
# Hold at 0.1 ns of margin, since routing the repair took 0.05 ns of it.
# The SRAM inputs take their delay on their own branches first: in top run
# 13 general hold repair here put delay cells on the list write-data
# registers' outputs, ahead of the SRAM branches and of the header decode,
# and sign-off read -1.206 ns of setup through one of them.
repair_sram_hold 0.1 placement 1

# Put each new SRAM delay cell at the pin that it delays
# repair_sram_hold places its cells at the SRAM's corner, and here only new
# and resized cells are legalized: in top run 14's ECO, 345 of them moved
# up to 110 um to their sites, and the reroute of the changed nets ended
# congested. At its pin a cell lands in the pin channel beside it.
set moved_holds 0
foreach inst [$block getInsts] {
  if {![string match sram_hold* [$inst getName]] || [dict exists $masters [$inst getName]]} continue
  set output [lindex [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
  set load NULL
  foreach iterm [[$output getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      set load $iterm
      break
    }
  }
  if {$load eq "NULL"} continue
  set box [$load getBBox]
  $inst setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
  incr moved_holds
}
puts "eco: $moved_holds SRAM delay cells put at their pins"
repair_timing -hold -hold_margin 0.1 -max_buffer_percent 30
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

# Remove the wires of nets whose pins changed or moved, and of the trunk
# The router, reading a saved route in a new session, wrote the trunk's
# double-width wires back with points missing: in top run 05 seven trunk
# nets came out open at their pins, with Metal2 and Metal3 stubs under the
# minimum area. Their guides stay, so they are routed again from them.
set rerouted 0
foreach net [signal_nets] {
  set name [$net getName]
  if {[$net getNonDefaultRule] eq "NULL" && [dict exists $routed_pins $name] \
    && [dict get $routed_pins $name] eq [net_pins $net]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
puts "eco: $rerouted nets to route again"

# Make the merged clock nets anew, so that the incremental route routes them
if {$clock_balance} {
  set renewed 0
  foreach name [lsort -unique $merged_nets] {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    renew_net $net
    incr renewed
  }
  puts "balance: $renewed merged nets made anew"
}
global_route -end_incremental -allow_congestion -congestion_report_file $top_build/5_3_eco_congestion.rpt

# Route the changed nets
# The routed database is kept ahead of antenna repair, for the case below.
set route_args [list -output_drc $top_build/5_3_eco_drc.rpt -drc_report_iter_step 5 -verbose 1]
detailed_route {*}$route_args
write_db $top_build/5_3_eco_routed.odb
set routed_violations [drt::detailed_route_num_drvs]
set routed_complete [design_is_routed]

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
# Each round takes one repair iteration. With five, the later iterations
# legalized all 31,000 cells again, and the next route began with 25,000
# violations (GRT-0121 warns against more than one on a detailed route).
# The round's incremental route keeps what congestion it meets, as the
# reroute of the changed nets above does: without that, the router refused
# the round's guides as congested (DRT-0352) in every ECO of top runs 13
# and 14. If the router still refuses a round's guides, the routed database from before antenna repair becomes the stage's
# result, and the nets over their antenna ratio are reported here and left
# to sign-off's antenna check, which then fails on them. Taking the round's
# diodes out again left nets unrouted.
set round 0
set antenna_unrepaired 0
while {[check_antennas] && $round < 3} {
  incr round
  puts "eco: antenna repair round $round"
  repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 10 -allow_congestion
  global_connect
  if {[catch {detailed_route {*}$route_args} message]} {
    puts "eco: FAIL antenna repair round $round could not be routed ($message)"
    set antenna_unrepaired 1
    break
  }
}
if {$antenna_unrepaired} {
  if {$routed_violations || !$routed_complete} {
    error "eco: the route ahead of antenna repair has $routed_violations router violations or unrouted nets"
  }
  file copy -force $top_build/5_3_eco_routed.odb $top_build/5_3_eco.odb
  puts "eco: FAIL antenna violations left unrepaired; the route ahead of antenna repair, with 0 router violations, is the stage's result"
  puts "stage: wrote $top_build/5_3_eco.odb"
  exit 0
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
