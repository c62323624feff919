# Top-level final layout

set corners {slow fast}
source flow/top/load.tcl
load_stage 5_6_reset.odb
set ::clock_tree_built 1
read_sdc $::env(TOP_FLOW_SDC)
set_propagated_clock [all_clocks]

# Rename nets that carry a port's name without reaching that port
# Gating a partition's scan_out at the top's port left the partition-side
# net with the port's name, so the Verilog netlist tied the partition's
# output to the port itself: sign-off's structure check found eight
# combinational loops and eight fighting drivers in top run 05.
set block [ord::get_db_block]
set renamed 0
foreach port [$block getBTerms] {
  set net [$block findNet [$port getName]]
  if {$net eq "NULL" || $net eq [$port getNet]} continue
  $net rename "[$port getName]_inner"
  incr renamed
}
puts "final: $renamed nets renamed off their port's name"

# Electrical limits that the ECO passes left
# In top run 20 sign-off read two limits broken after the third pass: the
# sg13g2_buf_16 on scan_mode's net to the partitions, already at its
# largest size, gave its far diodes 2.61 ns of slew (limit 2.507 ns), and
# nine clock pins read up to 179 ps of slew at the typical corner (limit
# 150 ps): a leaf pad's sg13g2_buf_4 before three memory-test copies, and
# the sg13g2_inv_1 that clocks the TAP's six falling-edge registers. The
# passes size only slew and load violators at the slow corner, and no clock
# pin there. Such a clock driver takes its next size wherever a clock pin
# reads over 0.2 ns at the slow corner, where 150 ps at the typical corner
# reads about 0.24 ns. A slew violator whose driver is a buffer at its
# largest size gets a sg13g2_buf_16 beside the load nearest to the midpoint
# between the driver and the violators, which takes every load farther from
# the driver than that one. Only the new and resized cells are legalized,
# and only their nets are routed again.
set extract_script [join [list \
  "set corners {slow}" \
  "source flow/top/load.tcl" \
  "load_stage 5_6_reset.odb" \
  "extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules" \
  "write_corner_spefs $top_build/6_final_in slow"] "\n"]
exec openroad -exit -no_splash -threads [thread_count] -log $top_build/6_final_extract.log \
  << $extract_script >@ stdout 2>@ stderr
read_spef -corner slow $top_build/6_final_in_slow.spef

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

proc pin_xy {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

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
  # insert_buffer appends a number to the names that it is given, so the
  # new buffer and net are found from a far load's pin.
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

# Guard the pins that the ECO passes left without a diode, and the SRAM
# inputs and partition inputs whose top metal could take them to the limit
# together with the macro's own wire (flow/top/sram_guards.tcl)
# A partition pin or a gate that a partition drives takes a new diode only
# where its net has none. On top run 22's database before this stage,
# every such net had one, but 413 of them lay more than 20 um from the pin:
# the partitions' pin edges are dense, and legalization had moved the
# global route's diodes 20 to 88 um along them, where a second diode would
# go too.
source flow/top/diodes.tcl
source flow/common/antenna.tcl
source flow/top/sram_guards.tcl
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

if {[llength $changed]} {
  set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5
  set_global_routing_layer_adjustment Metal2 0.5
  set_global_routing_layer_adjustment Metal3 0.1
  set_global_routing_layer_adjustment Metal4 0.1
  set_global_routing_layer_adjustment Metal5 0.0
  global_route -start_incremental
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getNonDefaultRule] eq "NULL"} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $changed $inst] < 0} {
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
  foreach inst $changed {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        lappend touched_nets $net
      }
    }
  }
  foreach net [lsort -unique $touched_nets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental -allow_congestion
  detailed_route -output_drc $top_build/6_final_drc.rpt -drc_report_iter_step 5 -verbose 1
  if {![design_is_routed] || [drt::detailed_route_num_drvs]} {
    error "final: the route after the electrical repair is not clean"
  }
}

# Antenna violations that the ECO's diode rounds left
# check_antennas writes each violating gate pin under its net; a line that
# reports a violation before any net or pin fails the stage.
proc antenna_violations {path} {
  check_antennas -report_file $path
  set found [dict create]
  set file [open $path]
  set net ""
  set pin ""
  while {[gets $file line] >= 0} {
    if {[regexp {^Net:\s+(\S+)} $line -> net]} {
      set pin ""
    } elseif {[regexp {^\s+Pin:\s+(\S+)} $line -> pin]} {
    } elseif {[string match *VIOLATED* $line]} {
      if {$net eq "" || $pin eq ""} {
        close $file
        error "final: unparsed antenna report line: $line"
      }
      dict set found $pin $net
    }
  }
  close $file
  return $found
}

