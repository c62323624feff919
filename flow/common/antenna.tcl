# Antenna margin helpers

# Read every gate pin's worst metal ratio
# check_antennas reports only gates over the limit, and the stricter check of
# the GDS (scripts/check_antenna.sh) reads a gate about 0.5% higher, so the
# verbose report is read to find the gates just under the limit. Returns a
# dict from pin name to {fraction layer ratio master}.
proc antenna_fractions {path} {
  check_antennas -verbose -report_file $path
  set file [open $path]
  set fractions [dict create]
  set pin ""
  set layer ""
  set ratio ""
  set pins 0
  while {[gets $file line] >= 0} {
    if {[regexp {^\s+Pin:\s+(\S+)\s+\((\S+)\)} $line -> pin master]} {
      incr pins
      set layer ""
    } elseif {[regexp {^\s+Layer:\s+(\S+)} $line -> layer]} {
      set ratio ""
    } elseif {[regexp {^\s+Cumulative area ratio:\s+([0-9.eE+-]+)\s*$} $line -> ratio]} {
    } elseif {[regexp {^\s+Required ratio:\s+([0-9.eE+-]+) \(Cumulative area\)} $line -> required]} {
      if {$ratio eq "" || $pin eq "" || $layer eq ""} {
        close $file
        error "antenna: required ratio without its pin, layer or ratio in $path: $line"
      }
      if {[string match *Metal* $layer] && $required > 0} {
        set fraction [expr {$ratio / $required}]
        if {![dict exists $fractions $pin] || $fraction > [lindex [dict get $fractions $pin] 0]} {
          dict set fractions $pin [list $fraction $layer $ratio $master]
        }
      }
      set ratio ""
    }
  }
  close $file
  if {!$pins} {
    error "antenna: no pin in $path"
  }
  return $fractions
}

# List pins at a fraction or more, worst first
proc antenna_pins_over {fractions limit} {
  set over {}
  dict for {pin value} $fractions {
    if {[lindex $value 0] >= $limit} {
      lappend over [list $pin {*}$value]
    }
  }
  return [lsort -real -decreasing -index 1 $over]
}

# Print pins at a fraction or more, worst first
proc antenna_report_over {tag fractions limit} {
  set over [antenna_pins_over $fractions $limit]
  puts "$tag: [llength $over] of [dict size $fractions] gate pins at [format %.2f $limit] of the limit or more"
  foreach item [lrange $over 0 19] {
    lassign $item pin fraction layer ratio master
    puts [format "$tag:   %-60s %-22s %6.2f on %s (%.3f)" $pin $master $ratio $layer $fraction]
  }
  return $over
}

# Find a reported pin in the database
# The report can leave the brackets of an instance name unescaped, so a name
# that is not found is tried again with them escaped.
proc antenna_iterm {pin} {
  set split [string last / $pin]
  set inst_name [string range $pin 0 [expr {$split - 1}]]
  set term [string range $pin [expr {$split + 1}] end]
  set block [ord::get_db_block]
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {[ \\[ ] \\]} $inst_name]]
  }
  if {$inst eq "NULL"} {
    error "antenna: no instance for $pin"
  }
  set iterm [$inst findITerm $term]
  if {$iterm eq "NULL"} {
    error "antenna: no pin $term on [$inst getName]"
  }
  return $iterm
}

# Place a diode beside each listed pin
# repair_antennas inserts nothing at a gate under the limit, even with
# -ratio_margin 10. A gate's diode goes against its cell's east side, and a
# macro pin's goes the given gap outside the macro edge nearest the pin.
proc place_pin_diodes {tag iterms {macro_gap 7.0}} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster sg13g2_antennanp]
  set width [$master getWidth]
  set height [$master getHeight]
  set gap [ord::microns_to_dbu $macro_gap]
  set reach [ord::microns_to_dbu 20.0]
  set added {}
  set count 0
  set placed [dict create]
  foreach iterm $iterms {
    set inst [$iterm getInst]
    set box [$inst getBBox]
    set pin [$iterm getBBox]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    # Skip pins within 20 um of this net's new diode
    set net_name [[$iterm getNet] getName]
    set near 0
    if {[dict exists $placed $net_name]} {
      foreach {dx dy} [dict get $placed $net_name] {
        if {abs($dx - $x) + abs($dy - $y) <= $reach} {
          set near 1
        }
      }
    }
    if {$near} continue
    if {[[$inst getMaster] isBlock]} {
      set nearest ""
      foreach {distance location} [list \
        [expr {$x - [$box xMin]}] [list [expr {[$box xMin] - $gap - $width}] [expr {$y - $height / 2}]] \
        [expr {[$box xMax] - $x}] [list [expr {[$box xMax] + $gap}] [expr {$y - $height / 2}]] \
        [expr {$y - [$box yMin]}] [list [expr {$x - $width / 2}] [expr {[$box yMin] - $gap - $height}]] \
        [expr {[$box yMax] - $y}] [list [expr {$x - $width / 2}] [expr {[$box yMax] + $gap}]]] {
        if {$nearest eq "" || $distance < $nearest} {
          set nearest $distance
          set origin $location
        }
      }
    } else {
      set origin [list [$box xMax] [$box yMin]]
    }
    set diode [odb::dbInst_create $block $master ${tag}_[incr count]]
    $diode setLocation {*}$origin
    $diode setPlacementStatus PLACED
    [$diode findITerm A] connect [$iterm getNet]
    dict lappend placed $net_name {*}$origin
    puts "antenna: $tag $count beside [$inst getName]/[[$iterm getMTerm] getName] on [[$iterm getNet] getName]"
    lappend added $diode
  }
  return $added
}

# Legalize new cells and route their nets again
# Every other placed cell is locked during legalization, and only the new
# cells' nets are ripped up. Pass check 0 while placement blockages stand,
# because check_placement reports them as cells outside the rows.
proc route_new_cells {cells route_args {check 1}} {
  set block [ord::get_db_block]
  global_route -start_incremental
  set new [dict create]
  foreach inst $cells {
    dict set new [$inst getName] 1
  }
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $new [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  if {$check} {
    check_placement -verbose
  }
  global_connect
  set nets {}
  foreach inst $cells {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        lappend nets $net
      }
    }
  }
  foreach net [lsort -unique $nets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental -allow_congestion
  detailed_route {*}$route_args
}

# List unguarded gate pins at a fraction or more
proc antenna_unguarded_over {fractions limit} {
  set pins {}
  foreach item [antenna_pins_over $fractions $limit] {
    set iterm [antenna_iterm [lindex $item 0]]
    if {[antenna_pin_has_diode $iterm]} continue
    lappend pins $iterm
  }
  return $pins
}

# Look for a diode within 20 um on the pin's net
proc antenna_pin_has_diode {iterm} {
  set reach [ord::microns_to_dbu 20.0]
  set box [$iterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  foreach other [[$iterm getNet] getITerms] {
    set inst [$other getInst]
    if {[[$inst getMaster] getName] ne "sg13g2_antennanp"} continue
    set dbox [$inst getBBox]
    set dx [expr {([$dbox xMin] + [$dbox xMax]) / 2}]
    set dy [expr {([$dbox yMin] + [$dbox yMax]) / 2}]
    if {abs($dx - $x) + abs($dy - $y) <= $reach} {
      return 1
    }
  }
  return 0
}
