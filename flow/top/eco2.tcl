# Top-level sizing ECO on the rerouted layout
#
# The first ECO repairs on the extraction of the first route, and estimates
# every net that it changes on Steiner trees. Its reroute then takes some of
# those nets around congestion: in top run 14 the final extraction read
# -1.82 ns of setup where the ECO had read +0.015 ns, through repair buffers
# of sizes 2 and 4 on 0.6 and 1.1 pF. This stage extracts the rerouted
# layout and repairs it by sizing only, which keeps every net and so
# every extracted wire; hold repair may add a few delay cells. Only
# resized and new cells are legalized, and only the nets at their pins are
# routed again.

set corners {slow fast}
source flow/top/load.tcl
set eco_start [clock seconds]

# The stage runs twice: as the second ECO on the first ECO's reroute, and
# as the third on the second's (ECO2_IN and ECO2_TAG). In top run 17c the
# second ECO read +0.011 ns and sign-off, on its reroute, -0.439 ns; the
# third pass sizes on the extraction of that reroute.
set eco_in [expr {[info exists ::env(ECO2_IN)] ? $::env(ECO2_IN) : "5_3_eco.odb"}]
set eco_tag [expr {[info exists ::env(ECO2_TAG)] ? $::env(ECO2_TAG) : "5_4_eco2"}]
set eco_name [lindex [split $eco_tag _] end]
puts "eco2: $eco_in to $eco_tag.odb"

# Extract the rerouted layout in a session of its own
set extract_script [join [list \
  "set corners {$corners}" \
  "source flow/top/load.tcl" \
  "load_stage $eco_in" \
  "extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules" \
  "write_corner_spefs $top_build/${eco_tag}_in \$corners"] "\n"]
exec openroad -exit -no_splash -threads [thread_count] -log $top_build/${eco_tag}_extract.log \
  << $extract_script >@ stdout 2>@ stderr
puts "eco2: rerouted layout extracted in [expr {[clock seconds] - $eco_start}] s"

load_stage $eco_in
set ::clock_tree_built 1
read_sdc $::env(TOP_FLOW_SDC)
set_propagated_clock [all_clocks]
foreach corner $corners {
  read_spef -corner $corner $top_build/${eco_tag}_in_$corner.spef
}
set block [ord::get_db_block]

# Report the clock balance on the extraction of the reroute
source flow/top/clock_balance.tcl
read_views
report_balance rerouted

proc report_eco2 {label} {
  foreach corner $::corners {
    set scene [sta::find_scene $corner]
    set values {}
    foreach min_max {max min} {
      lappend values [sta::format_time [sta::worst_slack_scene $scene $min_max] 3]
      lappend values [sta::format_time [sta::total_negative_slack_scene_cmd $scene $min_max] 3]
    }
    puts [format "eco2: %s %s setup wns %s tns %s, hold wns %s tns %s" $label $corner {*}$values]
    set counts {}
    foreach check {-max_slew -max_capacitance} {
      sta::redirect_string_begin
      report_check_types $check -violators -scenes $corner
      lappend counts [regexp -all {VIOLATED} [sta::redirect_string_end]]
    }
    puts [format "eco2: %s %s violators: %d slew, %d capacitance" $label $corner {*}$counts]
  }
}
report_eco2 before
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 3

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

set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5
set_global_routing_layer_adjustment Metal2 0.5
set_global_routing_layer_adjustment Metal3 0.1
set_global_routing_layer_adjustment Metal4 0.1
set_global_routing_layer_adjustment Metal5 0.0
global_route -start_incremental