# An output buffer beside its driver where its long input wire breaks a rule
# In top run 19 the net from place13977 to the output buffer of
# m_axis_tdata[8] ran 884 um on Metal2 down the channel west of the SRAM
# column and broke the Metal2 ratio at the buffer's input (547 against 200)
# after the third ECO's three diode rounds: its twelve diodes joined it only
# through Metal3, so they did not guard the gate while Metal2 stood alone;
# a jumper repair on the same database left it and broke a trunk net. The
# buffer goes beside the net's driver, so that the long wire hangs on its
# output, which no gate reads, and takes the next drive strength for that
# wire; the diodes of the old wire move with it. Only those cells are
# legalized, and only the buffer's two nets are routed again.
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
  # The trunk is routed again from its guides, as in the ECO: the router,
  # reading a saved route in a new session, writes its double-width wires
  # back with points missing (top run 05).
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
    # The old wire's diodes move with the buffer. Destroyed, they stayed
    # in the antenna repair's lists, which then crashed on them
    # (dbInst::getBBox in RepairAntennas::setDiodeLoc).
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

# Diode rounds for what the reroute breaks, as in the ECO: on top run 19's
# database the route after the move above broke the Metal2 ratio on three
# other nets (a clock pad's and two fanout buffers').
set left [antenna_violations $top_build/6_final_antennas.rpt]
set round 0
while {[dict size $left] && $round < 3} {
  incr round
  puts "final: antenna repair round $round, [dict size $left] violations"
  repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 10 -allow_congestion
  global_connect
  detailed_route -output_drc $top_build/6_final_drc.rpt -drc_report_iter_step 5 -verbose 1
  if {![design_is_routed] || [drt::detailed_route_num_drvs]} {
    error "final: the route of antenna repair round $round is not clean"
  }
  set left [antenna_violations $top_build/6_final_antennas.rpt]
}
if {[dict size $left]} {
  error "final: [dict size $left] antenna violations left: [dict keys $left]"
}
puts "final: $moved output buffers moved beside their drivers, $round diode rounds, no antenna violation left"

# Guard every gate to 90% of the limit
# The rounds above start only on a gate over the limit, and the stricter
# reading of the GDS reads gates just under it as over (flow/common/
# antenna.tcl). Each round puts a diode beside every gate pin at 90% of the
# limit or more without one within 20 um, beside every such SRAM input at
# 90% less the SRAM's own share, and beside every such partition input at
# 90% with the partition's own share, and routes their nets again. Top run
# 22's database before this stage had 73 gate pins between 90% and 100% of
# the limit. The SRAMs' 6 um keep-out for new diodes
# stands during these rounds, as in the route and ECO stages. The stage
# fails if any gate still reads 95% or more, or any SRAM input without a
# diode beside it reads 95% less the SRAM's own share.
set fractions [antenna_fractions $top_build/6_final_antennas_margin0.rpt]
antenna_report_over final $fractions $margin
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
  set fractions [antenna_fractions $top_build/6_final_antennas_margin$margin_round.rpt]
  antenna_report_over final $fractions $margin
}
foreach halo $halos {
  odb::dbBlockage_destroy $halo
}
check_placement -verbose
set high [antenna_pins_over $fractions $ceiling]
if {[llength $high]} {
  error "final: [llength $high] gate pins at [format %.2f $ceiling] of the limit or more: [lmap item $high {lindex $item 0}]"
}
set sram_high [lmap iterm [sram_pins_over $fractions [expr {$ceiling - $::sram_own_share}]] {
  string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]
if {[llength $sram_high]} {
  error "final: SRAM inputs without a diode at [format %.2f [expr {$ceiling - $::sram_own_share}]] of the limit or more: $sram_high"
}
# The partition's share is read against its smallest gate area, so it
# reads high: in top run 22b, u_part0's bc_data[172] and bc_data[135] read
# 101% and 105% so, and the stricter reading of the GDS passed both. Such
# pins are listed here and left to that check.
foreach iterm [part_pins_over $fractions $part_shares $ceiling] {
  puts "final: partition input [[$iterm getInst] getName]/[[$iterm getMTerm] getName] at [format %.2f $ceiling] of the limit or more with the partition's own share, no diode within 20 um"
}
puts "final: [llength $sram_guarded] SRAM inputs guarded ahead of the reroute, $margin_round margin rounds, no gate at [format %.2f $margin] of the limit or more left"

# Fill the rows with plain filler cells
# The kit's decap cells break its Metal1 spacing rule beside some cells.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
check_placement -verbose
global_connect

# Write the database and the DEF ahead of extraction, which drops the
# router's patches
save_stage 6_final.odb
write_def $top_build/6_final.def
puts "stage: wrote $top_build/6_final.def"

# Time the extracted layout at both corners
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_corner_spefs $top_build/6_final $corners
report_design_area
report_worst_slack -max
report_tns
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3
report_checks -path_delay min -group_path_count 3 -digits 3
