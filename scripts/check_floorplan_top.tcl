# Top-level floorplan check

set odb [expr {[info exists ::env(TOP_ODB)] ? $::env(TOP_ODB) : "build/fpe_top/3_place.odb"}]
puts "check_floorplan_top: $odb"
read_db $odb
set block [ord::get_db_block]
set failures 0

# Record one result
proc check {ok text} {
  if {$ok} {
    puts "  pass  $text"
  } else {
    puts "  FAIL  $text"
    incr ::failures
  }
}

proc um {value} {
  return [ord::dbu_to_microns $value]
}

proc near {a b tolerance} {
  return [expr {abs($a - $b) <= $tolerance}]
}

# Outline
set die [$block getDieArea]
set width [um [$die dx]]
set height [um [$die dy]]
check [near [expr {$width / $height}] 1.4 0.001] [format "die %.2f x %.2f um, aspect %.4f (1.4)" $width $height [expr {$width / $height}]]

# Partitions, their orientations and the plain channel between them
set parts {}
foreach name {u_part0 u_part1 u_part2 u_part3} {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    check 0 "partition $name exists"
    continue
  }
  dict set parts $name [$inst getBBox]
}
foreach {name orient} {u_part0 R0 u_part1 R0 u_part2 MX u_part3 MX} {
  set inst [$block findInst $name]
  check [expr {[$inst getOrient] eq $orient && [$inst isFixed]}] "$name fixed in $orient (is [$inst getOrient])"
}
set spine_bottom [um [[dict get $parts u_part2] yMax]]
set spine_top [um [[dict get $parts u_part0] yMin]]
check [near [expr {$spine_top - $spine_bottom}] 300.0 0.01] [format "spine %.2f um between the partition rows (300)" [expr {$spine_top - $spine_bottom}]]
foreach {west east} {u_part0 u_part1 u_part2 u_part3} {
  set plain [um [expr {[[dict get $parts $east] xMin] - [[dict get $parts $west] xMax]}]]
  check [expr {$plain <= 30.0}] [format "plain channel %s to %s %.2f um (at most 30)" $west $east $plain]
}

# SRAM orientations
set sram_count 0
foreach inst [$block getInsts] {
  if {![string match RM_IHPSG13_* [[$inst getMaster] getName]]} continue
  incr sram_count
  if {[$inst getOrient] ni {R0 MX} || ![$inst isFixed]} {
    check 0 "[$inst getName] fixed in R0 or MX (is [$inst getOrient])"
  }
}
check [expr {$sram_count == 12}] "12 SRAMs, all fixed in R0 or MX (found $sram_count)"

# Keep-out position and blockages
set keepout {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  dict lappend keepout [[$box getTechLayer] getName] [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}
if {![dict exists $keepout TopMetal2]} {
  check 0 "keep-out obstruction on TopMetal2"
} else {
  lassign [lindex [dict get $keepout TopMetal2] 0] x1 y1 x2 y2
  check [expr {[near [expr {$x2 - $x1}] 150.0 0.01] && [near [expr {$y2 - $y1}] 150.0 0.01]}] [format "keep-out %.2f x %.2f um (150 x 150)" [expr {$x2 - $x1}] [expr {$y2 - $y1}]]
  set block_centre [um [expr {([[dict get $parts u_part0] xMin] + [[dict get $parts u_part1] xMax]) / 2}]]
  set centre_x [expr {($x1 + $x2) / 2}]
  set centre_y [expr {($y1 + $y2) / 2}]
  check [near [expr {$centre_x - $block_centre}] 150.0 0.5] [format "keep-out centre %.2f um east of the partition block's centre (150)" [expr {$centre_x - $block_centre}]]
  check [near $centre_y [expr {($spine_bottom + $spine_top) / 2}] 0.5] [format "keep-out centred in the spine (y %.2f)" $centre_y]
  foreach layer [[[ord::get_db] getTech] getLayers] {
    if {[$layer getType] ne "ROUTING"} continue
    set covered 0
    if {[dict exists $keepout [$layer getName]]} {
      foreach box [dict get $keepout [$layer getName]] {
        lassign $box bx1 by1 bx2 by2
        if {$bx1 <= $x1 && $by1 <= $y1 && $bx2 >= $x2 && $by2 >= $y2} {
          set covered 1
        }
      }
    }
    check $covered "keep-out blocks routing on [$layer getName]"
  }
  set placement 0
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[um [$box xMin]] <= $x1 && [um [$box yMin]] <= $y1 && [um [$box xMax]] >= $x2 && [um [$box yMax]] >= $y2 && ![$blockage isSoft]} {
      set placement 1
    }
  }
  check $placement "keep-out blocks placement"
}

