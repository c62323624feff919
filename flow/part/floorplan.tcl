# Force partition floorplan

source flow/common/open.tcl
source flow/common/scan.tcl

open_stage $::env(PART_IN)
read_sdc $::env(SDC_FILE)
set block [ord::get_db_block]

# split tie cells, then drop synthesis buffers
foreach tie [list $::env(TIELO_CELL_AND_PORT) $::env(TIEHI_CELL_AND_PORT)] {
  lassign $tie cell port
  repair_tie_fanout [get_lib_pins */$cell/$port]
}
remove_buffers

# swap flops for scan flops
scan_swap scan_en

# Take the frozen core and report its utilization
# The outline was frozen at 57% utilization of the synthesized cells; a later
# netlist keeps that outline, so the top's floorplan and the partition's
# abstract stay as integration has them.
set units [$block getDbUnitsPerMicron]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $units / $units}]
}
lassign $::env(PART_CORE_UM) core_width core_height
set row_height 3.78
set margin_y $::env(CORE_MARGIN)
set margin_x [expr {ceil($margin_y / 0.48) * 0.48}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
puts [format "floorplan: cell area %.0f um2, core %.2f x %.2f um, utilization %.1f%%" \
  $cell_area $core_width $core_height [expr {100.0 * $cell_area / $core_width / $core_height}]]
initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
source flow/common/tracks.tcl

# Order the pins along the south edge, results to the west of the clock and
# the broadcast to its east. Chain 0 ends at the west end, chain 1 at the east.
proc port_bits {pattern} {
  set names [lmap port [get_ports $pattern] {get_full_name $port}]
  return [lsort -dictionary $names]
}
set west [concat {scan_out[0]} {scan_in[0]} [port_bits rs_sum*] [port_bits rs_exp*] \
  [port_bits rs_axis*] [port_bits rs_slot*] rs_valid]
set east [concat rst_n bc_valid [port_bits bc_kind*] bc_first bc_last [port_bits bc_slot*] \
  [port_bits bc_data*] scan_en scan_mode {scan_in[1]} {scan_out[1]}]
set placed [concat $west clk $east]
foreach port [get_ports *] {
  if {[get_full_name $port] ni $placed} {
    error "floorplan: port [get_full_name $port] has no place in the pin order"
  }
}

# Spread each group evenly over its half of the middle third, on alternate
# vertical layers and on their track grid.
set layers $::env(PIN_LAYERS)
set pitch [expr {double([[[ord::get_db_tech] findLayer [lindex $layers 0]] getPitch]) / $units}]
set centre [expr {round($die_width / 2 / $pitch) * $pitch}]
set low [expr {ceil($die_width / 3 / $pitch) * $pitch}]
set high [expr {floor(2 * $die_width / 3 / $pitch) * $pitch}]
set clock_gap [expr {4 * $pitch}]
place_pin -pin_name clk -layer [lindex $layers 1] -location [list $centre 0.5] -pin_size {0.4 1.0} -force_to_die_boundary
foreach {names start end} [list $west $low [expr {$centre - $clock_gap}] $east [expr {$centre + $clock_gap}] $high] {
  set count [llength $names]
  set step [expr {int(($end - $start) / $pitch / ($count - 1))}]
  if {$step < 1} {
    error "floorplan: $count pins do not fit between $start and $end um"
  }
  set offset [expr {round(($end - $start) / $pitch - $step * ($count - 1)) / 2}]
  set index 0
  foreach name $names {
    set x [expr {$start + ($offset + $index * $step) * $pitch}]
    place_pin -pin_name $name -layer [lindex $layers [expr {$index % 2}]] -location [list $x 0.5] \
      -pin_size {0.2 1.0} -force_to_die_boundary
    incr index
  }
}

# Fence the force unit, the accumulators, the slot registers and the port
# registers into a band along the south edge, which faces the spine. Whole
# units go in, so that no multiplier is cut off from its pipeline registers.
# The band is SPINE_BAND_SHARE of the core share that these cells take of
# the cell area, so it places denser than the rest and puts more of the
# partition's power next to the spine, where the top's hot spot must lie.
set netlist [open $::env(PART_IN)]
set units_found {}
foreach line [split [read $netlist] "\n"] {
  if {[regexp {^module \\?([A-Za-z0-9_]+)\$[A-Za-z0-9_]+\.(\S+) } $line -> module path]} {
    foreach pattern $::env(SPINE_MODULES) {
      if {[string match $pattern $module]} {
        lappend units_found [string map {. /} $path]
      }
    }
  }
}
close $netlist
set spine_area 0.0
set spine_cells {}
# Compare names with generate scopes and escapes flattened, because the
# netlist joins every level with a dot and the database keeps some dots.
foreach inst [$block getInsts] {
  set name [string map {. / \\ {}} [$inst getName]]
  foreach path $units_found {
    if {[string first "$path/" $name] == 0} {
      set master [$inst getMaster]
      set spine_area [expr {$spine_area + double([$master getWidth]) * [$master getHeight] / $units / $units}]
      lappend spine_cells $inst
      break
    }
  }
}
if {![llength $spine_cells]} {
  error "floorplan: no instance of $::env(SPINE_MODULES) in the netlist"
}

# Add the broadcast and result registers, so that they sit by their pins.
set port_registers 0
foreach bterm [$block getBTerms] {
  if {![regexp {^(bc|rs)_} [$bterm getName]]} {
    continue
  }
  foreach iterm [[$bterm getNet] getITerms] {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[string match sg13g2_sdf* [$master getName]] && $inst ni $spine_cells} {
      set spine_area [expr {$spine_area + double([$master getWidth]) * [$master getHeight] / $units / $units}]
      lappend spine_cells $inst
      incr port_registers
    }
  }
}
set core [$block getCoreArea]
set band [expr {int($::env(SPINE_BAND_SHARE) * $spine_area / $cell_area * [$core dy] / ($row_height * $units)) * $row_height * $units}]
set region [odb::dbRegion_create $block spine]
odb::dbBox_create $region [$core xMin] [$core yMin] [$core xMax] [expr {[$core yMin] + round($band)}]
$region setRegionType INCLUSIVE
set group [odb::dbGroup_create $region spine]
foreach inst $spine_cells {
  $group addInst $inst
}

# keep each tie cell with its load
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni {sg13g2_tiehi sg13g2_tielo}} {
    continue
  }
  foreach iterm [[[$inst getFirstOutput] getNet] getITerms] {
    set load [$iterm getInst]
    if {$load ne $inst && [$load getGroup] ne "NULL"} {
      $group addInst $inst
      lappend spine_cells $inst
      break
    }
  }
}
puts [format "floorplan: %d cells of %s and %d port registers (%.0f um2) fenced into the south %.1f um" \
  [llength $spine_cells] [lsort -unique [lmap path $units_found {lindex [split $path /] 0}]] $port_registers \
  $spine_area [expr {$band / $units}]]

save_stage $::env(PART_OUT)
