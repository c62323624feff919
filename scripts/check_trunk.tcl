# Clock trunk check
#
# Reads a routed database and the parasitics of its slow corner, finds the
# nets routed under the non-default rule clock_trunk, and fails unless
#   - at least MIN_NETS such nets exist,
#   - every routed segment of them is at least twice its layer's default
#     width, except the router's tapers: a segment of at most TAPER_UM with
#     one end within 2 um of one of the net's pins,
#   - the average current C * V * f, times FACTOR, stays within LIMIT of the
#     technology LEF's DCCURRENTDENSITY on every segment and every via.
# C is the net's total capacitance from the parasitics, V the fast corner's
# supply (the highest), f the clock frequency.
#
# Environment: TRUNK_ODB (a database, or a DEF with CELL_LEF), TRUNK_SPEF, TRUNK_LIBS (Liberty files for the
# cells and macros the net reaches), TECH_LEF; optional TRUNK_RULE
# (clock_trunk), MIN_NETS (4), FREQ_MHZ (140), VDD (1.32), FACTOR (1.25),
# LIMIT (0.6), TAPER_UM (5.0).

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc fail {message} {
  puts "trunk: FAIL, $message"
  exit 1
}

foreach name {TRUNK_ODB TRUNK_SPEF TRUNK_LIBS TECH_LEF} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
foreach path [concat $::env(TRUNK_ODB) $::env(TRUNK_SPEF) $::env(TRUNK_LIBS) $::env(TECH_LEF)] {
  if {![file exists $path]} {
    fail "$path does not exist"
  }
}
set rule_name [setting TRUNK_RULE clock_trunk]
set min_nets [setting MIN_NETS 4]
set freq [expr {[setting FREQ_MHZ 140.0] * 1e6}]
set vdd [setting VDD 1.32]
set factor [setting FACTOR 1.25]
set limit [setting LIMIT 0.6]
set taper_um [setting TAPER_UM 5.0]

# DC current limits of the technology LEF: mA per um of width on routing
# layers, mA per cut on cut layers
set lef [open $::env(TECH_LEF)]
set text [read $lef]
close $lef
set density {}
set layer ""
foreach line [split $text "\n"] {
  if {[regexp {^\s*LAYER\s+(\S+)} $line -> name]} {
    set layer $name
  } elseif {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $layer} {
    set layer ""
  } elseif {$layer ne "" && [regexp {DCCURRENTDENSITY\s+AVERAGE\s+([0-9.eE+-]+)} $line -> value]} {
    dict set density $layer $value
  }
}
if {![dict size $density]} {
  fail "no DCCURRENTDENSITY in $::env(TECH_LEF)"
}

# Read the design and its parasitics
foreach library $::env(TRUNK_LIBS) {
  read_liberty $library
}
if {[file extension $::env(TRUNK_ODB)] eq ".def"} {
  # a DEF, as the self-test's cases, reads over the technology and cell LEFs
  if {![info exists ::env(CELL_LEF)] || ![file exists $::env(CELL_LEF)]} {
    fail "a DEF needs CELL_LEF"
  }
  read_lef $::env(TECH_LEF)
  read_lef $::env(CELL_LEF)
  read_def $::env(TRUNK_ODB)
} else {
  read_db $::env(TRUNK_ODB)
}
read_spef $::env(TRUNK_SPEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set nets {}
foreach net [$block getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule ne "NULL" && [$rule getName] eq $rule_name} {
    lappend nets $net
  }
}
puts "trunk: [llength $nets] nets under $rule_name in $::env(TRUNK_ODB)"
if {[llength $nets] < $min_nets} {
  fail "[llength $nets] nets under the rule $rule_name, expected at least $min_nets"
}

