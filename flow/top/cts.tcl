# Top-level clock tree

set corners {slow fast}
source flow/top/load.tcl
source flow/common/chains.tcl
source flow/top/input_hold.tcl
load_stage 3_place.odb
set block [ord::get_db_block]

# Estimate clock wires as the router lays them
# The clock nets route on Metal4 and Metal5 (global route), whose
# resistance per micron is a quarter of Metal2's. The kit's clock wire
# estimate is Metal2's, and on it the tree's long branches read up to 0.5 ns
# slower than on global route in top trial 11, so the pads that balance
# the tree here were sized on delays that the route does not have. The
# estimate is the mean of the two layers, at each corner's capacitance.
foreach corner $corners {
  set_wire_rc -clock -corner $corner -resistance 0.000658 \
    -capacitance [expr {0.000126 * [dict get $::corner_cap_factors $corner]}]
}

# Microns of a location
proc location {object} {
  set box [$object getBBox]
  return [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}
proc pin_of {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Sort the clock sinks
# The partitions' clock pins go on the trunk. The registers, clock gates and
# SRAMs go on the register trees, and the SRAMs join them only after the
# trees are built, so that the builder puts no SRAM on a macro tree of its
# own.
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

# Clock input of a buffer or a clock gate
proc input_of {inst} {
  set pin [$inst findITerm A]
  if {$pin eq "NULL"} {
    set pin [$inst findITerm CLK]
  }
  return $pin
}
proc output_net {inst} {
  return [[$inst getFirstOutput] getNet]
}

# Place the partitions and the keep-out
# The rows are told apart by height and the pairs by x, so that mirrored or
# exchanged partitions are found where they stand.
set partitions {}
foreach iterm $partition_pins {
  lappend partitions [$iterm getInst]
}
set by_height [lmap entry [lsort -real -index 1 [lmap inst $partitions {list $inst [lindex [location $inst] 1]}]] {lindex $entry 0}]
set spine_bottom [tcl::mathfunc::max {*}[lmap inst [lrange $by_height 0 1] {ord::dbu_to_microns [[$inst getBBox] yMax]}]]
set spine_top [tcl::mathfunc::min {*}[lmap inst [lrange $by_height 2 3] {ord::dbu_to_microns [[$inst getBBox] yMin]}]]
set spine_y [expr {($spine_bottom + $spine_top) / 2}]
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getName] eq "TopMetal2"} {
    set keepout [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {ord::dbu_to_microns $value}]
  }
}
lassign $keepout keepout_x1 keepout_y1 keepout_x2 keepout_y2
set mouth_x [expr {$keepout_x1 - 20.0}]
set north_lane [expr {($keepout_y2 + $spine_top) / 2 - $spine_y}]
set south_lane [expr {($spine_bottom + $keepout_y1) / 2 - $spine_y}]

# Find each partition pin's driver site
# The driver stands 12 um off the partition edge that holds the pin.
set sites {}
foreach iterm $partition_pins {
  set inst [$iterm getInst]
  lassign [location $iterm] x y
  set box [$inst getBBox]
  set bottom [ord::dbu_to_microns [$box yMin]]
  set top [ord::dbu_to_microns [$box yMax]]
  set driver_y [expr {abs($y - $bottom) < abs($y - $top) ? $bottom - 12.0 : $top + 12.0}]
  dict set sites [$inst getName] [list $iterm $x $driver_y]
}
set west_x [expr {[tcl::mathfunc::min {*}[lmap {name site} $sites {lindex $site 1}]]}]
set east_x [expr {[tcl::mathfunc::max {*}[lmap {name site} $sites {lindex $site 1}]]}]

# Set the junction and the two splits
# The junction stands midway between the west and east pins, and the two
# splits stand at equal distances either side of it, the east one at the
# keep-out's west mouth. Each split then feeds two arms of equal length: the
# east arms run through the corridors past the keep-out, and the west arms
# run at the same offsets from the spine's centre line.
set junction_x [expr {($west_x + $east_x) / 2}]
if {$junction_x > $mouth_x - 20.0} {
  set junction_x [expr {$mouth_x - 20.0}]
}
set split_offset [expr {$mouth_x - $junction_x}]

