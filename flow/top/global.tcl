# Top-level global placement

source flow/top/load.tcl
source flow/top/chains.tcl
load_stage 2_2_pdn.odb
set block [ord::get_db_block]

# Gate the partitions' chains at their ports
set gated [gate_partition_outputs]
if {$gated != 8} {
  error "global: $gated of 8 partition scan outputs gated"
}
puts "global: $gated partition scan outputs gated"

# Reserve the SRAM pin channels
# Each channel between a facing pair holds that pair's output capture
# registers and the tie cells on its pins, and nothing else. Other logic
# placed there would use up the channel's horizontal tracks, the only way in
# or out, since the macros block Metal2 to Metal4 above and below it. The
# channel cells are put next to their SRAM pins and held while a blockage
# keeps the rest of the logic out. Fence regions served less well here,
# because the placer diverged on them (GPL-0305).
set row [lindex [$block getRows] 0]
set row_origin [lindex [$row getOrigin] 1]
set row_step [[$row getSite] getHeight]
set site_width [[$row getSite] getWidth]
proc row_edge {y direction} {
  set rows [expr {double($y - $::row_origin) / $::row_step}]
  set rows [expr {$direction eq "up" ? ceil($rows) : floor($rows)}]
  return [expr {$::row_origin + int($rows) * $::row_step}]
}
set srams {}
foreach inst [$block getInsts] {
  if {[string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
    lappend srams [list $inst [[$inst getBBox] yMin]]
  }
}
set srams [lmap entry [lsort -integer -index 1 $srams] {lindex $entry 0}]
set channel_cells {}
set channel_blockages {}
for {set index 0} {$index < [llength $srams] - 1} {incr index} {
  set lower [lindex $srams $index]
  set upper [lindex $srams [expr {$index + 1}]]
  if {[$lower getOrient] ne "MX" || [$upper getOrient] ne "R0"} continue
  set x1 [[$lower getBBox] xMin]
  set x2 [expr {max([[$lower getBBox] xMax], [[$upper getBBox] xMax])}]
  set y1 [row_edge [[$lower getBBox] yMax] up]
  set y2 [row_edge [[$upper getBBox] yMin] down]
  set members 0
  foreach sram [list $lower $upper] {
    set wrapper [string range [$sram getName] 0 end-[string length .u_sram]]
    set row_y [expr {$sram eq $lower ? $y1 : $y2 - $row_step}]
    foreach iterm [$sram getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      set pin_x [expr {([[$iterm getBBox] xMin] + [[$iterm getBBox] xMax]) / 2}]
      foreach other [$net getITerms] {
        set inst [$other getInst]
        if {$inst eq $sram || [$inst isFixed]} continue
        if {[string match $wrapper.* [$inst getName]] || [string match sg13g2_tie* [[$inst getMaster] getName]]} {
          $inst setLocation [expr {$pin_x / $site_width * $site_width}] $row_y
          $inst setPlacementStatus FIRM
          lappend channel_cells $inst
          incr members
        }
      }
    }
  }
  lappend channel_blockages [odb::dbBlockage_create $block $x1 $y1 $x2 $y2]
  puts [format "global: channel at y %.2f holds %d cells of %s and %s" [ord::dbu_to_microns $y1] $members [$lower getName] [$upper getName]]
}

# Place the logic around the fixed macros
global_placement -skip_io -density 0.55
place_pins -hor_layers Metal3 -ver_layers Metal2 -min_distance 4 -min_distance_in_tracks
global_placement -timing_driven -density 0.55

# Release the channels for legalization
foreach blockage $channel_blockages {
  odb::dbBlockage_destroy $blockage
}
foreach inst $channel_cells {
  $inst setPlacementStatus PLACED
}

# Find each clock's nets behind its clock gates
# Shift opens every gate, so a domain's gated registers shift on its clock
# and share its chains.
proc domain_nets {clock} {
  set nets [list $clock]
  foreach iterm [[[ord::get_db_block] findNet $clock] getITerms] {
    set inst [$iterm getInst]
    if {[string match sg13g2_slgcp_* [[$inst getMaster] getName]]} {
      lappend nets [[[$inst findITerm GCLK] getNet] getName]
    }
  }
  puts "global: [expr {[llength $nets] - 1}] clock gates on $clock"
  return $nets
}

# Stitch the chains by location
# Chains 0 to 2 take the core clock's registers and chain 3 the register
# clock's, so no chain crosses clocks and none needs a lockup latch.
set spine_y [ord::dbu_to_microns [expr {([[[$block findInst u_part2] getBBox] yMax] + [[[$block findInst u_part0] getBBox] yMin]) / 2}]]
set stitched [stitch_domain [domain_nets clk] {0 1 2} $spine_y]
incr stitched [stitch_domain [domain_nets axil_clk] {3} $spine_y]
set scan_flops 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in [dict values $::scan_twins]} {
    incr scan_flops
  }
}
if {$stitched != $scan_flops} {
  error "global: $stitched of $scan_flops scan flops are on a chain"
}
puts "global: $scan_flops scan flops on four chains"

save_stage 3_1_global.odb
