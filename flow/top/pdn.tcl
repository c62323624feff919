# Top-level power grid

source flow/top/load.tcl
load_stage 2_1_floorplan.odb
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set top_metal1 [$tech findLayer TopMetal1]
set top_metal2 [$tech findLayer TopMetal2]

# Connect supplies
# The SRAM array supply VDDARRAY! runs on VDD.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Convert between microns and database units
proc dbu {value} {
  return [ord::microns_to_dbu $value]
}
proc um {value} {
  return [ord::dbu_to_microns $value]
}

# Add a supply shape that pdngen treats as an existing grid
proc add_shape {net layer x1 y1 x2 y2} {
  set swire [odb::dbSWire_create [$::block findNet $net] ROUTED]
  odb::dbSBox_create $swire $layer [dbu $x1] [dbu $y1] [dbu $x2] [dbu $y2] STRIPE
}

# Find the keep-out from its TopMetal2 obstruction
set keepout {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] eq $top_metal2} {
    set keepout [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
  }
}
if {$keepout eq ""} {
  error "pdn: no keep-out obstruction on TopMetal2"
}
lassign $keepout keepout_x1 keepout_y1 keepout_x2 keepout_y2
set core [$block getCoreArea]
lassign [list [um [$core xMin]] [um [$core yMin]] [um [$core xMax]] [um [$core yMax]]] core_x1 core_y1 core_x2 core_y2
set die [$block getDieArea]
set die_x2 [um [$die xMax]]
set die_y2 [um [$die yMax]]

# Strap and ring sizes
# Each net gets a strap every 50 um on both top metals, so supply straps
# alternate every 25 um. The slots are placed so that the keep-out edges fall
# in the middle of a gap, which puts a VDD and a VSS slot centre 12.5 um and
# 37.5 um outside each edge. The keep-out rings are 10 um wide. The TopMetal2
# straps are 16 um wide, which leaves 9 um between nets against TM2.bR's 5 um
# and keeps the layer's density near 64%, under the kit's global 70%.
set strap_width 10.0
set tm2_strap_width 16.0
set strap_pitch 50.0
set ring_width 10.0
set ring_spacing 5.0
set ring_offset 5.0
set tm1_offset [expr {fmod($keepout_x1 - 12.5 - $core_x1, $strap_pitch)}]
set tm2_offset [expr {fmod($keepout_y1 - 12.5 - $core_y1, $strap_pitch)}]

# Ring around the keep-out
# The straps that the keep-out cuts end on two rings formed on the strap slots
# next to it. VDD takes the inner slot on the west and south sides and the
# outer one on the east and north sides, VSS the others, so each ring closes
# on its own net where the two top metals cross.
set near 17.5
set far 42.5
foreach {net west east south north} [list \
    VDD [expr {$keepout_x1 - $near}] [expr {$keepout_x2 + $far - $strap_width}] \
        [expr {$keepout_y1 - $near}] [expr {$keepout_y2 + $far - $strap_width}] \
    VSS [expr {$keepout_x1 - $far}] [expr {$keepout_x2 + $near - $strap_width}] \
        [expr {$keepout_y1 - $far}] [expr {$keepout_y2 + $near - $strap_width}]] {
  set top [expr {$north + $strap_width}]
  set right [expr {$east + $strap_width}]
  add_shape $net $top_metal1 $west $south [expr {$west + $strap_width}] $top
  add_shape $net $top_metal1 $east $south $right $top
  add_shape $net $top_metal2 $west $south $right [expr {$south + $strap_width}]
  add_shape $net $top_metal2 $west $north $right $top
}

