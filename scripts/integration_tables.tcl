# Integration tables from a layout

# Inputs come from the environment. TABLE_ODB is the layout and TABLE_OUT
# the reStructuredText file to write. TABLE_IR names sign-off's ir folder,
# whose segment currents give each supply pin's current. TABLE_LIBS,
# TABLE_SPEF and TABLE_SDC give the clock arrival at every macro clock pin
# for one corner, named by TABLE_CORNER. TABLE_LEF names the level's
# abstract, whose obstructions are listed.
foreach name {TABLE_ODB TABLE_OUT} {
  if {![info exists ::env($name)]} {
    puts "integration_tables: FAIL $name is not set"
    exit 1
  }
}

# Fail on any missing input
proc need {path} {
  if {![file exists $path]} {
    puts "integration_tables: FAIL missing $path"
    exit 1
  }
  return $path
}

# Read the layout, with the corner's libraries first when clocks are wanted
set timed [info exists ::env(TABLE_LIBS)]
if {$timed} {
  foreach library $::env(TABLE_LIBS) {
    read_liberty [need $library]
  }
}
read_db [need $::env(TABLE_ODB)]
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set width [expr {double([$die xMax]) / $units}]
set height [expr {double([$die yMax]) / $units}]
puts [format "integration_tables: %s, %s, die %.2f x %.2f um" $::env(TABLE_ODB) [$block getName] $width $height]

# Convert database units to microns
proc um {value} {
  return [expr {double($value) / $::units}]
}

# Name the die edge that a pin box touches
proc edge_of {box} {
  if {[$box xMin] == [$::die xMin]} {
    return west
  }
  if {[$box xMax] == [$::die xMax]} {
    return east
  }
  if {[$box yMin] == [$::die yMin]} {
    return south
  }
  if {[$box yMax] == [$::die yMax]} {
    return north
  }
  return inside
}

# Write one list-table
proc write_table {out title header rows} {
  puts $out ".. list-table:: $title"
  puts $out "   :header-rows: 1"
  puts $out ""
  foreach row [concat [list $header] $rows] {
    set first 1
    foreach cell $row {
      puts $out [string trimright [expr {$first ? "   * - $cell" : "     - $cell"}]]
      set first 0
    }
  }
  puts $out ""
}

# Group signal pins by bus
set buses {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set bus $name
  set bit ""
  regexp {^(.*)\[(\d+)\]$} $name -> bus bit
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set edge [edge_of $box]
      set along [expr {$edge in {west east} ? [um [expr {([$box yMin] + [$box yMax]) / 2}]] : [um [expr {([$box xMin] + [$box xMax]) / 2}]]}]
      dict lappend buses $bus [list [string tolower [$bterm getIoType]] $edge [[$box getTechLayer] getName] $along $bit]
    }
  }
}

# Summarize each bus: direction, bits, edge, layers and span along the edge
set signal_rows {}
dict for {bus pins} $buses {
  set directions [lsort -unique [lmap pin $pins {lindex $pin 0}]]
  set edges [lsort -unique [lmap pin $pins {lindex $pin 1}]]
  set layers [lsort -unique [lmap pin $pins {lindex $pin 2}]]
  set positions [lsort -real [lmap pin $pins {lindex $pin 3}]]
  set low [lindex $positions 0]
  set high [lindex $positions end]
  set axis [expr {[lindex $edges 0] in {west east} ? "y" : "x"}]
  set count [llength $pins]
  set pitch ""
  if {$count == 1} {
    set span [format "%s %.2f" $axis $low]
  } elseif {$count <= 4} {
    set span [join [lmap pin [lsort -real -index 3 $pins] {format {%s %.2f ([%s])} $axis [lindex $pin 3] [lindex $pin 4]}] ", "]
  } else {
    set span [format "%s %.2f to %.2f" $axis $low $high]
    set pitch [format "%.2f" [expr {($high - $low) / ($count - 1)}]]
  }
  lappend signal_rows [list [lindex $edges 0] $low [list "``$bus``" [join $directions ", "] $count [join $edges ", "] [join $layers ", "] $span $pitch]]
}
set signal_rows [lmap row [lsort -real -index 1 $signal_rows] {lindex $row 2}]
set signal_rows [lsort -command {apply {{a b} {
  set order {west south east north inside}
  return [expr {[lsearch $order [lindex $a 3]] - [lsearch $order [lindex $b 3]]}]
}}} $signal_rows]
puts "integration_tables: [dict size $buses] signal buses, [llength [concat {*}[dict values $buses]]] pins"

# Collect the supply pins
set supply_pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend supply_pins [list [$bterm getName] [[$box getTechLayer] getName] [edge_of $box] \
        [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
    }
  }
}
puts "integration_tables: [llength $supply_pins] supply pin shapes"

# Sum the current that reaches each supply pin's metal from the layer below
# The solver's sources sit on the pins, so the via currents under a pin's
# outline carry all of that pin's current.
set pin_current {}
if {[info exists ::env(TABLE_IR)]} {
  foreach net [lsort -unique [lmap pin $supply_pins {lindex $pin 0}]] {
    set path [need [file join $::env(TABLE_IR) $net.current.csv]]
    puts "integration_tables: reading $path"
    set in [open $path]
    gets $in
    while {[gets $in line] >= 0} {
      lassign [split $line ,] layer0 x0 y0 layer1 x1 y1 current
      if {$layer0 eq $layer1} {
        continue
      }
      set index 0
      foreach pin $supply_pins {
        lassign $pin pin_net layer edge px1 py1 px2 py2
        if {$pin_net eq $net && $layer in [list $layer0 $layer1] \
            && $x0 >= $px1 && $x0 <= $px2 && $y0 >= $py1 && $y0 <= $py2 \
            && $x1 >= $px1 && $x1 <= $px2 && $y1 >= $py1 && $y1 <= $py2} {
          set sum [expr {[dict exists $pin_current $index] ? [dict get $pin_current $index] : 0.0}]
          dict set pin_current $index [expr {$sum + $current}]
        }
        incr index
      }
    }
    close $in
  }
}

