# Top-level floorplan

source flow/top/load.tcl
source flow/common/scan.tcl

# Read the design
read_lef $platform_dir/lef/sg13g2_tech.lef
read_lef $platform_dir/lef/sg13g2_stdcell.lef
foreach master $sram_masters {
  read_lef $sram_dir/lef/$master.lef
}
read_lef $::env(PART_LEF)
read_verilog $top_build/1_synth.v
link_design fpe_top
read_sdc $::env(TOP_FLOW_SDC)
set block [ord::get_db_block]

# Derive the outline from the partition size
# The core is snapped to whole rows, which can take up to one row height
# off each end of the core, and the spine sits in the middle of the snapped
# core, so the height keeps two rows in hand. With one row, a 1202.04 um
# partition ended 0.69 um above the snapped core.
set part_master [[ord::get_db] findMaster fpe_part]
set side [ord::dbu_to_microns [$part_master getWidth]]
set part_height [ord::dbu_to_microns [$part_master getHeight]]
set row_height 3.78
set margin 40.0
set strip 200.0
set column 785.0
set gap 150.0
set channel 30.0
set spine 300.0
set width [expr {2 * $margin + $strip + $column + $gap + $channel + 2 * $side}]
set height [expr {ceil(max($width / 1.4, 2 * $part_height + $spine + 2 * $margin + 2 * $row_height, 2085.0))}]
set width [expr {1.4 * $height}]

# Widen the west strip by the width left over
# The SRAMs leave no vertical track across the column, so every wire between
# a pin channel and the spine runs through the west strip or the bus gap.
# Width that the outline leaves beyond the columns goes to the strip.
set strip [expr {floor(($width - (2 * $margin + $column + $gap + $channel + 2 * $side)) / 0.48) * 0.48}]
puts [format "floorplan: west strip %.2f um" $strip]
puts [format "floorplan: partition %.2f x %.2f um, die %.2f x %.2f um" $side $part_height $width $height]
initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $width $height] \
  -core_area [list $margin $margin [expr {$width - $margin}] [expr {$height - $margin}]]

# Set tracks on the cell grid
# The platform's tracks miss the cells' pin grid, so Metal1 to Metal5 take
# 0.48 um in x and 0.42 um in y, which routes faster and cleaner.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# Clean up the netlist
remove_buffers
foreach {cell port} {sg13g2_tielo L_LO sg13g2_tiehi L_HI} {
  set library [get_name [get_property [lindex [get_lib_cells $cell] 0] library]]
  repair_tie_fanout -separation 5 $library/$cell/$port
}

# Snap a coordinate to a grid
proc snap {value pitch} {
  return [expr {round($value / $pitch) * $pitch}]
}

# Find the columns and rows
# The spine sits in the middle of the snapped core.
set core [$block getCoreArea]
set spine_y [snap [expr {([ord::dbu_to_microns [$core yMin]] + [ord::dbu_to_microns [$core yMax]]) / 2.0}] 0.005]
set spine_bottom [expr {$spine_y - $spine / 2.0}]
set spine_top [expr {$spine_y + $spine / 2.0}]
set column_x [expr {$margin + $strip}]
set west_x [snap [expr {$column_x + $column + $gap}] 0.48]
set east_x [expr {floor(($west_x + $side + $channel) / 0.48) * 0.48}]

# Place the partitions with their pin edges on the spine
# Each partition's spine band is hottest at its own south-west corner, where
# its result ports are. The orientations turn that corner of all four to the
# centre of the block: u_part0 is mirrored about the y axis, u_part2 turned
# by 180 degrees and u_part3 mirrored about the x axis. The partition is a
# whole number of 0.48 um sites wide, so a mirrored pin stays on its track.
foreach {name x y orient} [list \
    u_part0 $west_x $spine_top MY \
    u_part1 $east_x $spine_top R0 \
    u_part2 $west_x [expr {$spine_bottom - $part_height}] R180 \
    u_part3 $east_x [expr {$spine_bottom - $part_height}] MX] {
  if {[$block findInst $name] eq "NULL"} {
    error "floorplan: partition instance $name not found"
  }
  place_macro -macro_name $name -location [list [snap $x 0.48] $y] -orientation $orient -exact
}