# Partition straps
# Each partition gets its own TopMetal1 straps on the same slots as the core
# straps, which carry its current down to its Metal5 supply pins. They carry
# the whole supply from the taps to the spine, so they are 20 um wide, which
# leaves 5 um between nets. The top routes no signal over a partition.
set part_strap_width 20.0
set part_offsets {}
set part_straps {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fpe_part"} continue
  set box [$inst getBBox]
  set x1 [um [$box xMin]]
  set x2 [um [$box xMax]]
  set offset [expr {fmod($core_x1 + $tm1_offset - $x1 + 10 * $strap_pitch, $strap_pitch)}]
  dict set part_offsets [$inst getName] $offset
  foreach {net shift} {VDD 0.0 VSS 25.0} {
    for {set x [expr {$x1 + $offset - $part_strap_width / 2 + $shift}]} {$x + $part_strap_width <= $x2} {set x [expr {$x + $strap_pitch}]} {
      lappend part_straps [list $net $x [um [$box yMin]] [um [$box yMax]]]
    }
  }
}

# Core grid
# Every core TopMetal1 strap takes a via stack down to each Metal1 rail, and
# the stack blocks Metal2 to Metal5 across the strap's width. These straps
# are therefore 2.2 um wide, which costs the bus gap and the pin channels
# about 9% of their vertical tracks. The partitions carry their own wide ones.
define_pdn_grid -name core -voltage_domains CORE -starts_with POWER
add_pdn_ring -grid core -layers {TopMetal2 TopMetal1} -widths $ring_width -spacings $ring_spacing -core_offsets $ring_offset
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch $strap_pitch -offset $tm1_offset -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal2 -width $tm2_strap_width -pitch $strap_pitch -offset $tm2_offset -extend_to_core_ring
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# SRAM grid
define_pdn_grid -name sram -macro -cells $sram_masters -voltage_domains CORE -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width 3.0 -pitch 30.0 -offset 10.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

# Partition grid
foreach name [dict keys $part_offsets] {
  define_pdn_grid -name $name -macro -instances $name -voltage_domains CORE -starts_with POWER -grid_over_boundary
  add_pdn_stripe -grid $name -layer TopMetal1 -width $part_strap_width -pitch $strap_pitch -offset [dict get $part_offsets $name]
  add_pdn_connect -grid $name -layers {Metal5 TopMetal1}
  add_pdn_connect -grid $name -layers {TopMetal1 TopMetal2}
}

# Join the keep-out ring
define_pdn_grid -name drawn -existing
add_pdn_connect -grid drawn -layers {TopMetal1 TopMetal2}

# Build the grid
pdngen
pdngen -reset