# Build the partition trunk
# Each arm is a line from its split to its pin's driver: up or down to its
# lane, along it to the pin's x, and on to the driver. Every arm gets the
# same number of repeaters at the same fractions of its length, so that the
# four arms match at both corners. Repeaters on the trunk stand at most
# trunk_spacing apart.
set trunk_spacing 400.0
set trunk_cell sg13g2_buf_16
set arms {}
set trunk {}
foreach {name site} $sites {
  lassign $site iterm x driver_y
  set north [expr {$driver_y > $spine_y}]
  set lane [expr {$spine_y + ($north ? $north_lane : $south_lane)}]
  set start_x [expr {$x > $junction_x ? $junction_x + $split_offset : $junction_x - $split_offset}]
  set driver [buffer_loads [list $iterm] $trunk_cell $x $driver_y clk_trunk_$name]
  lappend trunk $driver
  dict set arms $name [list $driver $start_x $lane $x $driver_y]
}
set arm_length 0.0
dict for {name arm} $arms {
  lassign $arm driver start_x lane x driver_y
  set arm_length [expr {max($arm_length, abs($lane - $spine_y) + abs($x - $start_x) + abs($driver_y - $lane))}]
}
set arm_repeaters [expr {int(ceil($arm_length / $trunk_spacing)) - 1}]
proc along_arm {start_x lane x driver_y fraction} {
  set legs [list [expr {abs($lane - $::spine_y)}] [expr {abs($x - $start_x)}] [expr {abs($driver_y - $lane)}]]
  set distance [expr {$fraction * [tcl::mathop::+ {*}$legs]}]
  if {$distance <= [lindex $legs 0]} {
    return [list $start_x [expr {$::spine_y + ($lane > $::spine_y ? 1 : -1) * $distance}]]
  }
  set distance [expr {$distance - [lindex $legs 0]}]
  if {$distance <= [lindex $legs 1]} {
    return [list [expr {$start_x + ($x > $start_x ? 1 : -1) * $distance}] $lane]
  }
  set distance [expr {$distance - [lindex $legs 1]}]
  return [list $x [expr {$lane + ($driver_y > $lane ? 1 : -1) * $distance}]]
}
set arm_first {}
dict for {name arm} $arms {
  lassign $arm first start_x lane x driver_y
  for {set index $arm_repeaters} {$index >= 1} {incr index -1} {
    set fraction [expr {double($index) / ($arm_repeaters + 1)}]
    lassign [along_arm $start_x $lane $x $driver_y $fraction] repeater_x repeater_y
    set first [buffer_loads [list [input_of $first]] $trunk_cell $repeater_x $repeater_y clk_trunk_arm]
    lappend trunk $first
  }
  dict set arm_first $name $first
}
set splits {}
foreach side {west east} {
  set firsts {}
  dict for {name first} $arm_first {
    set x [lindex [dict get $sites $name] 1]
    if {($x > $junction_x) == ($side eq "east")} {
      lappend firsts [input_of $first]
    }
  }
  set split_x [expr {$side eq "east" ? $junction_x + $split_offset : $junction_x - $split_offset}]
  set split [buffer_loads $firsts $trunk_cell $split_x $spine_y clk_trunk_$side]
  lappend trunk $split
  lappend splits $split
}
set junction [buffer_loads [lmap split $splits {input_of $split}] $trunk_cell $junction_x $spine_y clk_trunk_junction]
lappend trunk $junction
puts [format "cts: trunk junction at %.0f um, splits %.0f um either side, arms of %.0f um with %d repeaters" \
  $junction_x $split_offset $arm_length $arm_repeaters]

# Repeat the spine from the port to the junction
set port [location [lindex [[$block findBTerm clk] getBPins] 0]]
set port_x [expr {[lindex $port 0] + 50.0}]
set spine_count [expr {int(ceil(($junction_x - $port_x) / $trunk_spacing))}]
set first $junction
set taps [list $junction]
for {set index [expr {$spine_count - 1}]} {$index >= 1} {incr index -1} {
  set x [expr {$port_x + $index * ($junction_x - $port_x) / $spine_count}]
  set first [buffer_loads [list [input_of $first]] $trunk_cell $x $spine_y clk_trunk_spine]
  lappend trunk $first
  lappend taps $first
}
set root [buffer_loads [concat [list [input_of $first]] $register_pins] $trunk_cell $port_x [lindex $port 1] clk_root]
lappend trunk $root

