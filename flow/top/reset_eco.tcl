# Top-level ECO for the paths through clear arcs
#
# Every internal reset asserts at its synchronizer's clock edge, so a path
# from that flop through the reset tree and a register's clear-to-Q arc to
# an output, a clock-gate enable or a register of another reset is an
# ordinary one-cycle path (the project's flat timing check times it in every
# mode and corner). OpenSTA leaves clear and preset arcs out by default, so
# the earlier stages never saw these paths: on top run 20b the core reset's
# tree took 1.9 ns through chains of sg13g2_buf_2 after the scan-mode
# multiplexer's sg13g2_nand2_2, and three endpoints missed at the slow
# corner (s_axis_tready -0.726 ns, m_axis_tvalid -0.041 ns, bit 1 of the
# AXI4-Lite read data -0.019 ns). This stage switches the arcs on, takes out
# of the repair the paths that the check does not count (see below), puts a
# buffer after a driver at its largest size with a slow output on a failing
# path, and sizes to 0.1 ns of margin on the extraction of the third ECO's
# reroute, as that pass does; only the touched cells are legalized and only
# their nets are routed again.

set corners {slow fast}
source flow/top/load.tcl
set eco_start [clock seconds]
set eco_in 5_5_eco3.odb
set eco_tag 5_6_reset
# RESET_ECO_TRY=1 runs the repair on the final layout and its extraction,
# reports, and saves nothing
set try [expr {[info exists ::env(RESET_ECO_TRY)] && $::env(RESET_ECO_TRY)}]

if {$try} {
  load_stage 6_final.odb
  set spef_prefix $top_build/6_final
} else {
  set extract_script [join [list \
    "set corners {$corners}" \
    "source flow/top/load.tcl" \
    "load_stage $eco_in" \
    "extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules" \
    "write_corner_spefs $top_build/${eco_tag}_in \$corners"] "\n"]
  exec openroad -exit -no_splash -threads [thread_count] -log $top_build/${eco_tag}_extract.log \
    << $extract_script >@ stdout 2>@ stderr
  puts "reset_eco: $eco_in extracted in [expr {[clock seconds] - $eco_start}] s"
  load_stage $eco_in
  set spef_prefix $top_build/${eco_tag}_in
}
set ::clock_tree_built 1
read_sdc $::env(TOP_FLOW_SDC)
set_propagated_clock [all_clocks]
foreach corner $corners {
  read_spef -corner $corner ${spef_prefix}_$corner.spef
}
set block [ord::get_db_block]

# The paths that the check counts
# Each source is a register whose output reaches a clear or preset pin: the
# top's four reset synchronizers (the partitions' own sit inside their
# views). A source's paths through the clears that it reaches count when
# they end at an output, a data pin of a register that another reset
# clears, or the enable of a clock gate that clocks such a register. Registers that the same reset clears, directly
# or through a synchronizer that it clears, are held in reset; registers,
# SRAMs and partition registers without a reset hold nothing that a reset
# defines (the check's own notes give the reason). Those paths are made
# false in this session only, so that the repair sees the counted ones.
# jtag_trst_n clears the TAP at once, as IEEE 1149.1 asks; its paths through
# the TAP's clears are left out the same way. Only data pins are named, so
# that recovery and removal stay timed.
proc data_pins {cells} {
  set pins {}
  foreach cell $cells {
    foreach pin [get_pins -quiet -of_objects $cell -filter "direction == input"] {
      if {[regexp {/(RESET_B|SET_B)$} [get_full_name $pin]]} continue
      lappend pins $pin
    }
  }
  return $pins
}