# Supply taps
# Three VDD and three VSS taps sit on each of the north and south edges, at
# the centres of the thirds of the partition block, which draws nearly all
# the current. At each site three TopMetal1 jumpers per net run from the die
# edge over the rings into the partition below, on top of that partition's
# own straps, VDD west of the site centre and VSS east of it. A TopMetal2
# stub over each group of jumpers at the die edge is the tap. It keeps 5 um
# from the outer ring, which is wider than 5 um. The stub is only 5 to 7 um
# tall, so a TopMetal1 plate of the same outline lies under it. The plate
# joins the jumpers and gives the stub vias along its whole length, not only
# over the three jumpers. The taps are drawn after
# the grid, because pdngen cuts its own straps and rings around any shape
# that is already there, and a second pass adds only their vias.
set ring_outer [expr {$ring_offset + 2 * $ring_width + $ring_spacing}]
set block_x1 [um [[[$block findInst u_part0] getBBox] xMin]]
set block_x2 [um [[[$block findInst u_part1] getBBox] xMax]]
set third [expr {($block_x2 - $block_x1) / 3.0}]
set overlap 100.0
set taps {}
set jumpers {}
foreach edge {north south} {
  if {$edge eq "north"} {
    set ring_edge [expr {$core_y2 + $ring_outer}]
    set stub_y [list [expr {$ring_edge + $ring_spacing}] $die_y2]
    set edge_y [um [[[$block findInst u_part0] getBBox] yMax]]
    set jumper_y [list [expr {$edge_y - $overlap}] $die_y2]
  } else {
    set ring_edge [expr {$core_y1 - $ring_outer}]
    set stub_y [list 0.0 [expr {$ring_edge - $ring_spacing}]]
    set edge_y [um [[[$block findInst u_part2] getBBox] yMin]]
    set jumper_y [list 0.0 [expr {$edge_y + $overlap}]]
  }
  for {set index 0} {$index < 3} {incr index} {
    set centre [expr {$block_x1 + ($index + 0.5) * $third}]
    foreach net {VDD VSS} {
      set candidates {}
      foreach strap $part_straps {
        lassign $strap strap_net x y1 y2
        if {$strap_net ne $net || $y1 > [lindex $jumper_y 1] || $y2 < [lindex $jumper_y 0]} continue
        if {$net eq "VDD" && $x + $part_strap_width < $centre - 5.0} {
          lappend candidates [list [expr {$centre - $x}] $x]
        }
        if {$net eq "VSS" && $x > $centre + 5.0} {
          lappend candidates [list [expr {$x - $centre}] $x]
        }
      }
      set chosen [lsort -real [lmap candidate [lrange [lsort -real -index 0 $candidates] 0 2] {lindex $candidate 1}]]
      if {[llength $chosen] != 3} {
        error "pdn: no room for the $net jumpers at the $edge tap near $centre"
      }
      foreach x $chosen {
        add_shape $net $top_metal1 $x [lindex $jumper_y 0] [expr {$x + $part_strap_width}] [lindex $jumper_y 1]
        lappend jumpers [list $net $x [lindex $jumper_y 0] [expr {$x + $part_strap_width}] [lindex $jumper_y 1]]
      }
      set box [list [expr {[lindex $chosen 0] - 5.0}] [lindex $stub_y 0] [expr {[lindex $chosen 2] + $part_strap_width + 5.0}] [lindex $stub_y 1]]
      add_shape $net $top_metal2 {*}$box
      add_shape $net $top_metal1 {*}$box
      lappend taps $net $box
    }
  }
}

# Add the tap vias
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name taps -existing
add_pdn_connect -grid taps -layers {TopMetal1 TopMetal2}
pdngen

# Clear the monitor's wiring channel
# pdngen treats the rowless channel as a gap in the rails and bridges it
# with rails and via stacks, which would take the channel's tracks. They are
# removed, and routing blockages keep the horizontal layers, Metal3 and
# Metal5, for the monitor's east-west signals. Metal2 and Metal4 stay open,
# so that vertical spine wiring crosses the channel.
set monitor NULL
foreach blockage [$block getBlockages] {
  if {[[$blockage getBBox] xMax] == [$die xMax]} {
    set monitor [$blockage getBBox]
  }
}
if {$monitor eq "NULL"} {
  error "pdn: no monitor channel blockage at the die's east edge"
}
set cleared 0
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box xMax] <= [$monitor xMin] || [$box xMin] >= [$monitor xMax] || [$box yMax] <= [$monitor yMin] || [$box yMin] >= [$monitor yMax]} continue
      if {[$box isVia]} {
        set via [$box getBlockVia]
        set bottom [expr {$via eq "NULL" ? [[$box getTechVia] getBottomLayer] : [$via getBottomLayer]}]
      } else {
        set bottom [$box getTechLayer]
      }
      if {[$bottom getRoutingLevel] <= 5} {
        odb::dbSBox_destroy $box
        incr cleared
      }
    }
  }
}
foreach layer {Metal3 Metal5} {
  odb::dbObstruction_create $block [$tech findLayer $layer] [$monitor xMin] [$monitor yMin] [$monitor xMax] [$monitor yMax]
}
puts "pdn: $cleared supply shapes cleared from the monitor channel"

# Make the taps block pins
set sources {}
foreach {net box} $taps {
  set bterm [$block findBTerm $net]
  if {$bterm eq "NULL"} {
    set bterm [odb::dbBTerm_create [$block findNet $net] $net]
    $bterm setSigType [expr {$net eq "VDD" ? "POWER" : "GROUND"}]
    $bterm setIoType INOUT
    $bterm setSpecial
  }
  set pin [odb::dbBPin_create $bterm]
  odb::dbBox_create $pin $top_metal2 {*}[lmap value $box {dbu $value}]
  $pin setPlacementStatus FIRM
  lassign $box x1 y1 x2 y2
  lappend sources $net [format {["TopMetal2", %.2f, %.2f]} [expr {($x1 + $x2) / 2}] [expr {($y1 + $y2) / 2}]]
}