# Root the register trees
# Each region of top registers gets trees of its own, so that no tree's
# box spans a partition. In top run 02 one tree for everything west of the
# keep-out put its branch points inside the partitions; the builder moved
# them to the partitions' edges, and branches of up to 1,370 um ran across.
# The west strip and the SRAM column form the main region, rooted at the
# port. The spine west of the keep-out gets a region rooted at its
# registers' centre, and the registers east of the keep-out, on either side
# of the monitor channel, get a region for each side rooted at the corridor
# mouths. The spine and east roots take the clock from the nearest output
# of a spine repeater or of the junction, so that their clock comes down
# the trunk. On the junction's input alone, their net ran from the spine's
# registers to the mouths, and the builder's repair put 0.97 ns of
# repeaters on it in front of the north region.
# A region has two roots: one for its clock gates and one for its free
# registers. A gated register is clocked through its gate's own tree, so
# its gate must be clocked earlier than the free registers by that tree's
# delay, and with both on one tree the free leaves took over 4,000 pads.
# The roots are small buffers outside the tree
# builder's list, which skips a net that one of its own buffers already
# drives; each is later delayed on its own to the partitions' flops.
proc is_gate {iterm} {
  return [string match sg13g2_slgcp_* [[[$iterm getInst] getMaster] getName]]
}
proc root_region {region pins site source} {
  set gate_pins [lmap iterm $pins {expr {[is_gate $iterm] ? $iterm : [continue]}}]
  set free_pins [lmap iterm $pins {expr {[is_gate $iterm] ? [continue] : $iterm}}]
  set roots {}
  foreach {kind loads} [list gates $gate_pins free $free_pins] {
    if {![llength $loads]} continue
    set root [buffer_loads $loads sg13g2_buf_2 {*}$site clk_${kind}_$region]
    if {$source ne "NULL"} {
      [input_of $root] connect $source
    }
    dict set roots $kind $root
  }
  puts "cts: $region region with [llength $gate_pins] clock gates and [llength $free_pins] free clock pins"
  return $roots
}

# Run a line of trunk buffers to an east region
# The east regions' sinks stand up to 900 um east of the corridor mouth,
# and the builder's trees, with a buffer every 100 um, took about 0.13 ns
# for every 100 um there, which left the north gates' registers 0.77 ns
# later than the partitions' flops. Each kind of sink there hangs instead
# on a line of trunk buffers along its lane, at most express_spacing apart,
# at the buffer nearest to it. The line's nets stay off the builder's list,
# so there only the nets behind the gates get trees.
set express_spacing 300.0
proc express_region {region pins lane source} {
  set gate_pins [lmap iterm $pins {expr {[is_gate $iterm] ? $iterm : [continue]}}]
  set free_pins [lmap iterm $pins {expr {[is_gate $iterm] ? [continue] : $iterm}}]
  set roots {}
  foreach {kind loads} [list gates $gate_pins free $free_pins] {
    if {![llength $loads]} continue
    set east [tcl::mathfunc::max {*}[lmap iterm $loads {lindex [location $iterm] 0}]]
    set count [expr {max(1, int(ceil(($east - $::mouth_x) / $::express_spacing)))}]
    set step [expr {($east - $::mouth_x) / $count}]
    set assigned [lrepeat $count {}]
    foreach iterm $loads {
      set index [expr {min($count - 1, max(0, int(round(([lindex [location $iterm] 0] - $::mouth_x) / $step))))}]
      lset assigned $index [concat [lindex $assigned $index] [list $iterm]]
    }
    set next {}
    for {set index [expr {$count - 1}]} {$index >= 0} {incr index -1} {
      set group [concat [lindex $assigned $index] $next]
      if {![llength $group]} continue
      set repeater [buffer_loads $group sg13g2_buf_16 [expr {$::mouth_x + $index * $step}] $lane clk_express_${kind}_$region]
      set next [list [input_of $repeater]]
      puts "cts: $region $kind line buffer [$repeater getName] drives [llength $group] pins"
    }
    [input_of $repeater] connect $source
    lappend ::express_nets {*}[lmap iterm [concat $gate_pins $free_pins] {$iterm getNet}]
    dict set roots $kind $repeater
  }
  puts "cts: $region region with [llength $gate_pins] clock gates and [llength $free_pins] free clock pins on lines"
  return $roots
}

