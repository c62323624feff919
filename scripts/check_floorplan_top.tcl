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
foreach {name orient} {u_part0 MY u_part1 R0 u_part2 R180 u_part3 MX} {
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

# Partition pins on the spine edge and on the top's tracks
# A mirrored partition must still present every pin on the edge that faces
# the spine, with the pin centred on a vertical track of its layer.
foreach name {u_part0 u_part1 u_part2 u_part3} {
  set inst [$block findInst $name]
  set box [dict get $parts $name]
  set spine_edge [expr {[$box yMin] >= [[dict get $parts u_part2] yMax] ? [$box yMin] : [$box yMax]}]
  set off_edge 0
  set off_track 0
  set pins 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    set shape [$iterm getBBox]
    set layer [[lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0] getTechLayer]
    incr pins
    if {[$shape yMin] > $spine_edge || [$shape yMax] < $spine_edge} {
      incr off_edge
    }
    set grid [$block findTrackGrid $layer]
    set centre [expr {([$shape xMin] + [$shape xMax]) / 2}]
    if {$grid eq "NULL" || [lsearch -exact -integer [$grid getGridX] $centre] < 0} {
      incr off_track
    }
  }
  check [expr {$pins > 0 && $off_edge == 0}] "$name has its $pins signal pins on its spine edge ($off_edge elsewhere)"
  check [expr {$off_track == 0}] "$name pins centred on the top's vertical tracks ($off_track off track)"
}

# SRAM orientations
set sram_count 0
set srams {}
foreach inst [$block getInsts] {
  if {![string match RM_IHPSG13_* [[$inst getMaster] getName]]} continue
  incr sram_count
  lappend srams [list $inst [um [[$inst getBBox] yMin]]]
  if {[$inst getOrient] ni {R0 MX} || ![$inst isFixed]} {
    check 0 "[$inst getName] fixed in R0 or MX (is [$inst getOrient])"
  }
}
check [expr {$sram_count == 12}] "12 SRAMs, all fixed in R0 or MX (found $sram_count)"

# SRAM pairs and their pin channels
# Counted from the south, each pair is an MX macro under an R0 one, so that
# both pin edges face the channel between them. Channels of 40 um overflowed
# global routing, so each must be at least 80 um high.
set srams [lmap entry [lsort -real -index 1 $srams] {lindex $entry 0}]
set column_x [um [[[lindex $srams 0] getBBox] xMin]]
set channels {}
for {set index 0} {$index + 1 < [llength $srams]} {incr index 2} {
  set lower [lindex $srams $index]
  set upper [lindex $srams [expr {$index + 1}]]
  set facing [expr {[$lower getOrient] eq "MX" && [$upper getOrient] eq "R0"}]
  set aligned [expr {[um [[$lower getBBox] xMin]] == $column_x && [um [[$upper getBBox] xMin]] == $column_x}]
  set height [um [expr {[[$upper getBBox] yMin] - [[$lower getBBox] yMax]}]]
  lappend channels [format %.2f $height]
  check [expr {$facing && $aligned && $height >= 80.0}] [format "pair %s and %s faces a %.2f um channel at x %.2f" [$lower getName] [$upper getName] $height $column_x]
}

check [expr {[llength [lsort -unique $channels]] == 1}] "every pin channel has the same height ([lsort -unique $channels] um)"

# Gaps between the backs of two pairs
# Pairs stand 10 um apart, back to back, except across the spine corridor.
set gaps {}
for {set index 1} {$index + 1 < [llength $srams]} {incr index 2} {
  set gap [um [expr {[[[lindex $srams [expr {$index + 1}]] getBBox] yMin] - [[[lindex $srams $index] getBBox] yMax]}]]
  if {$gap < 100.0} {
    lappend gaps [format %.2f $gap]
  }
}
check [expr {[llength $gaps] == 4 && [lsort -unique $gaps] eq "10.00"}] "four gaps of 10 um between pairs (found $gaps)"

# Rows between the backs of two pairs
# The gap between two pairs reaches no vertical track, so it holds no rows.
set rows_between 0
for {set index 1} {$index + 1 < [llength $srams]} {incr index 2} {
  set y1 [[[lindex $srams $index] getBBox] yMax]
  set y2 [[[lindex $srams [expr {$index + 1}]] getBBox] yMin]
  if {$y2 - $y1 > [ord::microns_to_dbu 100.0]} continue
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] >= $y1 && [$box yMax] <= $y2 && [$box xMin] < [[[lindex $srams $index] getBBox] xMax] && [$box xMax] > [ord::microns_to_dbu $column_x]} {
      incr rows_between
    }
  }
}
check [expr {$rows_between == 0}] "no rows between the backs of two SRAM pairs ($rows_between found)"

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
  check [near [expr {$block_centre - $centre_x}] 300.0 0.5] [format "keep-out centre %.2f um west of the partition block's centre (300)" [expr {$block_centre - $centre_x}]]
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

