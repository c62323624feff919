# Partition floorplan and scan check

set database [expr {[info exists ::env(PART_DB)] ? $::env(PART_DB) : "build/fpe_part/3_place.odb"}]
set settings_file [expr {[info exists ::env(PART_SETTINGS)] ? $::env(PART_SETTINGS) : "flow/part/config.mk"}]
set failures 0

proc check {condition message} {
  if {[uplevel 1 [list expr $condition]]} {
    puts "pass: $message"
  } else {
    puts "FAIL: $message"
    incr ::failures
  }
}

# read the settings
set settings {}
set file [open $settings_file]
foreach line [split [read $file] "\n"] {
  if {[regexp {^export\s+(\w+)\s*\??=\s*(.*)$} $line -> name value]} {
    dict set settings $name [string trim $value]
  }
}
close $file
proc setting {name} {
  return [expr {[dict exists $::settings $name] ? [dict get $::settings $name] : ""}]
}
puts "check: settings from $settings_file"
check {[setting PART_CORE_UM] eq "1187.04 1186.92"} "frozen core of 1187.04 x 1186.92 um ([setting PART_CORE_UM])"
check {[setting MIN_ROUTING_LAYER] in {Metal1 Metal2} && [setting MAX_ROUTING_LAYER] eq "Metal4"} \
  "signal routing from [setting MIN_ROUTING_LAYER] to [setting MAX_ROUTING_LAYER], within Metal1 to Metal4"
check {[setting PDN_PIN_LAYER] eq "Metal5"} "supply pins on [setting PDN_PIN_LAYER]"
check {[setting PIN_EDGE] eq "south"} "signal pins on the [setting PIN_EDGE] edge"
check {[setting SCAN_CHAINS] == 2} "[setting SCAN_CHAINS] scan chains"

# open the database
puts "check: database $database"
read_db $database
set block [ord::get_db_block]
set units [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set core [$block getCoreArea]
set row_height 3.78

# frozen outline
set die_width [expr {[$die dx] / $units}]
set die_height [expr {[$die dy] / $units}]
check {abs($die_width - 1202.40) < 0.005 && abs($die_height - 1202.04) < 0.005} \
  [format "frozen outline, %.2f x %.2f um" $die_width $die_height]

# square core at its utilization
set width [expr {[$core dx] / $units}]
set height [expr {[$core dy] / $units}]
check {abs($width - $height) <= $row_height} [format "square core, %.2f x %.2f um" $width $height]
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isFiller]} {
    set area [expr {$area + [$master getWidth] * [$master getHeight] / $units / $units}]
  }
}
# The outline is frozen, so the clock gates' smaller netlist fills less of
# it; the lower bound only flags a netlist that lost whole units.
set utilization [expr {100.0 * $area / $width / $height}]
check {$utilization >= 50.0 && $utilization <= 65.0} [format "utilization %.1f%%, within 50 to 65%%" $utilization]

# signal pins in the middle third of the south edge, clock at its centre
set low [expr {[$die xMin] + [$die dx] / 3.0}]
set high [expr {[$die xMin] + 2.0 * [$die dx] / 3.0}]
set centre [expr {[$die xMin] + [$die dx] / 2.0}]
set misplaced {}
set clock_offset ""
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
      if {[$box yMin] != [$die yMin] || $x < $low || $x > $high || $layer ni {Metal1 Metal2 Metal3 Metal4}} {
        lappend misplaced "[$bterm getName] ($layer at [format %.2f [expr {$x / $units}]] um)"
      }
      if {[$bterm getName] eq "clk"} {
        set clock_offset [expr {abs($x - $centre) / $units}]
      }
    }
  }
}
check {![llength $misplaced]} "signal pins on Metal1 to Metal4 in the south edge's middle third[expr {[llength $misplaced] ? ", not [lrange $misplaced 0 4]" : ""}]"
check {$clock_offset ne "" && $clock_offset <= 0.48} "clock pin at the edge's centre (off by $clock_offset um)"

# supply pins on Metal5 only
foreach name {VDD VSS} {
  set bterm [$block findBTerm $name]
  set layers {}
  if {$bterm ne "NULL"} {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend layers [[$box getTechLayer] getName]
      }
    }
  }
  set layers [lsort -unique $layers]
  check {$layers eq "Metal5"} "$name pins on [expr {[llength $layers] ? $layers : {no layer}}]"
}