# Size on the extracted wires
# Sizing leaves each net as routed, so its extracted
# parasitics stay those of its wire; the new pin loads are the library's.
# Slew and capacitance violators are sized up first, then the setup paths.
# Slew and capacitance violators first: the driver of each violating pin
# takes the next drive strength of its cell, up to three rounds.
proc eco2_sizes {} {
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
set cell_sizes [eco2_sizes]

# Pins over their slew limit, or within 10% of their load limit
# The reroute after this stage adds a few femtofarads: in the release run
# one flop output that this stage left at 0.30 pF read 305 fF at sign-off
# (limit 300 fF), and in top run 16b another read 304.8 fF; in top run 17c,
# with 95% as the bar, two drivers read 304.5 and 603.2 fF (limits 300 and
# 600 fF). Signal drivers over 90% of their cell's Liberty limit count as
# violators here. The
# design's limit is set under every cell's for the listing and then set
# back above them, so that each pin's own limit applies again.
proc liberty_cap_limits {} {
  set limits [dict create]
  set file [open $::platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib]
  set cell ""
  set pin ""
  while {[gets $file line] >= 0} {
    if {[regexp {^\s*cell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)} $line -> cell]} {
      set pin ""
    } elseif {[regexp {^\s*pin\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)} $line -> pin]} {
    } elseif {$cell ne "" && $pin ne "" && [regexp {max_capacitance\s*:\s*([0-9.]+)} $line -> value]} {
      dict set limits $cell/$pin $value
    }
  }
  close $file
  if {[dict size $limits] == 0} {
    error "eco2: no load limit read from the cell library"
  }
  return $limits
}
set cap_limits [liberty_cap_limits]
proc eco2_violators {} {
  set pins {}
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  foreach line [split $text "\n"] {
    if {[regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> pin_name]} {
      lappend pins $pin_name
    }
  }
  set_max_capacitance 0.28 [current_design]
  sta::redirect_string_begin
  report_check_types -max_capacitance -violators -digits 4
  set text [sta::redirect_string_end]
  set_max_capacitance 100 [current_design]
  foreach line [split $text "\n"] {
    if {![regexp {^(\S+)\s+\S+\s+(\S+)\s+\S+\s+\(VIOLATED\)} $line -> pin_name cap]} continue
    # A port's load is its driver's, which has a line of its own
    set pin [get_pins -quiet $pin_name]
    if {![llength $pin]} continue
    set iterm [sta::sta_to_db_pin $pin]
    set inst [$iterm getInst]
    set key "[[$inst getMaster] getName]/[[$iterm getMTerm] getName]"
    set limit [expr {[dict exists $::cap_limits $key] ? [dict get $::cap_limits $key] : 0.3}]
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set net [$iterm getNet]
    if {$cap > $limit || ($cap > 0.90 * $limit && $net ne "NULL" && [$net getSigType] ne "CLOCK")} {
      lappend pins $pin_name
    }
  }
  return [lsort -unique $pins]
}

for {set round 1} {$round <= 3} {incr round} {
  set drivers [dict create]
  foreach pin_name [eco2_violators] {
    set iterm [sta::sta_to_db_pin [get_pins $pin_name]]
    if {![$iterm isOutputSignal]} {
      set iterm [lindex [lmap other [[$iterm getNet] getITerms] {expr {[$other isOutputSignal] ? $other : [continue]}}] 0]
      if {$iterm eq ""} continue
    }
    dict set drivers [[$iterm getInst] getName] 1
  }
  set sized 0
  foreach name [dict keys $drivers] {
    set inst [$block findInst $name]
    if {![regexp {^(sg13g2_[a-z0-9]+_)([0-9]+)$} [[$inst getMaster] getName] -> base size]} continue
    if {![dict exists $cell_sizes $base]} continue
    set larger [lsort -integer [lmap other [dict get $cell_sizes $base] {expr {$other > $size ? $other : [continue]}}]]
    if {![llength $larger]} continue
    replace_cell $name ${base}[lindex $larger 0]
    incr sized
  }
  puts "eco2: round $round, [dict size $drivers] drivers of slew or capacitance violators, $sized sized up"
  if {!$sized} break
}


# Size to 0.1 ns of setup margin. The nets at resized cells are estimated
# here and routed again after: in top run 16b this stage read +0.001 ns and
# the final extraction -0.174 ns, and on the same path
# (u_drain.g_part[2].u_fp32 kept_q to out_data) the clock arrivals stayed
# within 0.001 ns while the rerouted data nets took 0.108 ns more.
# Sizing alone: pin swaps are estimated and then rerouted, and their gain
# did not hold. In top run 18b the third pass swapped the inputs of six
# cells on the converter's path from u_drain.cap_sum[1] to
# g_part[0].u_fp32.zeros_q[1] and read -0.179 to +0.109 ns with no cell on
# it resized; sign-off, on the reroute, read -0.236 ns, the swapped cells
# each 0.01 to 0.03 ns slower than before the swap.
repair_timing -setup -setup_margin 0.1 -skip_last_gasp -sequence sizeup -max_passes 20
est::set_parasitics_src placement