set partition_west [tcl::mathfunc::min {*}[lmap inst $partitions {ord::dbu_to_microns [[$inst getBBox] xMin]}]]
set region_pins {main {} spine {} north {} south {}}
foreach iterm $register_pins {
  lassign [location $iterm] x y
  if {$x < $partition_west} {
    dict lappend region_pins main $iterm
  } elseif {$x < $keepout_x1} {
    dict lappend region_pins spine $iterm
  } elseif {$y > $spine_y} {
    dict lappend region_pins north $iterm
  } else {
    dict lappend region_pins south $iterm
  }
}
set region_roots {}
set express_nets {}
dict for {region pins} $region_pins {
  if {![llength $pins]} continue
  set mean_x [expr {[tcl::mathop::+ {*}[lmap iterm $pins {lindex [location $iterm] 0}]] / [llength $pins]}]
  switch $region {
    main {set site [list $port_x [expr {$spine_y + 10.0}]]}
    spine {set site [list $mean_x [expr {$spine_y + 10.0}]]}
    north {set site [list $mouth_x [expr {$spine_y + $north_lane + 10.0}]]}
    south {set site [list $mouth_x [expr {$spine_y + $south_lane - 10.0}]]}
  }
  set source NULL
  if {$region ne "main"} {
    set distances [lmap tap $taps {expr {abs([lindex [location $tap] 0] - [lindex $site 0]) + abs([lindex [location $tap] 1] - [lindex $site 1])}}]
    set tap [lindex $taps [lsearch -exact $distances [tcl::mathfunc::min {*}$distances]]]
    set source [output_net $tap]
    puts "cts: $region region takes its clock from [$tap getName]"
  }
  if {$region in {north south}} {
    dict set region_roots $region [express_region $region $pins [lindex $site 1] $source]
  } else {
    dict set region_roots $region [root_region $region $pins $site $source]
  }
}

# Root the register clock
# Roots at the port start the axil_clk trees, so that their delay is set in
# front of the trees.
set axil_net [[$block findBTerm axil_clk] getNet]
set axil_loads {}
foreach iterm [$axil_net getITerms] {
  if {[$iterm isInputSignal]} {
    lappend axil_loads $iterm
  }
}
set axil_port [location [lindex [[$block findBTerm axil_clk] getBPins] 0]]
dict set region_roots axil [root_region axil $axil_loads [list [lindex $axil_port 0] [expr {[lindex $axil_port 1] + 20.0}]] NULL]

# Find the gated nets
# A clock gate is a sink of its region's tree, and the net behind it gets a
# tree of its own, which the builder makes only for a listed net.
proc gated_nets {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {![string match *lgcp* [[$inst getMaster] getName]]} continue
    set gated [output_net $inst]
    if {$gated ne "NULL"} {
      lappend found $gated {*}[gated_nets $gated]
    }
  }
  return $found
}
set tree_nets {}
dict for {region roots} $region_roots {
  if {$region in {north south}} continue
  dict for {kind root} $roots {
    lappend tree_nets [output_net $root]
  }
}
set gated {}
foreach net [concat $tree_nets [lsort -unique $express_nets]] {
  lappend gated {*}[gated_nets $net]
}
puts "cts: [llength $gated] gated clock nets"

# Rename gated nets with escaped indices
# The tree builder reads -clk_nets as a list, which drops the escapes of a
# name such as u_drain.g_capture\[0\].u_gate.gclk and then finds no net.
foreach net $gated {
  if {[string first "\\" [$net getName]] >= 0} {
    $net rename [string map {"\\\[" _ "\\\]" _} [$net getName]]
  }
}

# Route the trunk at double width and spacing
# The rule is assigned once the trunk is balanced.
create_ndr -name clock_trunk \
  -width {Metal2 0.4 Metal3 0.4 Metal4 0.4 Metal5 0.4} \
  -spacing {Metal2 0.42 Metal3 0.42 Metal4 0.42 Metal5 0.42}
detailed_placement

# Build the register trees
# The kit's fanout limit of 8 binds the tree too. Leaves take six sinks, which
# leaves room for an SRAM's two clock pins.
# The builder's obstruction model merges the four partitions, the keep-out
# and the monitor channel into one box, and moved every branch point of the
# spine, north and south trees to its west or east edge (x 1434 or 3909 um),
# up to 1,500 um from the sinks; the repair then strung up to 80 repeaters on
# a gated tree. It is therefore turned off, and detailed placement moves a
# branch point that lands on a macro to the nearest free row.
lappend tree_nets {*}$gated [[$block findBTerm jtag_tck] getNet]
clock_tree_synthesis -clk_nets [lmap net $tree_nets {$net getName}] -root_buf sg13g2_buf_16 \
  -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
  -sink_clustering_enable -sink_clustering_size 6 -sink_clustering_max_diameter 60 \
  -distance_between_buffers 100 -apply_ndr none -repair_clock_nets -no_obstruction_aware