# Monitor wiring channel
# A channel 20 um wide runs from the keep-out's east side to the die's east
# edge, centred on the keep-out, with no cells, rows or supply shapes below
# TopMetal1. Routing is blocked on the horizontal layers Metal3 and Metal5
# only, and vertical wiring on Metal2 and Metal4 must cross it.
if {[dict exists $keepout TopMetal2]} {
  set monitor [list $x2 [expr {$centre_y - 10.0}] $width [expr {$centre_y + 10.0}]]
  lassign $monitor mx1 my1 mx2 my2
  proc covers {box x1 y1 x2 y2} {
    lassign $box bx1 by1 bx2 by2
    return [expr {$bx1 <= $x1 + 0.01 && $by1 <= $y1 + 0.01 && $bx2 >= $x2 - 0.01 && $by2 >= $y2 - 0.01}]
  }
  set blocked 0
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {![$blockage isSoft] && [covers [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]] {*}$monitor]} {
      set blocked 1
    }
  }
  check $blocked [format "monitor channel (%.2f, %.2f) to (%.2f, %.2f) blocks placement" {*}$monitor]
  foreach layer {Metal2 Metal3 Metal4 Metal5} {
    set covered 0
    set crossing 0
    if {[dict exists $keepout $layer]} {
      foreach box [dict get $keepout $layer] {
        lassign $box bx1 by1 bx2 by2
        if {[covers $box {*}$monitor]} {
          set covered 1
        }
        if {$bx2 > $mx1 && $bx1 < $mx2 && $by2 > $my1 && $by1 < $my2 && $bx1 >= $x2 - 0.01} {
          set crossing 1
        }
      }
    }
    if {$layer in {Metal3 Metal5}} {
      check $covered "monitor channel blocks routing on $layer"
    } else {
      check [expr {!$crossing}] "monitor channel leaves $layer open for vertical wiring"
    }
  }
  set inside {}
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[um [$box xMax]] > $mx1 && [um [$box xMin]] < $mx2 && [um [$box yMax]] > $my1 && [um [$box yMin]] < $my2} {
      lappend inside [$inst getName]
    }
  }
  check [expr {[llength $inside] == 0}] "no instance in the monitor channel ([llength $inside] found[expr {[llength $inside] ? ": [lrange $inside 0 4]" : ""}])"
  set rows_inside 0
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[um [$box xMax]] > $mx1 && [um [$box xMin]] < $mx2 && [um [$box yMax]] > $my1 && [um [$box yMin]] < $my2} {
      incr rows_inside
    }
  }
  check [expr {$rows_inside == 0}] "no row in the monitor channel ($rows_inside found)"
  set supply_inside 0
  foreach net {VDD VSS} {
    set supply [$block findNet $net]
    if {$supply eq "NULL"} continue
    foreach swire [$supply getSWires] {
      foreach box [$swire getWires] {
        if {[um [$box xMax]] <= $mx1 || [um [$box xMin]] >= $mx2 || [um [$box yMax]] <= $my1 || [um [$box yMin]] >= $my2} continue
        if {[$box isVia]} {
          set via [$box getBlockVia]
          set level [[expr {$via eq "NULL" ? [[$box getTechVia] getBottomLayer] : [$via getBottomLayer]}] getRoutingLevel]
        } else {
          set level [[$box getTechLayer] getRoutingLevel]
        }
        if {$level <= 5} {
          incr supply_inside
        }
      }
    }
  }
  check [expr {$supply_inside == 0}] "no supply shape below TopMetal1 in the monitor channel ($supply_inside found)"
}

# SRAM data inputs driven from their own channel
# Each data input's driver stands in the pin channel between the pair, and
# the tree that feeds it enters the channel at one of its mouths, so that no
# net of these runs across a macro. The first cell of the tree outside the
# channel must stand beside the column, or within 40 um of the channel's
# rows, where the legalizer puts the mouth buffers that do not fit level
# with the channel.
proc inside {inst x1 y1 x2 y2} {
  lassign [$inst getLocation] x y
  return [expr {$x >= $x1 && $x < $x2 && $y >= $y1 && $y < $y2}]
}
proc driver_inst {iterm} {
  foreach other [[$iterm getNet] getITerms] {
    if {[$other isOutputSignal]} {
      return [$other getInst]
    }
  }
  return NULL
}
set margin [ord::microns_to_dbu 40.0]
set in_channel 0
set from_mouth 0
set data_pins 0
for {set index 0} {$index + 1 < [llength $srams]} {incr index 2} {
  set lower [[lindex $srams $index] getBBox]
  set upper [[lindex $srams [expr {$index + 1}]] getBBox]
  set x1 [$lower xMin]
  set x2 [$lower xMax]
  set y1 [$lower yMax]
  set y2 [$upper yMin]
  foreach sram [lrange $srams $index [expr {$index + 1}]] {
    foreach iterm [$sram getITerms] {
      if {![string match {A_DIN\[*} [[$iterm getMTerm] getName]] && ![string match {A_BIST_DIN\[*} [[$iterm getMTerm] getName]]} continue
      if {[$iterm getNet] eq "NULL"} continue
      incr data_pins
      set driver [driver_inst $iterm]
      if {$driver eq "NULL" || ![inside $driver $x1 $y1 $x2 $y2]} continue
      incr in_channel
      set feed $driver
      for {set level 0} {$level < 10 && $feed ne "NULL" && [inside $feed $x1 $y1 $x2 $y2]} {incr level} {
        set input NULL
        foreach candidate [$feed getITerms] {
          if {[$candidate isInputSignal] && [$candidate getNet] ne "NULL"} {
            set input $candidate
          }
        }
        set feed [expr {$input eq "NULL" ? "NULL" : [driver_inst $input]}]
      }
      if {$feed eq "NULL"} continue
      lassign [$feed getLocation] feed_x feed_y
      if {$feed_x < $x1 || $feed_x >= $x2 || ($feed_y >= $y1 - $margin && $feed_y < $y2 + $margin)} {
        incr from_mouth
      }
    }
  }
}
check [expr {$data_pins > 0 && $in_channel == $data_pins}] "SRAM data inputs driven from inside their pin channel ($in_channel of $data_pins)"
check [expr {$from_mouth == $data_pins}] "SRAM data-input trees entering their channel at a mouth ($from_mouth of $data_pins)"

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