# A driver still over its limit with no larger size (the kit's delay cells
# have one) gets a buffer beside it that takes all its loads: in top run
# 14b two hold delay cells drove 0.32 and 0.31 pF against 0.30 pF after
# this stage had sized everything else.
set unsized [dict create]
foreach pin_name [eco2_violators] {
  set iterm [sta::sta_to_db_pin [get_pins $pin_name]]
  if {![$iterm isOutputSignal]} {
    set iterm [lindex [lmap other [[$iterm getNet] getITerms] {expr {[$other isOutputSignal] ? $other : [continue]}}] 0]
    if {$iterm eq ""} continue
  }
  if {[[[$iterm getInst] getMaster] isBlock]} continue
  # A buffer at its largest size gains nothing from a weaker one after it:
  # on top run 17c's route (trial top run 17g) a sg13g2_buf_4 put after the
  # sg13g2_buf_16 that drives scan_mode's 2.8 mm net to the partitions took
  # its far diodes from 3.0 to 4.1 ns of slew.
  if {[string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} continue
  dict set unsized [[$iterm getNet] getName] [$iterm getInst]
}
# A driver with no larger size on a path still under the setup margin, whose
# output slew is over 0.5 ns at the slow corner, gets the same buffer: in
# top run 19 the third pass read -0.132 ns from
# u_axis_in.list_wr_data[56], whose sg13g2_sdfrbpq_2 drove 0.434 pF at
# 1.376 ns of slew, through a sg13g2_nor4_2 that drove 0.122 pF at
# 1.628 ns, and sizing alone had nothing left to do. Buffers at their
# largest size are left, as above.
set slow_drivers 0
foreach path [find_timing_paths -path_delay max -slack_max 0.1 -group_path_count 200 -endpoint_path_count 1] {
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || ![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock] || [string match sg13g2_buf_* [$master getName]]} continue
    if {![regexp {^(sg13g2_[a-z0-9]+_)([0-9]+)$} [$master getName] -> base size]} continue
    if {[lindex [lsort -integer [dict get $cell_sizes $base]] end] > $size} continue
    if {[get_property $pin slew_max] <= 0.5} continue
    set net_name [[$iterm getNet] getName]
    if {![dict exists $unsized $net_name]} {
      dict set unsized $net_name $inst
      incr slow_drivers
    }
  }
}
puts "eco2: $slow_drivers drivers with no larger size on setup paths to buffer"

set load_buffers 0
dict for {net_name inst} $unsized {
  set box [$inst getBBox]
  incr load_buffers
  insert_buffer -buffer_cell sg13g2_buf_4 -net $net_name -buffer_name ${eco_name}_load_$load_buffers \
    -net_name ${eco_name}_load_net_$load_buffers \
    -location [list [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMin]]]
}
foreach net [get_nets -quiet ${eco_name}_load_net_*] {
  est::estimate_parasitic_net $net
}
foreach name [dict keys $unsized] {
  est::estimate_parasitic_net [get_nets $name]
}
puts "eco2: $load_buffers buffers after drivers with no larger size"

# Hold to 0.1 ns of margin, as in the first ECO: in trial top run 17f the
# third pass read +0.052 ns of hold at the fast corner and sign-off -0.010 ns
# (u_drain.g_conv[1].slot_q[0], behind a leaf clock net that the first
# ECO's reroute had made 3 mm long).
repair_timing -hold -hold_margin 0.1 -max_buffer_percent 5

# Scan inputs
# Sign-off times scan_in against its port budget and driver, and read
# -0.045 ns of hold from scan_in[0] to the first flop of its chain at the
# fast corner in top run 14, where the flow's constraints read +0.05 ns.
# Each scan input's first flop under 0.15 ns here gets a delay cell at its
# scan data pin; its setup budget is 3.2 ns in func and 20 ns in shift.
set scan_holds 0
foreach path [find_timing_paths -from [get_ports scan_in*] -path_delay min -group_path_count 100 \
  -endpoint_path_count 1 -slack_max 0.15] {
  set pin [get_full_name [get_property $path endpoint]]
  set inst [sta::sta_to_db_inst [[sta::find_pin $pin] instance]]
  set box [$inst getBBox]
  insert_buffer -buffer_cell sg13g2_dlygate4sd1_1 -net [get_full_name [get_nets -of_objects [get_pins $pin]]] \
    -load_pins [list $pin] -location [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]] \
    -buffer_name ${eco_name}_scan_hold -net_name ${eco_name}_scan_hold_net
  incr scan_holds
}
puts "eco2: $scan_holds scan input delay cells"
report_eco2 repaired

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
puts "eco2: $changed cells resized or new"
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect

# Route again the nets whose pins changed or moved, and the trunk, from
# their guides. The router, reading a saved route in a new session, writes
# the trunk's double-width wires back with points missing (top run 05), as
# the first ECO's notes say.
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
puts "eco2: $rerouted nets to route again"
global_route -end_incremental -allow_congestion
set route_args [list -output_drc $top_build/${eco_tag}_drc.rpt -drc_report_iter_step 5 -verbose 1]
detailed_route {*}$route_args

# Antennas on the rerouted nets, as in the first ECO
set round 0
while {[check_antennas] && $round < 3} {
  incr round
  puts "eco2: antenna repair round $round"
  repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 10 -allow_congestion
  global_connect
  detailed_route {*}$route_args
}
check_antennas -report_file $top_build/${eco_tag}_antennas.rpt

if {![design_is_routed]} {
  error "eco2: the design has unrouted nets"
}
set violations [drt::detailed_route_num_drvs]
puts "eco2: $violations router violations"
if {$violations} {
  error "eco2: detailed routing ended with violations"
}

save_stage $eco_tag.odb
puts "eco2: done in [expr {([clock seconds] - $eco_start) / 60}] min"