# Tabulate the supply pins
# A pin on the die edge is a tap and gets a row of its own. Shapes inside
# the outline are grouped by net, layer and size.
set has_current [info exists ::env(TABLE_IR)]
set groups {}
set index 0
foreach pin $supply_pins {
  lassign $pin net layer edge x1 y1 x2 y2
  set size [format "%.2f x %.2f" [expr {$x2 - $x1}] [expr {$y2 - $y1}]]
  set key [expr {$edge eq "inside" ? [list $net $layer $edge $size] : [list $net $layer $edge $size $index]}]
  dict lappend groups $key [list [expr {($x1 + $x2) / 2}] [expr {($y1 + $y2) / 2}] $index]
  incr index
}
set supply_rows {}
dict for {key shapes} $groups {
  lassign $key net layer edge size
  set row [list $net $layer $edge [llength $shapes]]
  foreach axis {0 1} {
    set values [lsort -real [lmap shape $shapes {lindex $shape $axis}]]
    set low [lindex $values 0]
    set high [lindex $values end]
    if {$high - $low < 0.01} {
      lappend row [format "%.2f" $low]
    } else {
      lappend row [format "%.2f to %.2f" $low $high]
    }
  }
  lappend row $size
  if {$has_current} {
    set total 0.0
    set found 0
    foreach shape $shapes {
      if {[dict exists $pin_current [lindex $shape 2]]} {
        set total [expr {$total + [dict get $pin_current [lindex $shape 2]]}]
        set found 1
      }
    }
    if {$found} {
      lappend row [format "%.1f" [expr {1000 * $total}]]
    } else {
      lappend row "none found"
    }
  }
  lappend supply_rows $row
}
set supply_rows [lsort -index 0 [lsort -index 2 [lsort -dictionary -index 4 $supply_rows]]]
set supply_header [list Net Layer Edge Shapes "Centre x (um)" "Centre y (um)" "Size (um)"]
if {$has_current} {
  lappend supply_header "Current (mA)"
}

# Group the layout's routing obstructions by outline
proc obstruction_rows {boxes} {
  set outlines {}
  foreach box $boxes {
    lassign $box layer x1 y1 x2 y2
    dict lappend outlines [format "%.3f, %.3f to %.3f, %.3f" $x1 $y1 $x2 $y2] $layer
  }
  set rows {}
  dict for {outline layers} $outlines {
    lappend rows [list $outline [join $layers ", "]]
  }
  return $rows
}
set obstructions {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  lappend obstructions [list [[$box getTechLayer] getName] [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}
puts "integration_tables: [llength $obstructions] routing obstructions in the layout"

# Read the abstract's obstructions
set abstract {}
if {[info exists ::env(TABLE_LEF)]} {
  set in [open [need $::env(TABLE_LEF)]]
  set in_obs 0
  set layer ""
  while {[gets $in line] >= 0} {
    if {[regexp {^\s*OBS\s*$} $line]} {
      set in_obs 1
    } elseif {$in_obs && [regexp {^\s*END\s*$} $line]} {
      set in_obs 0
    } elseif {$in_obs && [regexp {LAYER\s+(\S+)} $line -> layer]} {
    } elseif {$in_obs && [regexp {RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> x1 y1 x2 y2]} {
      lappend abstract [list $layer $x1 $y1 $x2 $y2]
    }
  }
  close $in
  puts "integration_tables: [llength $abstract] obstructions in $::env(TABLE_LEF)"
}

# Time the macro clock pins
set clock_rows {}
if {$timed} {
  read_spef [need $::env(TABLE_SPEF)]
  set ::env(SIGNOFF_MODE) func
  set ::clock_tree_built 1
  read_sdc [need $::env(TABLE_SDC)]
  set_propagated_clock [all_clocks]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "is_register_clock"] {
      lappend clock_rows [list "``[get_full_name $pin]``" \
        [format "%.2f" [get_property $pin arrival_min_rise]] [format "%.2f" [get_property $pin arrival_max_rise]]]
    }
  }
  set clock_rows [lsort -index 0 $clock_rows]
  puts "integration_tables: [llength $clock_rows] macro clock pins timed"
}

# Write the tables
file mkdir [file dirname $::env(TABLE_OUT)]
set out [open $::env(TABLE_OUT) w]
write_table $out "Signal pins of [$block getName]" [list Port Dir Bits Edge Layer "Position (um)" "Mean pitch (um)"] $signal_rows
write_table $out "Supply pins of [$block getName]" $supply_header $supply_rows
if {[llength $obstructions]} {
  write_table $out "Routing obstructions in the layout of [$block getName]" [list "Outline (um)" Layers] [obstruction_rows $obstructions]
}
if {[llength $abstract]} {
  write_table $out "Obstructions in the abstract of [$block getName]" [list "Outline (um)" Layers] [obstruction_rows $abstract]
}
if {$timed} {
  write_table $out "Clock arrival at the macro clock pins, $::env(TABLE_CORNER)" \
    [list Pin "Early (ns)" "Late (ns)"] $clock_rows
}
close $out
puts "integration_tables: wrote $::env(TABLE_OUT)"
