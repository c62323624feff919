# Antenna guards at the macro edges

# Give the partition's inputs a gate area
# The partition's abstract carries no antenna values, so check_antennas
# read its inputs as no gate at all and never judged the top metal joined
# to them. Each input takes the smallest input gate area in the cell
# library (sg13g2_stdcell, 0.0975 um2), which no gate behind a pin
# undercuts, so the top's ratio reads at or above the true one.
proc annotate_part_antennas {} {
  set master [[ord::get_db] findMaster fpe_part]
  set annotated 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] in {POWER GROUND}} continue
    if {[$mterm hasDefaultAntennaModel]} continue
    [$mterm createDefaultAntennaModel] addGateAreaEntry 0.0975
    incr annotated
  }
  puts "diodes: $annotated partition inputs given a gate area"
}

# List the pins that need a diode beside them
# These are every input of a partition or an SRAM, and every gate that a
# partition output drives. Neither abstract shows the metal and gates
# inside the macro, and an SRAM's own wire takes up to 41% of the antenna
# limit, which the repair's margin does not cover. The SRAMs' diodes go in
# only at the final stage: placed at global route, 283 of them along each
# SRAM's pin edge pushed the mouth buffers and hold delays up to 300 um
# away, and SRAM inputs read up to 12.6 ns of slew after repair.
proc guard_pins {{srams 1}} {
  set pins {}
  foreach inst [$::block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    if {!$srams && [$master getName] ne "fpe_part"} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      if {[$iterm isInputSignal]} {
        lappend pins $iterm
      } elseif {[$master getName] eq "fpe_part"} {
        foreach load [$net getITerms] {
          set load_master [[$load getInst] getMaster]
          if {[$load isInputSignal] && ![$load_master isBlock] && [$load_master getName] ne "sg13g2_antennanp"} {
            lappend pins $load
          }
        }
      }
    }
  }
  return $pins
}

proc box_centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Pair each diode with the guarded pin nearest to it on its net
# Repair and hold buffers split nets after the diodes go in and leave a
# diode on the driver's side. Placing a second diode at each such pin put
# 1,435 more cells into the SRAM pin rows in the first trial, whose global
# route then detoured SRAM input nets of up to 0.87 pF. So each diode is
# paired with its pin before repair and moved to the pin's net after it.
proc pair_guard_diodes {srams} {
  set guarded [dict create]
  foreach iterm [guard_pins $srams] {
    dict set guarded $iterm 1
  }
  set reach [ord::microns_to_dbu 20.0]
  set pairs {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] ne "sg13g2_antennanp"} continue
    set diode [$inst findITerm A]
    set net [$diode getNet]
    if {$net eq "NULL"} continue
    lassign [box_centre [$inst getBBox]] x y
    set best ""
    set best_distance $reach
    foreach iterm [$net getITerms] {
      if {![dict exists $guarded $iterm]} continue
      lassign [box_centre [$iterm getBBox]] px py
      set distance [expr {abs($px - $x) + abs($py - $y)}]
      if {$distance <= $best_distance} {
        set best $iterm
        set best_distance $distance
      }
    }
    if {$best ne ""} {
      lappend pairs [list $diode $best]
    }
  }
  puts "diodes: [llength $pairs] diodes paired with the pins they guard"
  return $pairs
}

# Move each paired diode to its pin's net
proc rehome_guard_diodes {pairs} {
  set moved 0
  foreach pair $pairs {
    lassign $pair diode guarded
    set net [$guarded getNet]
    if {$net eq "NULL" || $net eq [$diode getNet]} continue
    $diode disconnect
    $diode connect $net
    incr moved
  }
  puts "diodes: $moved diodes moved to the net of the pin they guard"
}

# Place a diode beside each guarded pin that has none
# A pin counts as guarded when a diode on its own net lies within 20 um.
# A macro pin's diode goes just
# outside the macro edge that the pin lies on, 7 um out at an SRAM so that
# it clears the route stage's keep-out for repair diodes; a gate's diode
# goes against the cell's east side. Returns the new diodes.
proc place_guard_diodes {tag srams} {
  set master [[ord::get_db] findMaster sg13g2_antennanp]
  set width [$master getWidth]
  set height [$master getHeight]
  set reach [ord::microns_to_dbu 20.0]
  set added {}
  set count 0
  foreach iterm [guard_pins $srams] {
    set net [$iterm getNet]
    lassign [box_centre [$iterm getBBox]] x y
    set guarded 0
    foreach other [$net getITerms] {
      if {[[[$other getInst] getMaster] getName] ne "sg13g2_antennanp"} continue
      lassign [box_centre [[$other getInst] getBBox]] dx dy
      if {abs($dx - $x) + abs($dy - $y) <= $reach} {
        set guarded 1
        break
      }
    }
    if {$guarded} continue

    set inst [$iterm getInst]
    set box [$inst getBBox]
    if {[[$inst getMaster] isBlock]} {
      set gap [ord::microns_to_dbu [expr {[[$inst getMaster] getName] eq "fpe_part" ? 2.0 : 7.0}]]
      set edges [list \
        west [expr {$x - [$box xMin]}] [list [expr {[$box xMin] - $gap - $width}] [expr {$y - $height / 2}]] \
        east [expr {[$box xMax] - $x}] [list [expr {[$box xMax] + $gap}] [expr {$y - $height / 2}]] \
        south [expr {$y - [$box yMin]}] [list [expr {$x - $width / 2}] [expr {[$box yMin] - $gap - $height}]] \
        north [expr {[$box yMax] - $y}] [list [expr {$x - $width / 2}] [expr {[$box yMax] + $gap}]]]
      set nearest ""
      foreach {side distance location} $edges {
        if {$nearest eq "" || $distance < $nearest} {
          set nearest $distance
          set origin $location
        }
      }
    } else {
      set origin [list [$box xMax] [$box yMin]]
    }
    set diode [odb::dbInst_create $::block $master ${tag}_[incr count]]
    $diode setLocation {*}$origin
    $diode setPlacementStatus PLACED
    [$diode findITerm A] connect $net
    lappend added $diode
  }
  puts "diodes: $count diodes placed beside guarded pins ($tag)"
  return $added
}