# Collect the leaves of the register trees
# A leaf is a net that reaches register or SRAM clock pins. Each belongs to
# the region of its root and to a group, the gate whose tree clocks it or
# free. The trunk, the roots and the gates' own trees have no leaves.
proc region_leaves {} {
  set leaves {}
  dict for {region roots} $::region_roots {
    dict for {kind root} $roots {
      set queue [list [output_net $root] free]
      while {[llength $queue]} {
        set queue [lassign $queue net group]
        set sinks {}
        foreach iterm [$net getITerms] {
          if {![$iterm isInputSignal]} continue
          set inst [$iterm getInst]
          set master [[$inst getMaster] getName]
          if {![string match sg13g2_buf_* $master] && ![is_gate $iterm]} {
            lappend sinks [pin_of $iterm]
          } elseif {[$inst getFirstOutput] ne "NULL" && [output_net $inst] ne "NULL"} {
            lappend queue [output_net $inst] [expr {[is_gate $iterm] ? [$inst getName] : $group}]
          }
        }
        if {[llength $sinks]} {
          dict set leaves [$net getName] [list $region $group $sinks]
        }
      }
    }
  }
  return $leaves
}

# Hang each SRAM on its wrapper's free leaf
# Each clock pin joins the nearest free leaf of clk, with room under the
# fanout limit, that clocks a register of its own wrapper (the read flag),
# so that the macro is clocked with the capture registers behind the
# wrapper's gate. A leaf behind the gate would stop the macro's clock, and
# the gates' own leaves run early by the gated tree's delay. Where the
# wrapper's leaves are full, the nearest free leaf of clk serves.
set free_leaves {}
dict for {net entry} [region_leaves] {
  lassign $entry region group sinks
  if {$region ne "axil" && $group eq "free"} {
    dict set free_leaves $net $sinks
  }
}
foreach iterm $sram_pins {
  set sram [$iterm getInst]
  set wrapper [string range [$sram getName] 0 end-[string length .u_sram]]
  set pin [location $iterm]
  set best NULL
  foreach pattern [list $wrapper.* *] {
    set best_distance 1e9
    dict for {net sinks} $free_leaves {
      set leaf [$block findNet $net]
      if {[llength [$leaf getITerms]] - 1 >= 8} continue
      foreach sink $sinks {
        if {![string match $pattern $sink]} continue
        set clock [[$block findInst [file dirname $sink]] findITerm [file tail $sink]]
        set distance [expr {hypot([lindex [location $clock] 0] - [lindex $pin 0], [lindex [location $clock] 1] - [lindex $pin 1])}]
        if {$distance < $best_distance} {
          set best $leaf
          set best_distance $distance
        }
      }
    }
    if {$best ne "NULL"} break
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
  set net [output_net $inst]
  if {$net eq "NULL"} continue
  set loads [lsearch -all -inline -not -exact [$net getITerms] [$inst getFirstOutput]]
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
# ahead of the balancing below, which measures their delay. The repair
# takes every clock net and stops on a dont-touch net, so the repeaters it
# puts on the trunk, whose spacing is set above, are removed again: those
# whose nearest driver up the net is the port or a trunk buffer.
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] 1
}
repair_clock_nets -max_wire_length 300
set trunk_names [lmap inst $trunk {$inst getName}]
set on_trunk {}
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]]} continue
  set driver $inst
  while {![dict exists $before [$driver getName]]} {
    set source [[input_of $driver] getNet]
    set upstream NULL
    foreach iterm [$source getITerms] {
      if {[$iterm isOutputSignal]} {
        set upstream [$iterm getInst]
      }
    }
    if {$upstream eq "NULL"} break
    set driver $upstream
  }
  if {$upstream eq "NULL" ? [$source getName] eq [$clock_net getName] : [$driver getName] in $trunk_names} {
    lappend on_trunk [$inst getName]
  }
}
puts "cts: [llength $on_trunk] repair buffers on the trunk removed"
if {[llength $on_trunk]} {
  remove_buffers {*}[lmap name $on_trunk {sta::find_instance $name}]
}
detailed_placement

# Clock arrival of a pin at each corner
# The figure is midway between the early and the late arrival, which
# leaves out the derates.
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
proc arrival {pin} {
  set vertex [lindex [[sta::find_pin $pin] vertices] 0]
  dict for {clock corners} [::clock_arrival::at_vertex $vertex rise 1] {
    if {$clock in {clk axil_clk}} {
      return [list [sta::time_sta_ui [dict get $corners slow]] [sta::time_sta_ui [dict get $corners fast]]]
    }
  }
  return {}
}