set async_pins [get_pins -hierarchical -filter "direction == input" {*/RESET_B */SET_B}]
set reached [dict create]
set source_cell [dict create]
set port_sources {}
set owner [dict create]
foreach source [get_fanin -to $async_pins -startpoints_only -flat] {
  set name [get_full_name $source]
  if {[regexp {/(RESET_B|SET_B)$} $name]} continue
  set from $source
  if {[$source is_top_level_port]} {
    lappend port_sources $source
  } else {
    set from [get_pins -of_objects [get_cells -of_objects $source] -filter "direction == output"]
    dict set source_cell $name [get_full_name [get_cells -of_objects $source]]
  }
  set pins {}
  set cells {}
  foreach pin [get_fanout -from $from -endpoints_only -flat] {
    if {[regexp {/(RESET_B|SET_B)$} [get_full_name $pin]]} {
      lappend pins $pin
      set cell [get_cells -of_objects $pin]
      lappend cells [get_full_name $cell]
      dict set owner [get_full_name $cell] $cell
    }
  }
  dict set reached $name [list $source $pins [lsort -unique $cells]]
}
if {[dict size $source_cell] != 4} {
  error "reset_eco: [dict size $source_cell] reset synchronizers found, expected 4"
}
set macros [concat [get_cells -filter "ref_name == fpe_part" *] [get_cells -filter "ref_name =~ RM_IHPSG13_1P_*" *]]
if {[llength $macros] != 16} {
  error "reset_eco: [llength $macros] macros found, expected 16"
}
# the gates that clock a register with a reset, and those registers
set all_gates [get_cells -filter "ref_name == sg13g2_slgcp_1" *]
set gate_regs [dict create]
foreach gate $all_gates {
  foreach cell [get_fanout -from [get_pins -of_objects $gate -filter "direction == output"] -flat -only_cells] {
    if {[dict exists $owner [get_full_name $cell]]} {
      dict lappend gate_regs [get_full_name $gate] [get_full_name $cell]
    }
  }
}
puts "reset_eco: [dict size $gate_regs] of [llength $all_gates] clock gates clock a register with a reset: [join [dict keys $gate_regs] {, }]"
# the SRAMs' and partitions' static and clock pins are no endpoints
suppress_message STA 1551
set registers [all_registers -cells]
set masked 0
dict for {name entry} $reached {
  lassign $entry source through cells
  if {![dict exists $source_cell $name]} {
    # a port: the TAP's reset
    set keep {}
  } else {
    # close the source's registers over the synchronizers that it clears
    set changed 1
    while {$changed} {
      set changed 0
      dict for {other other_cell} $source_cell {
        if {$other ne $name && [lsearch -sorted -exact $cells $other_cell] >= 0} {
          foreach cell [lindex [dict get $reached $other] 2] {
            if {[lsearch -sorted -exact $cells $cell] < 0} {
              set cells [lsort [concat $cells [list $cell]]]
              set changed 1
            }
          }
        }
      }
    }
    set keep [lmap cell_name [dict keys $owner] {expr {[lsearch -sorted -exact $cells $cell_name] < 0 ? $cell_name : [continue]}}]
    # a gate counts where it clocks a register that the source does not hold
    dict for {gate_name clocked} $gate_regs {
      foreach cell_name $clocked {
        if {[lsearch -sorted -exact $cells $cell_name] < 0} {
          lappend keep $gate_name
          break
        }
      }
    }
  }
  set keep [lsort $keep]
  set drop {}
  foreach cell [concat $registers $all_gates] {
    if {[lsearch -sorted -exact $keep [get_full_name $cell]] < 0} {
      lappend drop $cell
    }
  }
  set drop_pins [concat [data_pins $drop] [data_pins $macros]]
  if {![dict exists $source_cell $name]} {
    set drop_pins [concat $drop_pins [all_outputs]]
  }
  set_false_path -from $source -through $through -to $drop_pins
  incr masked [llength $drop_pins]
  puts "reset_eco: $name reaches [llength $through] clears; [llength $keep] registers and gates counted"
}
puts "reset_eco: [dict size $source_cell] synchronizers, [llength $port_sources] ports, $masked data pins left out"

# Figures: ordinary paths with the arcs off, counted clear-arc paths with
# them on, and removal at the fast corner
proc report_reset_eco {label} {
  set ::sta_preset_clear_arcs_enabled 0
  foreach corner $::corners {
    set scene [sta::find_scene $corner]
    puts [format "reset_eco: %s %s setup wns %s tns %s, hold wns %s" $label $corner \
      [sta::format_time [sta::worst_slack_scene $scene max] 3] \
      [sta::format_time [sta::total_negative_slack_scene_cmd $scene max] 3] \
      [sta::format_time [sta::worst_slack_scene $scene min] 3]]
  }
  set removal [lindex [find_timing_paths -path_delay min -to [get_pins -hierarchical {*/RESET_B}] \
    -corner fast -group_path_count 1 -endpoint_path_count 1] 0]
  if {$removal ne ""} {
    puts [format "reset_eco: %s removal fast %.3f ns at %s" $label [get_property $removal slack] \
      [get_full_name [get_property $removal endpoint]]]
  }
  set ::sta_preset_clear_arcs_enabled 1
  foreach corner $::corners {
    set scene [sta::find_scene $corner]
    puts [format "reset_eco: %s %s with clear arcs setup wns %s, hold wns %s" $label $corner \
      [sta::format_time [sta::worst_slack_scene $scene max] 3] \
      [sta::format_time [sta::worst_slack_scene $scene min] 3]]
  }
  report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end -slack_max 0.1
}
report_reset_eco before
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 3 -slack_max 0.1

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
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
set routed_pins [dict create]
foreach net [signal_nets] {
  dict set routed_pins [$net getName] [net_pins $net]
}