set failures 0
set worst_wire 0.0
set worst_via 0.0
set total_length 0.0
set narrow_length 0.0
foreach net $nets {
  set name [$net getName]
  set sta_net [sta::find_net $name]
  if {$sta_net eq "NULL"} {
    fail "net $name is not in the timing network"
  }
  set cap [$sta_net capacitance [sta::cmd_scene] max]
  if {$cap <= 0.0} {
    fail "net $name has no capacitance; are the parasitics read?"
  }
  # current in mA: farad * volt * hertz = ampere
  set current [expr {$cap * $vdd * $freq * 1000.0 * $factor}]
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    fail "net $name has no routed wire"
  }
  # the net's pin boxes, grown by 2 um
  set grow [expr {2 * $dbu}]
  set pins {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    lappend pins [list [expr {[$box xMin] - $grow}] [expr {[$box yMin] - $grow}] [expr {[$box xMax] + $grow}] [expr {[$box yMax] + $grow}]]
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      set box [$bpin getBBox]
      lappend pins [list [expr {[$box xMin] - $grow}] [expr {[$box yMin] - $grow}] [expr {[$box xMax] + $grow}] [expr {[$box yMax] + $grow}]]
    }
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set layer NULL
  set width 0
  set previous {}
  set op [$decoder next]
  while {$op != $odb::dbWireDecoder_END_DECODE} {
    if {$op == $odb::dbWireDecoder_PATH || $op == $odb::dbWireDecoder_JUNCTION || $op == $odb::dbWireDecoder_SHORT
        || $op == $odb::dbWireDecoder_VWIRE} {
      set layer [$decoder getLayer]
      set width [$layer getWidth]
      set previous {}
    } elseif {$op == $odb::dbWireDecoder_RULE} {
      set width [[$decoder getRule] getWidth]
    } elseif {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
      set point [lrange [$decoder getPoint] 0 1]
      set layer [$decoder getLayer]
      if {[llength $previous]} {
        set length [expr {(abs([lindex $point 0] - [lindex $previous 0]) + abs([lindex $point 1] - [lindex $previous 1])) / double($dbu)}]
        if {$length > 0} {
          set layer_name [$layer getName]
          set total_length [expr {$total_length + $length}]
          if {$width < 2 * [$layer getWidth]} {
            set narrow_length [expr {$narrow_length + $length}]
            set at_pin 0
            foreach box $pins {
              foreach end [list $point $previous] {
                lassign $end x y
                if {$x >= [lindex $box 0] && $x <= [lindex $box 2] && $y >= [lindex $box 1] && $y <= [lindex $box 3]} {
                  set at_pin 1
                }
              }
            }
            if {!$at_pin || $length > $taper_um} {
              puts [format "trunk: %s: %.1f um on %s at %.2f um, under twice %.2f um, from (%.2f, %.2f) to (%.2f, %.2f)" \
                $name $length $layer_name [expr {$width / double($dbu)}] [expr {[$layer getWidth] / double($dbu)}] \
                [expr {[lindex $previous 0] / double($dbu)}] [expr {[lindex $previous 1] / double($dbu)}] \
                [expr {[lindex $point 0] / double($dbu)}] [expr {[lindex $point 1] / double($dbu)}]]
              incr failures
            }
          }
          if {![dict exists $density $layer_name]} {
            fail "no DC current limit for $layer_name"
          }
          set ratio [expr {$current / ($width / double($dbu)) / [dict get $density $layer_name]}]
          set worst_wire [expr {max($worst_wire, $ratio)}]
          if {$ratio > $limit} {
            puts [format "trunk: %s: %.3f mA on %s at %.2f um is %.0f%% of its DC limit" $name $current $layer_name \
              [expr {$width / double($dbu)}] [expr {100 * $ratio}]]
            incr failures
          }
        }
      }
      set previous $point
    } elseif {$op == $odb::dbWireDecoder_VIA || $op == $odb::dbWireDecoder_TECH_VIA} {
      set via [expr {$op == $odb::dbWireDecoder_VIA ? [$decoder getVia] : [$decoder getTechVia]}]
      set cuts {}
      foreach box [$via getBoxes] {
        set box_layer [$box getTechLayer]
        if {$box_layer ne "NULL" && [$box_layer getType] eq "CUT"} {
          dict incr cuts [$box_layer getName]
        }
      }
      dict for {cut count} $cuts {
        if {![dict exists $density $cut]} {
          fail "no DC current limit for $cut"
        }
        set ratio [expr {$current / $count / [dict get $density $cut]}]
        set worst_via [expr {max($worst_via, $ratio)}]
        if {$ratio > $limit} {
          puts [format "trunk: %s: %.3f mA through %d cut(s) of %s is %.0f%% of its DC limit" $name $current $count $cut \
            [expr {100 * $ratio}]]
          incr failures
        }
      }
      # the path goes on from the via's point on the other layer
      set layer [$decoder getLayer]
    }
    set op [$decoder next]
  }
  puts [format "trunk: %s: %.3f pF, %.3f mA with the factor %.2f" $name [expr {$cap * 1e12}] $current $factor]
}
if {$total_length <= 0.0} {
  fail "no routed segment found on the trunk nets"
}
puts [format "trunk: %.0f um of trunk, %.1f um under double width (tapers at pins of up to %.1f um allowed)" \
  $total_length $narrow_length $taper_um]
puts [format "trunk: worst current density %.1f%% of the DC limit on wires, %.1f%% on vias, limit %.0f%%" \
  [expr {100 * $worst_wire}] [expr {100 * $worst_via}] [expr {100 * $limit}]]
if {$failures} {
  fail "$failures segments or vias break the rules"
}
puts "trunk: PASS"
exit 0
