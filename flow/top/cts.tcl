# Top-level clock tree

set corners {slow fast}
source flow/top/load.tcl
source flow/common/chains.tcl
load_stage 3_place.odb
set block [ord::get_db_block]

# Microns of a location
proc location {iterm} {
  set box [$iterm getBBox]
  return [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# Sort the clock sinks
# The partitions' clock pins go on the trunk. The registers and SRAMs go on
# the register tree, and the SRAMs join it only after the tree is built, so
# that the builder puts no SRAM on a macro tree of its own.
set clock_net [[$block findBTerm clk] getNet]
set partition_pins {}
set sram_pins {}
set register_pins {}
foreach iterm [$clock_net getITerms] {
  if {[$iterm isOutputSignal]} continue
  set master [[$iterm getInst] getMaster]
  if {[$master getName] eq "fpe_part"} {
    lappend partition_pins $iterm
  } elseif {[$master isBlock]} {
    lappend sram_pins $iterm
  } else {
    lappend register_pins $iterm
  }
}
puts "cts: clk reaches [llength $partition_pins] partitions, [llength $sram_pins] SRAM clock pins and [llength $register_pins] other pins"
foreach iterm $sram_pins {
  $iterm disconnect
}

# Buffer a group of loads on one net
# insert_buffer appends a number to the name it is given, so the new buffer
# is found as the driver of the loads' new net.
proc pin_of {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}
proc buffer_loads {loads cell x y name} {
  set net [[lindex $loads 0] getNet]
  insert_buffer -buffer_cell $cell -net [$net getName] -load_pins [lmap iterm $loads {pin_of $iterm}] \
    -location [list $x $y] -buffer_name $name -net_name ${name}_net
  foreach iterm [[[lindex $loads 0] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  error "cts: no buffer drives [pin_of [lindex $loads 0]]"
}
proc input_of {inst} {
  return [$inst findITerm A]
}

# Buffer the port
set port [location [lindex [[$block findBTerm clk] getBPins] 0]]
set port_x [expr {[lindex $port 0] + 50.0}]
set spine_y [lindex $port 1]
set root [buffer_loads [concat $partition_pins $register_pins] sg13g2_buf_16 $port_x $spine_y clk_root]
set trunk [list $root]

# Find the keep-out and its corridors
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getName] eq "TopMetal2"} {
    set keepout [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {ord::dbu_to_microns $value}]
  }
}
lassign $keepout keepout_x1 keepout_y1 keepout_x2 keepout_y2
set spine_bottom [ord::dbu_to_microns [[[$block findInst u_part2] getBBox] yMax]]
set spine_top [ord::dbu_to_microns [[[$block findInst u_part0] getBBox] yMin]]
set mouth_x [expr {$keepout_x1 - 20.0}]

# Build the partition trunk
# A driver sits at each partition's clock pin. The west pair's drivers share
# a junction at their pins' x. The east pair's drivers are fed through the
# corridors past the keep-out, each from a buffer at the corridor's west
# mouth, so that no branch crosses the monitor channel. Repeaters stand at
# most 400 um apart along the spine.
set drivers {}
foreach iterm $partition_pins {
  lassign [location $iterm] x y
  set inst [$iterm getInst]
  set inward [expr {[$inst getOrient] eq "R0" ? -12.0 : 12.0}]
  set driver [buffer_loads [list $iterm] sg13g2_buf_16 $x [expr {$y + $inward}] clk_trunk_[$inst getName]]
  dict set drivers [$inst getName] $driver
  lappend trunk $driver
}
set west_x [lindex [location [[$block findInst u_part0] findITerm clk]] 0]
set west [buffer_loads [list [input_of [dict get $drivers u_part0]] [input_of [dict get $drivers u_part2]]] \
  sg13g2_buf_16 $west_x $spine_y clk_trunk_west]
set north [buffer_loads [list [input_of [dict get $drivers u_part1]]] sg13g2_buf_16 \
  $mouth_x [expr {($keepout_y2 + $spine_top) / 2}] clk_trunk_north]
set south [buffer_loads [list [input_of [dict get $drivers u_part3]]] sg13g2_buf_16 \
  $mouth_x [expr {($spine_bottom + $keepout_y1) / 2}] clk_trunk_south]
set east [buffer_loads [list [input_of $north] [input_of $south]] sg13g2_buf_16 [expr {$mouth_x - 20.0}] $spine_y clk_trunk_east]
lappend trunk $west $north $south $east

# Repeat a line of buffers back from a load towards a source at x
proc repeat_line {first from_x to_x name} {
  set count [expr {int(ceil(abs($to_x - $from_x) / 400.0)) - 1}]
  set made {}
  for {set index $count} {$index >= 1} {incr index -1} {
    set x [expr {$from_x + $index * ($to_x - $from_x) / ($count + 1)}]
    set first [buffer_loads [list [input_of $first]] sg13g2_buf_16 $x $::spine_y $name]
    lappend made $first
  }
  return [list $first $made]
}
lassign [repeat_line $east $west_x [expr {$mouth_x - 20.0}] clk_trunk_repeat_east] east_first made
lappend trunk {*}$made
set split [buffer_loads [list [input_of $west] [input_of $east_first]] sg13g2_buf_16 [expr {$west_x - 20.0}] $spine_y clk_trunk_split]
lappend trunk $split
lassign [repeat_line $split $port_x [expr {$west_x - 20.0}] clk_trunk_repeat_west] trunk_first made
lappend trunk {*}$made

# Root the register trees
# Each region of top registers gets a tree of its own, so that no tree's
# box spans a partition. In top run 02 one tree for everything west of the
# keep-out put its branch points inside the partitions; the builder moved
# them to the partitions' edges, and branches of up to 1,370 um ran across.
# The west strip and the SRAM column form the main tree, rooted at the port.
# The spine between the west partitions and the keep-out, with the channel
# between the partition pairs, gets a tree rooted at its registers' centre
# and fed beside the trunk's split. Registers east of the keep-out sit on
# either side of the monitor channel and get a tree for each side, rooted
# at the corridor mouths on the trunk's east junction, so that their clock
# takes the trunk through the corridors. The roots are small buffers outside
# the tree builder's list, which skips a net that one of its own buffers
# already drives.
set partition_west [ord::dbu_to_microns [[[$block findInst u_part0] getBBox] xMin]]
set main_pins {}
set spine_pins {}
set north_pins {}
set south_pins {}
foreach iterm $register_pins {
  lassign [location $iterm] x y
  if {$x < $partition_west} {
    lappend main_pins $iterm
  } elseif {$x < $keepout_x1} {
    lappend spine_pins $iterm
  } elseif {$y > $spine_y} {
    lappend north_pins $iterm
  } else {
    lappend south_pins $iterm
  }
}
set registers [buffer_loads $main_pins sg13g2_buf_2 $port_x [expr {$spine_y + 10.0}] clk_registers]
set tree_nets [list [[$registers findITerm X] getNet]]
set east_net [[$east findITerm X] getNet]
set east_roots {}
if {[llength $spine_pins]} {
  set spine_x [expr {[tcl::mathop::+ {*}[lmap iterm $spine_pins {lindex [location $iterm] 0}]] / [llength $spine_pins]}]
  set spine_root [buffer_loads $spine_pins sg13g2_buf_2 $spine_x [expr {$spine_y + 10.0}] clk_registers_spine]
  [$spine_root findITerm A] connect [[$split findITerm A] getNet]
  lappend tree_nets [[$spine_root findITerm X] getNet]
  dict set east_roots spine [list $spine_root $spine_pins]
}
foreach side {north south} pins [list $north_pins $south_pins] y [list \
    [expr {($keepout_y2 + $spine_top) / 2 + 10.0}] [expr {($spine_bottom + $keepout_y1) / 2 - 10.0}]] {
  if {![llength $pins]} continue
  set side_root [buffer_loads $pins sg13g2_buf_2 $mouth_x $y clk_registers_$side]
  [$side_root findITerm A] connect $east_net
  lappend tree_nets [[$side_root findITerm X] getNet]
  dict set east_roots $side [list $side_root $pins]
}
puts "cts: [llength $main_pins] registers on the main tree, [llength $spine_pins] in the spine, [llength $north_pins] north and [llength $south_pins] south of the monitor channel"

# Route the trunk at double width and spacing
# The rule is assigned once the trunk is balanced.
create_ndr -name clock_trunk \
  -width {Metal2 0.4 Metal3 0.4 Metal4 0.4 Metal5 0.4} \
  -spacing {Metal2 0.42 Metal3 0.42 Metal4 0.42 Metal5 0.42}
detailed_placement

# Build the register trees
# The kit's fanout limit of 8 binds the tree too. Leaves take six sinks, which
# leaves room for an SRAM's two clock pins. Each clock gate's output gets a
# tree of its own, since the builder leaves a net behind a gate unbuffered
# unless it is listed.
lappend tree_nets [[$block findBTerm axil_clk] getNet] [[$block findBTerm jtag_tck] getNet]
set gates 0
foreach inst [$block getInsts] {
  if {[string match sg13g2_slgcp_* [[$inst getMaster] getName]]} {
    lappend tree_nets [[$inst findITerm GCLK] getNet]
    incr gates
  }
}
puts "cts: $gates clock gates get trees of their own"
clock_tree_synthesis -clk_nets [lmap net $tree_nets {$net getName}] -root_buf sg13g2_buf_16 \
  -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
  -sink_clustering_enable -sink_clustering_size 6 -sink_clustering_max_diameter 60 \
  -distance_between_buffers 100 -balance_levels -apply_ndr none -repair_clock_nets

# Tell whether a clock net lies behind a clock gate
proc behind_gate {net} {
  while {$net ne "NULL"} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      return 0
    }
    if {[string match sg13g2_slgcp_* [[$driver getMaster] getName]]} {
      return 1
    }
    set input [$driver findITerm A]
    if {$input eq "NULL"} {
      return 0
    }
    set net [$input getNet]
  }
  return 0
}