if {!$try} {
  set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5
  set_global_routing_layer_adjustment Metal2 0.5
  set_global_routing_layer_adjustment Metal3 0.1
  set_global_routing_layer_adjustment Metal4 0.1
  set_global_routing_layer_adjustment Metal5 0.0
  global_route -start_incremental
}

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
set cell_sizes [cell_sizes]

# A driver at its largest size on a counted clear-arc path under the margin, whose
# output slew is over 0.4 ns at the slow corner, gets a sg13g2_buf_16 beside
# it that takes all its loads: on top run 20b the scan-mode multiplexer's
# sg13g2_nand2_2 drove the core reset's first level, 0.113 pF, at 0.559 ns.
set ::sta_preset_clear_arcs_enabled 1
set unsized [dict create]
foreach path [find_timing_paths -path_delay max -slack_max 0.1 -group_path_count 200 -endpoint_path_count 1] {
  set points [get_property $path points]
  if {![llength [lmap point $points {expr {[regexp {/(RESET_B|SET_B)$} [get_full_name [get_property $point pin]]] ? 1 : [continue]}}]]} continue
  foreach point $points {
    set pin [get_property $point pin]
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || ![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock] || [string match sg13g2_buf_* [$master getName]]} continue
    if {![regexp {^(sg13g2_[a-z0-9]+_)([0-9]+)$} [$master getName] -> base size]} continue
    if {[lindex [lsort -integer [dict get $cell_sizes $base]] end] > $size} continue
    if {[get_property $pin slew_max] <= 0.4} continue
    dict set unsized [[$iterm getNet] getName] $inst
  }
}
set load_buffers 0
dict for {net_name inst} $unsized {
  set box [$inst getBBox]
  incr load_buffers
  insert_buffer -buffer_cell sg13g2_buf_16 -net $net_name -buffer_name reset_eco_load_$load_buffers \
    -net_name reset_eco_load_net_$load_buffers \
    -location [list [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMin]]]
  puts "reset_eco: sg13g2_buf_16 after [$inst getName] ([[$inst getMaster] getName]) on $net_name"
}
foreach net [get_nets -quiet reset_eco_load_net_*] {
  est::estimate_parasitic_net $net
}
foreach name [dict keys $unsized] {
  est::estimate_parasitic_net [get_nets $name]
}

# Size to 0.1 ns of setup margin, counted clear-arc paths and ordinary ones
# alike, by sizing alone as the second and third ECO passes do, so that
# every sized cell's nets keep their extracted wires
repair_timing -setup -setup_margin 0.1 -skip_last_gasp -sequence sizeup -max_passes 20
est::set_parasitics_src placement
repair_timing -hold -hold_margin 0.1 -max_buffer_percent 5
report_reset_eco repaired
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 3 -slack_max 0.1
set ::sta_preset_clear_arcs_enabled 0

if {$try} {
  puts "reset_eco: trial on the final layout, nothing saved"
  exit 0
}

# Legalize only new and resized cells
set locked {}
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  } else {
    incr changed
  }
}
puts "reset_eco: $changed cells resized or new"
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect

# Route again the nets whose pins changed or moved, and the trunk, from
# their guides, as the second ECO does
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
puts "reset_eco: $rerouted nets to route again"
global_route -end_incremental -allow_congestion
set route_args [list -output_drc $top_build/${eco_tag}_drc.rpt -drc_report_iter_step 5 -verbose 1]
detailed_route {*}$route_args

set round 0
while {[check_antennas] && $round < 3} {
  incr round
  puts "reset_eco: antenna repair round $round"
  repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 10 -allow_congestion
  global_connect
  detailed_route {*}$route_args
}
check_antennas -report_file $top_build/${eco_tag}_antennas.rpt

if {![design_is_routed]} {
  error "reset_eco: the design has unrouted nets"
}
set violations [drt::detailed_route_num_drvs]
puts "reset_eco: $violations router violations"
if {$violations} {
  error "reset_eco: detailed routing ended with violations"
}

save_stage $eco_tag.odb
puts "reset_eco: done in [expr {([clock seconds] - $eco_start) / 60}] min"