# every flop is a scan flop with SCE on scan_en
set enable [[$block findBTerm scan_en] getNet]
set flops {}
set plain {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_sdf* $master]} {
    lappend flops $inst
  } elseif {[regexp {^sg13g2_df|^sg13g2_dl} $master]} {
    lappend plain [$inst getName]
  }
}
check {![llength $plain]} "no flop or latch left outside scan[expr {[llength $plain] ? ", but [lrange $plain 0 4]" : ""}]"

# Whether a net carries scan_en, straight or through buffers
proc carries_enable {net} {
  for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq "scan_en"} {
        return 1
      }
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL" || ![regexp {^sg13g2_buf} [[$driver getMaster] getName]]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}

# Follow a net, through buffers and the scan_en gates at the scan outputs,
# to the scan inputs and scan outputs it feeds.
proc scan_loads {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[string match sg13g2_sdf* $master] && $pin eq "SCD"} {
      lappend found $inst
    } elseif {[regexp {^sg13g2_(buf|dlygate)} $master]} {
      set output [[$inst getFirstOutput] getNet]
      if {$output ne "NULL"} {
        lappend found {*}[scan_loads $output]
      }
    } elseif {[regexp {^sg13g2_and2_} $master] && $pin in {A B}} {
      set other [[$inst findITerm [expr {$pin eq "A" ? "B" : "A"}]] getNet]
      set output [[$inst getFirstOutput] getNet]
      if {$output ne "NULL" && [carries_enable $other]} {
        lappend found {*}[scan_loads $output]
      }
    }
  }
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      lappend found [$bterm getName]
    }
  }
  return $found
}

# Collect the scan flops whose SCE a net reaches through buffers.
proc enable_loads {net} {
  set found {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_sdf* $master] && [[$iterm getMTerm] getName] eq "SCE"} {
      lappend found $inst
    } elseif {[regexp {^sg13g2_(buf|dlygate)} $master] && ![$iterm isOutputSignal]} {
      lappend found {*}[enable_loads [[$inst getFirstOutput] getNet]]
    }
  }
  return $found
}
check {[llength [enable_loads $enable]] == [llength $flops]} \
  "scan_en reaches SCE of [llength [enable_loads $enable]] of [llength $flops] scan flops"

# Net that feeds a clock through its gates
proc clock_root {net} {
  while {1} {
    set gate NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [string match sg13g2_*lgcp_* [[[$iterm getInst] getMaster] getName]]} {
        set gate [$iterm getInst]
      }
    }
    if {$gate eq "NULL"} {
      return $net
    }
    set net [[$gate findITerm CLK] getNet]
  }
}

# trace the chains when stitched
set stitched [expr {[llength $flops] && [[[lindex $flops 0] findITerm SCD] getNet] ne "NULL"}]
if {!$stitched} {
  puts "check: chains not stitched yet, [llength $flops] scan flops"
} else {
  set on_chain 0
  set lengths {}
  for {set chain 0} {$chain < [setting SCAN_CHAINS]} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set length 0
    set clocks {}
    set end ""
    while {1} {
      set loads [scan_loads $net]
      if {[llength $loads] != 1} {
        check 0 "chain $chain stops after $length flops at [$net getName] with [llength $loads] scan loads"
        break
      }
      set next [lindex $loads 0]
      if {[string match scan_out* $next]} {
        set end $next
        break
      }
      set clocks [lsort -unique [concat $clocks [[clock_root [[$next findITerm CLK] getNet]] getName]]]
      set net [[$next findITerm Q] getNet]
      incr length
      if {$length > [llength $flops]} {
        check 0 "chain $chain loops"
        break
      }
    }
    check {$end eq "scan_out\[$chain\]" && [llength $clocks] == 1} \
      "chain $chain runs from scan_in\[$chain\] to $end through $length flops on clock $clocks"
    incr on_chain $length
    lappend lengths $length
  }
  check {$on_chain == [llength $flops]} "chains hold $on_chain of [llength $flops] scan flops"
  check {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] <= 1 + [llength $flops] / 100} \
    "chains balanced ($lengths)"
}

if {$failures} {
  puts "check: $failures failed"
  exit 1
}
puts "check: floorplan and scan targets met"