# Hang each SRAM on its wrapper's free leaf
# Each clock pin joins the nearest leaf, with room under the fanout limit,
# that clocks a cell of its own wrapper ahead of the capture gate (the gate
# itself or the read flag), so that the macro is clocked with the gate that
# times its capture. A leaf behind the gate would stop the macro's clock.
foreach iterm $sram_pins {
  set sram [$iterm getInst]
  set wrapper [string range [$sram getName] 0 end-[string length .u_sram]]
  set pin [location $iterm]
  set best NULL
  set best_distance 1e9
  foreach candidate [$block getInsts] {
    if {![string match $wrapper.* [$candidate getName]]} continue
    set clock [$candidate findITerm CLK]
    if {$clock eq "NULL" || [$clock getNet] eq "NULL"} continue
    set leaf [$clock getNet]
    set sinks [llength [$leaf getITerms]]
    if {$sinks - 1 >= 8 || [behind_gate $leaf]} continue
    set distance [expr {hypot([lindex [location $clock] 0] - [lindex $pin 0], [lindex [location $clock] 1] - [lindex $pin 1])}]
    if {$distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  if {$best eq "NULL"} {
    error "cts: no leaf with room for [$sram getName]/[[$iterm getMTerm] getName]"
  }
  $iterm connect $best
  puts [format "cts: %s/%s on leaf %s, %.0f um away" [$sram getName] [[$iterm getMTerm] getName] [$best getName] $best_distance]
}

# Split leaves over the fanout limit
# On a short, wide group of sinks the builder can stop with leaves of 16
# (the south register tree in top run 03). Each such leaf's sinks are cut
# by position into groups of up to eight behind a buffer of their own.
set split 0
foreach inst [$block getInsts] {
  if {![string match clkbuf_* [$inst getName]]} continue
  set net [[$inst findITerm X] getNet]
  if {$net eq "NULL"} continue
  set loads [lsearch -all -inline -not -exact [$net getITerms] [$inst findITerm X]]
  if {[llength $loads] <= 8} continue
  set loads [lsort -real -index 1 [lmap iterm $loads {list $iterm [lindex [location $iterm] 0]}]]
  set groups [expr {([llength $loads] + 7) / 8}]
  set size [expr {([llength $loads] + $groups - 1) / $groups}]
  for {set first 0} {$first < [llength $loads]} {incr first $size} {
    set group [lmap entry [lrange $loads $first [expr {$first + $size - 1}]] {lindex $entry 0}]
    set x 0.0
    set y 0.0
    foreach iterm $group {
      lassign [location $iterm] px py
      set x [expr {$x + $px / [llength $group]}]
      set y [expr {$y + $py / [llength $group]}]
    }
    buffer_loads $group sg13g2_buf_8 $x $y clksplit_$split
    incr split
  }
  puts "cts: [$inst getName] drove [llength $loads] sinks, split in $groups"
}
detailed_placement

# Buffer the long clock branches
# Branches that the builder still leaves longer than 300 um get repeaters,
# ahead of the balancing below, which measures their delay.
repair_clock_nets -max_wire_length 300
detailed_placement

# Mean clock arrival at a group of pins, slow corner
proc mean_arrival {pins} {
  sta::worst_slack_cmd max
  set total 0.0
  set count 0
  foreach pin $pins {
    set vertex [lindex [[sta::find_pin $pin] vertices] 0]
    dict for {clock corners} [::clock_arrival::at_vertex $vertex rise 1] {
      if {$clock eq "clk" || $clock eq "axil_clk"} {
        set total [expr {$total + [dict get $corners slow]}]
        incr count
      }
    }
  }
  return [expr {$count ? [sta::time_sta_ui [expr {$total / $count}]] : 0.0}]
}

# Delay one side by a chain of buffers
# Each buffer goes in front of the side's first buffer, beside it.
proc delay_side {first count} {
  set made {}
  for {set index 0} {$index < $count} {incr index} {
    set box [$first getBBox]
    set first [buffer_loads [list [input_of $first]] sg13g2_buf_8 \
      [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] clk_balance]
    lappend made $first
  }
  return $made
}

# Balance the registers to the partitions
# A partition's registers see the trunk's arrival at its clock pin plus the
# latency of its own tree, which its timing view gives. The top's registers
# and the register clock's are brought within 40 ps of that by delaying the
# earlier side at its root.
set view [open $part_views/fpe_part_slow.lib]
set text [read $view]
close $view
# Take the mean of the view's earliest and latest register, as the
# partition's port budgets do.
if {![regexp {pin\("clk"\).*?min_clock_tree_path.*?values\("([-0-9.]+)"\).*?max_clock_tree_path.*?values\("([-0-9.]+)"\)} $text -> view_early view_late]} {
  error "cts: no clock latency for clk in $part_views/fpe_part_slow.lib"
}
set view_latency [expr {($view_early + $view_late) / 2}]
puts [format "cts: partition view latency %.3f to %.3f ns, mean %.3f" $view_early $view_late $view_latency]
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
set part_pins [lmap part {u_part0 u_part1 u_part2 u_part3} {string cat $part /clk}]
set register_first $registers
set axil_pins {}
foreach inst [$block getInsts] {
  set clock [$inst findITerm CLK]
  if {$clock ne "NULL" && [$clock getNet] ne "NULL" && [string match *axil* [[$clock getNet] getName]]} {
    lappend axil_pins [$inst getName]/CLK
  }
}
set axil_first [[lindex [[[$block findBTerm axil_clk] getNet] getITerms] 0] getInst]
set core_pins [lmap iterm $main_pins {pin_of $iterm}]
for {set round 1} {$round <= 4} {incr round} {
  estimate_parasitics -placement
  set register_latency [mean_arrival $core_pins]
  set partition_latency [expr {[mean_arrival $part_pins] + $view_latency}]
  set axil_latency [mean_arrival $axil_pins]
  puts [format "cts: round %d, registers %.3f ns, partitions %.3f ns (view %.3f), axil_clk registers %.3f ns" \
    $round $register_latency $partition_latency $view_latency $axil_latency]
  set step 0.09
  set target [expr {max($register_latency, $partition_latency)}]
  set changed 0
  if {$register_latency - $partition_latency > 0.04} {
    set made [delay_side $trunk_first [expr {max(1, int(($register_latency - $partition_latency) / $step))}]]
    set trunk_first [lindex $made end]
    lappend trunk {*}$made
    set changed 1
  } elseif {$partition_latency - $register_latency > 0.04} {
    set register_first [lindex [delay_side $register_first [expr {max(1, int(($partition_latency - $register_latency) / $step))}]] end]
    set changed 1
  }
  if {$target - $axil_latency > 0.04} {
    set axil_first [lindex [delay_side $axil_first [expr {max(1, int(($target - $axil_latency) / $step))}]] end]
    set changed 1
  }
  dict for {side entry} $east_roots {
    lassign $entry side_first pins
    set side_latency [mean_arrival [lmap iterm $pins {pin_of $iterm}]]
    puts [format "cts: round %d, %s registers %.3f ns" $round $side $side_latency]

    # Strengthen a late side's root
    # A side can only be delayed here, so one whose own tree is deeper than
    # the rest gets a stronger root buffer in place of the small one.
    if {$side_latency - $target > 0.04 && [[$side_first getMaster] getName] eq "sg13g2_buf_2"} {
      $side_first swapMaster [[ord::get_db] findMaster sg13g2_buf_8]
      puts "cts: round $round, $side root [$side_first getName] sized up to sg13g2_buf_8"
      set changed 1
    } elseif {$side_latency - $target > 0.04} {
      puts [format "cts: round %d, %s registers stay %.3f ns after the target" $round $side [expr {$side_latency - $target}]]
    }
    if {$target - $side_latency > 0.04} {
      dict set east_roots $side [list [lindex [delay_side $side_first [expr {max(1, int(($target - $side_latency) / $step))}]] end] $pins]
      set changed 1
    }
  }
  if {!$changed} break
  detailed_placement
}
set trunk_nets {}
foreach inst $trunk {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getName] ni $trunk_nets} {
      lappend trunk_nets [$net getName]
    }
  }
}
foreach name $trunk_nets {
  assign_ndr -ndr clock_trunk -net $name
}
puts "cts: trunk of [llength $trunk_nets] nets at double width and spacing"

# Reread the constraints on the built tree
# Port budgets now count from the registers' mean clock arrival.
read_sdc $::env(TOP_FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Repair setup and hold at both corners
repair_design
detailed_placement
estimate_parasitics -placement
repair_timing -setup -skip_last_gasp
if {[remove_buffer_chains]} {
  repair_timing -setup -skip_last_gasp -sequence unbuffer,sizeup,swap,clone,split
}
repair_timing -hold -hold_margin 0.05 -max_buffer_percent 30
detailed_placement
check_placement -verbose

# Report both corners
estimate_parasitics -placement
report_clock_skew
report_worst_slack -max
report_tns
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -digits 3
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -digits 3

save_stage 4_cts.odb