# Write the taps for the sign-off configuration
set out [open $top_build/power_sources.toml w]
foreach net {VDD VSS} {
  set points {}
  foreach {name point} $sources {
    if {$name eq $net} {
      lappend points $point
    }
  }
  puts $out "sources.$net = \[[join $points {, }]\]"
}
close $out
puts "pdn: taps written to $top_build/power_sources.toml"

# Collect the supply shapes of one layer
proc supply_shapes {layer} {
  set shapes {}
  foreach net {VDD VSS} {
    foreach swire [[$::block findNet $net] getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [$box getTechLayer] eq $layer} {
          lappend shapes [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]] $net]
        }
      }
    }
  }
  return [lsort -real -index 1 $shapes]
}

# Measure shorts and the wide-metal spacing on the top metals
# The kit's TM2.bR asks for 5 um between TopMetal2 lines where one is wider
# than 5 um and they run side by side for over 50 um.
set violations 0
foreach layer [list $top_metal1 $top_metal2] {
  set shapes [supply_shapes $layer]
  set count [llength $shapes]
  for {set i 0} {$i < $count} {incr i} {
    lassign [lindex $shapes $i] ax1 ay1 ax2 ay2 anet
    for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
      lassign [lindex $shapes $j] bx1 by1 bx2 by2 bnet
      if {$by1 > $ay2 + 5.0} break
      set gap_x [expr {max($bx1 - $ax2, $ax1 - $bx2)}]
      set gap_y [expr {max($by1 - $ay2, $ay1 - $by2)}]
      if {$anet ne $bnet && $gap_x < 0 && $gap_y < 0} {
        puts "pdn: short on [$layer getName] between [lindex $shapes $i] and [lindex $shapes $j]"
        incr violations
      }
      if {$layer ne $top_metal2} continue
      set wide [expr {min($ax2 - $ax1, $ay2 - $ay1) > 5.0 || min($bx2 - $bx1, $by2 - $by1) > 5.0}]
      set run_x [expr {min($ax2, $bx2) - max($ax1, $bx1)}]
      set run_y [expr {min($ay2, $by2) - max($ay1, $by1)}]
      if {$wide && ($gap_y > 0 && $gap_y < 5.0 && $run_x > 50.0 || $gap_x > 0 && $gap_x < 5.0 && $run_y > 50.0)} {
        puts "pdn: TM2.bR violation between [lindex $shapes $i] and [lindex $shapes $j]"
        incr violations
      }
    }
  }
  puts "pdn: $count [$layer getName] shapes checked"
}
puts "pdn: $violations shorts and TM2.bR violations"
if {$violations > 0} {
  error "pdn: top metal shorts or wide-metal spacing violated"
}

# Check that every jumper lands on a partition strap of its net
foreach jumper $jumpers {
  lassign $jumper net x1 y1 x2 y2
  set landed 0
  foreach shape [supply_shapes $top_metal1] {
    lassign $shape sx1 sy1 sx2 sy2 snet
    if {$snet eq $net && abs($sx1 - $x1) < 0.01 && abs($sx2 - $x2) < 0.01 && $sy1 < $y2 && $sy2 > $y1 && ($sy1 < $y1 - 1.0 || $sy2 > $y2 + 1.0)} {
      set landed 1
      break
    }
  }
  if {!$landed} {
    error "pdn: $net jumper at $x1 does not land on a partition strap"
  }
}

# Check every supply net
check_power_grid -net VDD
check_power_grid -net VSS

# Save the grid
write_db $top_build/2_2_pdn.odb
puts "pdn: wrote $top_build/2_2_pdn.odb"