# Find the SRAMs of each group, north to south
# Groups are matched by master and by instance name. Each must match its
# count exactly, or the column would be built from the wrong macros.
set sram_groups {
  targets RM_IHPSG13_1P_256x48_c2_bm_bist {u_tgt_buf.*} 2
  bank_a RM_IHPSG13_1P_256x64_c2_bm_bist {u_list_buf.u_bank_a_*} 4
  bank_b RM_IHPSG13_1P_256x64_c2_bm_bist {u_list_buf.u_bank_b_*} 4
  results RM_IHPSG13_1P_256x48_c2_bm_bist {u_res_buf.*} 2
}
set grouped {}
foreach {group master pattern count} $sram_groups {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
      lappend found [$inst getName]
    }
  }
  if {[llength $found] != $count} {
    error "floorplan: SRAM group $group ($master, $pattern) matched [llength $found] instances, expected $count: $found"
  }
  dict set groups $group [lsort -dictionary $found]
  lappend grouped {*}$found
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $sram_masters && [$inst getName] ni $grouped} {
    error "floorplan: SRAM [$inst getName] belongs to no group"
  }
}

# Stack the SRAMs in facing pairs
# In each pair the lower macro is mirrored (MX) and the upper one is R0, so
# both pin edges face the shared channel. Pairs stack outward from the spine
# corridor with 10 um between them. A channel is 40 um in the smallest
# outline. Height that the outline leaves over goes to the channels, up to
# 80 um each, because a channel's own horizontal tracks are the only way in
# and out of it and a list pair needs about 350 of them. The backs of two
# pairs carry no pins, and the gap between them gets no rows, because cells
# there could reach no vertical track past the macros.
set sram_height 118.78
set pair_gap 10.0
set core_height [expr {[ord::dbu_to_microns [$core yMax]] - [ord::dbu_to_microns [$core yMin]]}]
set spare [expr {$core_height - 12 * $sram_height - 6 * 40.0 - 4 * $pair_gap - $spine}]
set pin_channel [expr {min(80.0, 40.0 + max(0.0, $spare) / 6.0)}]
puts [format "floorplan: SRAM pin channels %.2f um" $pin_channel]
set pair_height [expr {2 * $sram_height + $pin_channel}]
set rowless {}
set north_pairs [list [lrange [dict get $groups bank_a] 2 3] [lrange [dict get $groups bank_a] 0 1] [dict get $groups targets]]
set south_pairs [list [lrange [dict get $groups bank_b] 0 1] [lrange [dict get $groups bank_b] 2 3] [dict get $groups results]]
for {set index 0} {$index < 3} {incr index} {
  set north_y [expr {$spine_top + $index * ($pair_height + $pair_gap)}]
  set south_y [expr {$spine_bottom - $pair_height - $index * ($pair_height + $pair_gap)}]
  foreach pair [list [lindex $north_pairs $index] [lindex $south_pairs $index]] y [list $north_y $south_y] {
    lassign $pair lower upper
    place_macro -macro_name $lower -location [list $column_x [snap $y 0.005]] -orientation MX -exact
    place_macro -macro_name $upper -location [list $column_x [snap [expr {$y + $sram_height + $pin_channel}] 0.005]] -orientation R0 -exact
  }
  if {$index < 2} {
    foreach gap_y [list [expr {$north_y + $pair_height}] [expr {$south_y - $pair_gap}]] {
      lappend rowless [odb::dbBlockage_create $block [ord::microns_to_dbu $column_x] [ord::microns_to_dbu $gap_y] \
        [ord::microns_to_dbu [expr {$column_x + $column}]] [ord::microns_to_dbu [expr {$gap_y + $pair_gap}]]]
    }
  }
}

# Fix every macro
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}

# Block the monitor keep-out on every layer
# The process and temperature monitor needs 150 x 150 um in the spine. The
# keep-out stands 300 um west of the partition block's centre, between
# u_part0 and u_part2 and clear of the plain channel. It moves only in steps
# of the 50 um strap pitch, so that the supply taps stay where they are.
# Nothing is placed or routed there.
set keepout_size 150.0
set keepout_offset 300.0
set keepout_x [expr {($west_x + $east_x + $side) / 2.0 - $keepout_offset}]
set keepout_box [list \
  [expr {$keepout_x - $keepout_size / 2}] [expr {$spine_y - $keepout_size / 2}] \
  [expr {$keepout_x + $keepout_size / 2}] [expr {$spine_y + $keepout_size / 2}]]
set keepout_dbu [lmap value $keepout_box {ord::microns_to_dbu $value}]
odb::dbBlockage_create $block {*}$keepout_dbu
foreach layer [[[ord::get_db] getTech] getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    odb::dbObstruction_create $block $layer {*}$keepout_dbu
  }
}
puts "floorplan: keep-out $keepout_box"

# Keep cells out of the corridors past the keep-out
# The corridors are for the broadcast and the east result returns only.
# Without rows they also get no Metal1 rails and so no supply via stacks,
# which would cost them a third of their horizontal tracks.
foreach {bottom top} [list $spine_bottom [lindex $keepout_box 1] [lindex $keepout_box 3] $spine_top] {
  odb::dbBlockage_create $block [lindex $keepout_dbu 0] [ord::microns_to_dbu $bottom] [lindex $keepout_dbu 2] [ord::microns_to_dbu $top]
}