# Delay a branch by buffers in front of its first cell
# The buffers stand beside that cell, so that the branch takes no detour.
proc pad_branch {first count cell name} {
  set made {}
  for {set index 0} {$index < $count} {incr index} {
    lassign [location $first] x y
    set first [buffer_loads [list [input_of $first]] $cell $x $y $name]
    lappend made $first
  }
  return $made
}

# Read the partition's internal latency
# The view gives its flops' earliest and latest clock arrival behind the
# pin at each corner.
proc view_latency {corner} {
  set view [open $::part_views/fpe_part_$corner.lib]
  set text [read $view]
  close $view
  if {![regexp {pin\("clk"\).*?min_clock_tree_path.*?values\("([-0-9.]+)"\).*?max_clock_tree_path.*?values\("([-0-9.]+)"\)} $text -> early late]} {
    error "cts: no clock latency for clk in $::part_views/fpe_part_$corner.lib"
  }
  return [list $early $late]
}
set view_slow [view_latency slow]
set view_fast [view_latency fast]
puts [format "cts: partition view latency %.3f to %.3f ns at slow, %.3f to %.3f ns at fast" {*}$view_slow {*}$view_fast]

# Mean clock arrival of a set of leaves
# Each leaf counts once for each of its sinks. Returns the slow and the fast
# figure.
proc leaf_mean {leaves leaf_times} {
  set slow 0.0
  set fast 0.0
  set count 0
  dict for {net entry} $leaves {
    if {![dict exists $leaf_times $net]} continue
    set sinks [llength [lindex $entry 2]]
    set slow [expr {$slow + $sinks * [lindex [dict get $leaf_times $net] 0]}]
    set fast [expr {$fast + $sinks * [lindex [dict get $leaf_times $net] 1]}]
    incr count $sinks
  }
  return [list [expr {$slow / max($count, 1)}] [expr {$fast / max($count, 1)}] $count]
}

# Balance the tree to the partitions' flops
# The partition arms are brought to their latest, and every top sink to the
# mean of the partitions' flop window. In the first round each root, of
# gates and of free registers, is delayed until its latest group meets that
# mean: the latest gate's registers, or the 95th percentile of free leaves.
# Later rounds pad each gate's clock pin until its registers' mean meets
# it, or until its latest leaf is gated_margin past it, each early free
# leaf, and, once its gate is matched, each gated leaf that is still early
# by more than gated_margin. Every step aims at the same fixed mean, so
# that an overshoot is not passed on to other groups. Only delay can be
# added, and a group that is already later than the partitions is
# reported. The steps are a pad buffer's delay at the slow corner, and
# counts are rounded down unless the remainder passes 70% of a step.
set leaf_cell sg13g2_buf_2
set root_cell sg13g2_buf_4
set leaf_step 0.11
set root_step 0.13
set threshold 0.035
proc pads {deficit step} {
  return [expr {max(0, int(floor($deficit / $step + 0.3)))}]
}
set gated_margin 0.1