# Pin sides
# Streams and the clock pins enter on the west edge, the stream ports
# within 200 um of the spine; AXI4-Lite, JTAG and scan leave on the south edge.
proc side {bterm} {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set die [$::block getDieArea]
  if {[$box xMin] <= [$die xMin]} { return west }
  if {[$box xMax] >= [$die xMax]} { return east }
  if {[$box yMin] <= [$die yMin]} { return south }
  if {[$box yMax] >= [$die yMax]} { return north }
  return inside
}
set spine_y [expr {($spine_bottom + $spine_top) / 2}]
set misplaced {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
  if {[string match s_axis_* $name] || [string match m_axis_* $name]} {
    set ok [expr {[side $bterm] eq "west" && abs($y - $spine_y) <= 200.0}]
  } elseif {$name in {clk rst_n}} {
    set ok [expr {[side $bterm] eq "west" && $y > $spine_bottom && $y < $spine_top}]
  } elseif {[string match s_axil_* $name] || [string match jtag_* $name] || [string match scan_* $name] || $name in {axil_clk axil_aresetn}} {
    set ok [expr {[side $bterm] eq "south"}]
  } else {
    set ok 0
  }
  if {!$ok} {
    lappend misplaced "$name ([side $bterm])"
  }
}
check [expr {[llength $misplaced] == 0}] "every signal pin on its side[expr {[llength $misplaced] ? ": [lrange $misplaced 0 9]" : ""}]"

# Supply taps
foreach net {VDD VSS} {
  set taps {north 0 south 0}
  set bterm [$block findBTerm $net]
  if {$bterm ne "NULL"} {
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        if {[[$box getTechLayer] getName] ne "TopMetal2"} continue
        if {[$box yMax] >= [$die yMax]} { dict incr taps north }
        if {[$box yMin] <= [$die yMin]} { dict incr taps south }
      }
    }
  }
  check [expr {[dict get $taps north] == 3 && [dict get $taps south] == 3}] "$net taps on TopMetal2: [dict get $taps north] north, [dict get $taps south] south (3 each)"
}

# Supply taps named in the sign-off configuration
set channel [open signoff/fpe_top.toml]
set config [split [read $channel] "\n"]
close $channel
foreach net {VDD VSS} {
  set line [lsearch -inline -glob $config "sources.$net = *"]
  set listed 0
  set bterm [$block findBTerm $net]
  if {$bterm ne "NULL"} {
    foreach pin [$bterm getBPins] {
      set box [$pin getBBox]
      set point [format {["TopMetal2", %.2f, %.2f]} [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
      if {[string first $point $line] >= 0} {
        incr listed
      }
    }
  }
  check [expr {$listed == 6}] "$net power.sources in signoff/fpe_top.toml match the taps ($listed of 6)"
}

# Signal routing layers
set tech [[ord::get_db] getTech]
set top_layer [[$tech findRoutingLayer [$block getMaxRoutingLayer]] getName]
set bottom_layer [[$tech findRoutingLayer [$block getMinRoutingLayer]] getName]
check [expr {$top_layer eq "Metal5" && [$block getMinRoutingLayer] >= 1}] "signal routing on $bottom_layer to $top_layer (Metal1 to Metal5)"
set high 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  foreach guide [$net getGuides] {
    if {[[$guide getLayer] getRoutingLevel] > 5} {
      incr high
    }
  }
}
check [expr {$high == 0}] "no signal guide above Metal5 ($high found)"

if {$failures > 0} {
  puts "check_floorplan_top: FAIL, $failures failed"
  exit 1
}
puts "check_floorplan_top: PASS"