# Keep cells out of the monitor's wiring channel
# The monitor's signals leave the keep-out eastward in a channel 20 um wide,
# centred on the keep-out, up to the die's east edge. It takes no cells, so
# it also gets no rows. The power grid stage adds its routing blockages.
set monitor_width 20.0
set monitor_dbu [lmap value [list [lindex $keepout_box 2] [expr {$spine_y - $monitor_width / 2}] \
  $width [expr {$spine_y + $monitor_width / 2}]] {ord::microns_to_dbu $value}]
lappend rowless [odb::dbBlockage_create $block {*}$monitor_dbu]
puts "floorplan: monitor channel [lmap value $monitor_dbu {ord::dbu_to_microns $value}]"

# Keep cells out of the channels between the partitions
# The 30 um channel between the west and the east partitions, north and
# south of the spine, has no horizontal track that leaves it, so a cell
# placed there is reached only from the spine. In top run 12 the placer put
# 39 cells of the south-east converter there, and global route overflowed
# around them and read 15 ns of slew on their nets. The channels take no
# rows.
set channel_x1 [ord::microns_to_dbu [expr {[snap $west_x 0.48] + $side}]]
set channel_x2 [ord::microns_to_dbu [snap $east_x 0.48]]
foreach {y1 y2} [list [ord::dbu_to_microns [$core yMin]] $spine_bottom $spine_top [ord::dbu_to_microns [$core yMax]]] {
  lappend rowless [odb::dbBlockage_create $block $channel_x1 [ord::microns_to_dbu $y1] $channel_x2 [ord::microns_to_dbu $y2]]
}
puts "floorplan: partition channel [ord::dbu_to_microns $channel_x1] to [ord::dbu_to_microns $channel_x2] um kept free of cells"

# Cut rows around macros and the keep-out
# cut_rows leaves rows that only partly overlap a blockage, so rows that
# touch the monitor channel or a gap between SRAM pairs are removed.
# The rows stop 2.5 um short of an SRAM's sides: at the default 2 um a cell
# stood 2.08 um from the macro, and its N-well left 1.79 um of P-well to the
# SRAM's, under the kit's 1.8 um between N-wells of different nets (four
# 5.1.NW.b1 markers in top run 13's sign-off).
cut_rows -halo_width_x 2.5 -halo_width_y 2.0
foreach blockage $rowless {
  set box [$blockage getBBox]
  foreach row [$block getRows] {
    set edge [$row getBBox]
    if {[$edge xMax] > [$box xMin] && [$edge xMin] < [$box xMax] && [$edge yMax] > [$box yMin] && [$edge yMin] < [$box yMax]} {
      odb::dbRow_destroy $row
    }
  }
}

# Place the pins
# Clock and core reset enter on the west edge at the spine. The input stream
# sits just north of them and the output stream just south, next to the
# stream logic in the west strip. AXI4-Lite, JTAG and scan leave on the south
# edge under the west strip, where their logic and the MBIST sit.
place_pin -pin_name clk -layer Metal3 -location [list 0 [snap $spine_y 0.42]] -pin_size {0.6 0.3} -force_to_die_boundary
place_pin -pin_name rst_n -layer Metal3 -location [list 0 [snap [expr {$spine_y - 4.2}] 0.42]] -pin_size {0.6 0.3} -force_to_die_boundary
set_io_pin_constraint -region [format "left:%.0f-%.0f" [expr {$spine_y + 10}] [expr {$spine_y + 150}]] \
  -pin_names [get_ports {s_axis_*}]
set_io_pin_constraint -region [format "left:%.0f-%.0f" [expr {$spine_y - 150}] [expr {$spine_y - 10}]] \
  -pin_names [get_ports {m_axis_*}]
set_io_pin_constraint -region bottom:60-560 -pin_names [get_ports {s_axil_* axil_clk axil_aresetn}]
set_io_pin_constraint -region bottom:580-640 -pin_names [get_ports {jtag_*}]
set_io_pin_constraint -region bottom:660-800 -pin_names [get_ports {scan_*}]
place_pins -hor_layers Metal3 -ver_layers Metal2 -min_distance 4 -min_distance_in_tracks

# Swap the flops for scan flops
# Run the swap before the power grid, after which it crashes on this kit.
# The TAP's registers stay out of the chains. They run on the asynchronous
# test clock and hold the test setup that a shift would overwrite.
scan_swap scan_en {u_tap.*}

save_stage 2_1_floorplan.odb