# Pad a leaf
# A repeater that drives sinks and other branches as well would delay those
# branches too, so the sinks first get a buffer of their own, which counts
# as the first pad. Returns the number of cells.
proc pad_leaf {net sinks count} {
  set leaf [$::block findNet $net]
  set driver [lindex [lmap iterm [$leaf getITerms] {expr {[$iterm isOutputSignal] ? [$iterm getInst] : [continue]}}] 0]
  set loads [lmap iterm [$leaf getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  set added 0
  if {[llength $loads] > [llength $sinks]} {
    set sink_pins [lmap iterm $loads {expr {[pin_of $iterm] in $sinks ? $iterm : [continue]}}]
    set centre [list [expr {[tcl::mathop::+ {*}[lmap iterm $sink_pins {lindex [location $iterm] 0}]] / [llength $sink_pins]}] \
      [expr {[tcl::mathop::+ {*}[lmap iterm $sink_pins {lindex [location $iterm] 1}]] / [llength $sink_pins]}]]
    set driver [buffer_loads $sink_pins sg13g2_buf_4 {*}$centre clk_leaf_pad]
    incr count -1
    incr added
  }
  pad_branch $driver $count $::leaf_cell clk_leaf_pad
  return [expr {$added + $count}]
}

set part_pins [lmap iterm $partition_pins {pin_of $iterm}]
set pad_counts {arm 0 root 0 gate 0 gated 0 leaf 0}
for {set round 1} {$round <= 6} {incr round} {
  estimate_parasitics -placement
  set changed 0

  # Match the arms
  sta::worst_slack_cmd max
  set arm_arrivals {}
  foreach pin $part_pins {
    dict set arm_arrivals [file dirname $pin] [arrival $pin]
  }
  set latest_arm [tcl::mathfunc::max {*}[lmap {name times} $arm_arrivals {lindex $times 0}]]
  dict for {name times} $arm_arrivals {
    lassign $times slow fast
    puts [format "cts: round %d, %s clock pin %.3f ns slow, %.3f ns fast" $round $name $slow $fast]
    set count [pads [expr {$latest_arm - $slow}] $root_step]
    if {$latest_arm - $slow > $threshold && $count > 0} {
      set made [pad_branch [dict get $arm_first $name] $count $root_cell clk_trunk_pad]
      dict set arm_first $name [lindex $made end]
      lappend trunk {*}$made
      dict incr pad_counts arm $count
      set changed 1
    }
  }
  set target [expr {[tcl::mathop::+ {*}[lmap {name times} $arm_arrivals {lindex $times 0}]] / 4 + ([lindex $view_slow 0] + [lindex $view_slow 1]) / 2}]
  set target_fast [expr {[tcl::mathop::+ {*}[lmap {name times} $arm_arrivals {lindex $times 1}]] / 4 + ([lindex $view_fast 0] + [lindex $view_fast 1]) / 2}]
  puts [format "cts: round %d, partition flops centred at %.3f ns slow, %.3f ns fast" $round $target $target_fast]

  # Measure every leaf and group
  # A group is a gate with its registers, or a free leaf.
  set leaves [region_leaves]
  set leaf_times {}
  sta::worst_slack_cmd max
  dict for {net entry} $leaves {
    set times [arrival [lindex $entry 2 0]]
    if {[llength $times]} {
      dict set leaf_times $net $times
    }
  }
  set groups {}
  dict for {net entry} $leaves {
    lassign $entry region group
    if {$group eq "free"} {
      if {[dict exists $leaf_times $net]} {
        dict set groups $region free $net [dict get $leaf_times $net]
      }
    } elseif {![dict exists $groups $region gates $group]} {
      set mean [leaf_mean [dict filter $leaves script {other item} {expr {[lindex $item 1] eq $group}}] $leaf_times]
      dict set groups $region gates $group [lrange $mean 0 1]
    }
  }
  set padded 0
  dict for {region kinds} $groups {
    dict for {kind members} $kinds {
      set slow [lmap {name times} $members {lindex $times 0}]
      set sorted [lsort -real $slow]
      set latest [lindex $sorted [expr {$kind eq "free" ? int(0.95 * ([llength $sorted] - 1)) : "end"}]]
      puts [format "cts: round %d, %s %s %d groups from %.3f to %.3f ns slow, reference %.3f ns" \
        $round $region $kind [llength $sorted] [lindex $sorted 0] [lindex $sorted end] $latest]
      if {$latest - $target > $threshold} {
        puts [format "cts: round %d, %s %s is %.3f ns later than the partitions" $round $region $kind [expr {$latest - $target}]]
      }

      # Delay the root
      if {$round == 1} {
        set count [pads [expr {$target - $latest}] $root_step]
        if {$target - $latest > $threshold && $count > 0} {
          set root [dict get $region_roots $region $kind]
          dict set region_roots $region $kind [lindex [pad_branch $root $count $root_cell clk_root_pad] end]
          dict incr pad_counts root $count
          set changed 1
        }
        continue
      }

      # Delay each early gate
      # A gate's pads stand in front of its clock pin, so that they clock
      # only that gate.
      if {$kind eq "gates"} {
        dict for {gate times} $members {
          set gate_leaves [dict filter $leaves script {other item} {expr {[lindex $item 1] eq $gate}}]
          set latest [tcl::mathfunc::max {*}[lmap {net entry} $gate_leaves {
            expr {[dict exists $leaf_times $net] ? [lindex [dict get $leaf_times $net] 0] : [continue]}
          }]]
          set deficit [expr {min($target - [lindex $times 0], $target + $gated_margin - $latest)}]
          set count [pads $deficit $leaf_step]
          if {$deficit > $threshold && $count > 0} {
            pad_branch [$block findInst $gate] $count $leaf_cell clk_gate_pad
            incr padded $count
            dict incr pad_counts gate $count
            continue
          }

          # Delay the early leaves of a matched gate
          # The builder's gated trees spread up to 0.3 ns, and a leaf that is
          # early by more than gated_margin sets the window's early edge.
          dict for {net entry} $gate_leaves {
            if {![dict exists $leaf_times $net]} continue
            set deficit [expr {$target - [lindex [dict get $leaf_times $net] 0]}]
            set count [pads $deficit $leaf_step]
            if {$deficit <= $gated_margin || $count == 0} continue
            set added [pad_leaf $net [lindex $entry 2] $count]
            incr padded $added
            dict incr pad_counts gated $added
          }
        }
        continue
      }

      # Delay each early free leaf
      dict for {net times} $members {
        set deficit [expr {$target - [lindex $times 0]}]
        set count [pads $deficit $leaf_step]
        if {$deficit <= $threshold || $count == 0} continue
        set added [pad_leaf $net [lindex [dict get $leaves $net] 2] $count]
        incr padded $added
        dict incr pad_counts leaf $added
      }
    }
  }
  if {$padded} {
    set changed 1
  }
  puts "cts: round $round, $padded buffers in front of gates and early leaves"
  if {!$changed} break
  detailed_placement
}
puts "cts: pads [join [lmap {kind count} $pad_counts {format "%s %d" $kind $count}] {, }]"

# Route the trunk at double width and spacing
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
# The stream inputs get their hold delay at each capture register's own
# input first, so that the general repair puts none on their shared nets.
repair_design
detailed_placement
estimate_parasitics -placement
repair_timing -setup -skip_last_gasp
if {[remove_buffer_chains]} {
  repair_timing -setup -skip_last_gasp -sequence unbuffer,sizeup,swap,clone,split
}
repair_input_hold 0.1 placement 3
repair_sram_hold 0.1 placement 3
repair_timing -hold -hold_margin 0.05 -max_buffer_percent 30
detailed_placement

# Repair setup again on the legalized cells
# Legalizing the repairs and the hold buffers cost up to 0.18 ns on the
# drain's converter paths, which ended at -0.28 ns against -0.10 ns before.
# This pass aims 0.1 ns above zero, so that the next legalization leaves
# them met.
estimate_parasitics -placement
repair_timing -setup -skip_last_gasp -setup_margin 0.1
detailed_placement

# Delay input-port registers that still miss setup
# An input's budget counts from the registers' mean clock arrival, and the
# 5% derates take about 0.35 ns of it at 3.5 ns of insertion, which the
# placement's ideal clocks do not show. A register that still misses from
# an input port gets pads in front of its own clock pin, as long as the
# paths that it launches keep 0.2 ns over the added delay. The endpoints
# are read out before the search from each clock pin, because a new search
# frees the paths of the last one and reading them then crashes the tool.
estimate_parasitics -placement
set pad_delay 0.09
set late_cells {}
foreach path [find_timing_paths -path_delay max -group_path_count 100 -endpoint_path_count 1 -slack_max 0] {
  if {[llength [get_ports -quiet [get_full_name [get_property $path startpoint]]]]} {
    lappend late_cells [get_cells -of_objects [get_property $path endpoint]] [get_property $path slack]
  }
}
set late_registers {}
foreach {cell slack} $late_cells {
  # Leave partitions and SRAMs to the trunk: a pad at a partition's clock
  # pin drives its whole tree and moved u_part1's flops 1.4 ns late
  if {[[[sta::sta_to_db_inst $cell] getMaster] isBlock]} {
    puts [format "cts: %s misses %.3f ns from an input, left to the trunk" [get_full_name $cell] $slack]
    continue
  }
  set clock_pin [get_pins -of_objects $cell -filter "is_clock"]
  set launched [lindex [find_timing_paths -from $clock_pin -path_delay max] 0]
  set room [expr {$launched eq "" ? 1e9 : [get_property $launched slack]}]
  lappend late_registers [list [get_full_name $cell] $slack $room [get_full_name $clock_pin] [location [sta::sta_to_db_inst $cell]]]
}
foreach entry $late_registers {
  lassign $entry register slack room clock_pin site
  set count [expr {int(ceil((0.03 - $slack) / $pad_delay))}]
  if {$count > 2 || $room < $count * 0.1 + 0.2} {
    puts [format "cts: %s misses %.3f ns from an input, no room for pads" $register $slack]
    continue
  }
  for {set index 0} {$index < $count} {incr index} {
    set pin [sta::find_pin $clock_pin]
    insert_buffer -buffer_cell $leaf_cell -net [get_full_name [get_nets -of_objects $pin]] -load_pins [list $pin] \
      -location $site -buffer_name clk_input_pad -net_name clk_input_pad_net
  }
  puts [format "cts: %s misses %.3f ns from an input, %d pads at its clock pin" $register $slack $count]
}

# Repair hold once more
detailed_placement
estimate_parasitics -placement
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
