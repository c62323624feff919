# Top-level placement repair

source flow/top/load.tcl
source flow/common/chains.tcl
load_stage 3_1_global.odb
set block [ord::get_db_block]

# Find the SRAM pin channels
# Counted from the south, each pair is an MX macro under an R0 one, and the
# channel between them holds both macros' pins.
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $sram_masters} {
    lappend srams [list $inst [[$inst getBBox] yMin]]
  }
}
set srams [lmap entry [lsort -integer -index 1 $srams] {lindex $entry 0}]
set row_step [[[lindex [$block getRows] 0] getSite] getHeight]
set row_origin [lindex [[lindex [$block getRows] 0] getOrigin] 1]
set channels {}
set channel_of {}
for {set index 0} {$index < [llength $srams] - 1} {incr index} {
  set lower [lindex $srams $index]
  set upper [lindex $srams [expr {$index + 1}]]
  if {[$lower getOrient] ne "MX" || [$upper getOrient] ne "R0"} continue
  dict set channel_of $lower [llength $channels]
  dict set channel_of $upper [llength $channels]
  lappend channels [list [[$lower getBBox] xMin] [[$lower getBBox] yMax] [[$lower getBBox] xMax] [[$upper getBBox] yMin]]
}
if {[llength $channels] != 6} {
  error "place: found [llength $channels] SRAM pin channels, expected 6"
}

# Return the row origin nearest to y inside a channel
proc channel_row {channel fraction} {
  lassign $channel x1 y1 x2 y2
  set y [expr {$y1 + $fraction * ($y2 - $y1 - $::row_step)}]
  set row [expr {round(double($y - $::row_origin) / $::row_step)}]
  return [expr {$::row_origin + $row * $::row_step}]
}

# Find the output that drives a pin's net
proc driver_of {iterm} {
  foreach other [[$iterm getNet] getITerms] {
    if {[$other isOutputSignal]} {
      return $other
    }
  }
  return NULL
}

# Follow a pin's net back through buffers to the cell that drives it
proc source_of {iterm buffers_name} {
  upvar $buffers_name buffers
  while {1} {
    set driver [driver_of $iterm]
    if {$driver eq "NULL"} {
      return NULL
    }
    set inst [$driver getInst]
    if {![[$inst getMaster] isBlock] && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      lappend buffers [$inst getName]
      set iterm [$inst findITerm A]
      continue
    }
    return $driver
  }
}

# Take the placer's buffers off the SRAM data and control inputs
# Timing-driven global placement buffers these nets along straight lines
# across the column, which leaves nets from one pin channel to the next that
# the router can only take round the column. They are removed and the nets
# are planned below. The address, enable and memory-test control inputs are
# planned as the data inputs are: in top run 13 they were left to the
# placer, and global route read up to 1.97 ns of slew at the memory-test
# address pins after repair, on nets from one channel to the next. Bit masks
# and the delay select are tied, and the clocks belong to the tree.
set sram_input_patterns {A_DIN* A_BIST_DIN* A_ADDR* A_BIST_ADDR* A_MEN A_WEN A_REN \
  A_BIST_EN A_BIST_MEN A_BIST_WEN A_BIST_REN}
set data_pins {}
set placer_buffers {}
foreach sram $srams {
  foreach iterm [$sram getITerms] {
    set pin_name [[$iterm getMTerm] getName]
    set planned 0
    foreach pattern $sram_input_patterns {
      if {[string match $pattern $pin_name]} {
        set planned 1
      }
    }
    if {$planned && [$iterm getNet] ne "NULL"} {
      set buffers {}
      set driver [source_of $iterm buffers]
      if {$driver eq "NULL" || [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} continue
      lappend data_pins $iterm
      lappend placer_buffers {*}$buffers
    }
  }
}
set planned_kinds {}
foreach iterm $data_pins {
  regsub {\[.*} [[$iterm getMTerm] getName] {} kind
  dict incr planned_kinds $kind
}
puts "place: SRAM inputs planned by pin: $planned_kinds"
set placer_buffers [lsort -unique $placer_buffers]
if {[llength $placer_buffers]} {
  remove_buffers {*}$placer_buffers
}
puts "place: [llength $placer_buffers] placer buffers removed from [llength $data_pins] SRAM data inputs"

# Drive the SRAM data inputs from their pin channels
# The macros block Metal1 to Metal4, so wiring enters a pin channel only
# through its mouths, on the channel's own Metal3 and Metal5 tracks. In each
# channel that a data-input net reaches, a buffer stands at each group of up
# to eight of its pins within 90 um, and one buffer at the mouth that faces
# the driver drives those. The driver's own net then runs outside the column,
# and every buffer's net stays inside one channel. A register that drives
# only one channel's pins, such as a memory-test write-bit copy, is moved to
# the mouth instead of getting a mouth buffer; the scan chain through it
# follows at shift speed.
set pin_groups {}
foreach iterm $data_pins {
  set box [$iterm getBBox]
  set channel [dict get $channel_of [$iterm getInst]]
  dict lappend pin_groups [list [[$iterm getNet] getName] $channel] [list [expr {([$box xMin] + [$box xMax]) / 2}] $iterm]
}
set group_buffers 0
set mouth_buffers 0
set moved_registers 0
set mouth_fill {}
dict for {key pins} $pin_groups {
  lassign $key net_name channel_index
  set channel [lindex $channels $channel_index]
  lassign $channel x1 y1 x2 y2
  set net [$block findNet $net_name]
  set driver [source_of [lindex $pins 0 1] unused]
  if {$driver eq "NULL"} {
    error "place: SRAM data net $net_name has no driver"
  }

  # Group the pins and buffer each group in the middle of the channel
  set inputs {}
  set group {}
  foreach entry [concat [lsort -integer -index 0 $pins] {{{} {}}}] {
    lassign $entry x iterm
    if {[llength $group] && ($x eq "" || [llength $group] == 8 || $x - [lindex $group 0 0] > [ord::microns_to_dbu 90.0])} {
      set centre [expr {([lindex $group 0 0] + [lindex $group end 0]) / 2}]
      set loads [lmap member $group {sta::find_pin "[[[lindex $member 1] getInst] getName]/[[[lindex $member 1] getMTerm] getName]"}]
      set name sram_data_[incr group_buffers]
      insert_buffer -buffer_cell sg13g2_buf_2 -load_pins $loads -buffer_name $name -net_name ${name}_net \
        -location [list [ord::dbu_to_microns $centre] [ord::dbu_to_microns [channel_row $channel 0.5]]]
      set buffer [[driver_of [lindex $group 0 1]] getInst]
      lappend inputs [sta::find_pin "[$buffer getName]/A"]
      set group {}
    }
    if {$x ne ""} {
      lappend group $entry
    }
  }

  # Feed the groups from the mouth that faces the driver
  set driver_inst [$driver getInst]
  set west [expr {[lindex [$driver_inst getLocation] 0] < ($x1 + $x2) / 2}]
  set side [expr {$west ? "west" : "east"}]
  dict incr mouth_fill "$channel_index $side"
  set slot [dict get $mouth_fill "$channel_index $side"]
  set rows [expr {int(($y2 - $y1) / $row_step)}]
  set column [expr {($slot - 1) / $rows}]
  set step [ord::microns_to_dbu 8.0]
  set mouth_x [expr {$west ? $x1 - $step * ($column + 1) : $x2 + $step * $column}]
  set mouth_y [channel_row $channel [expr {double(($slot - 1) % $rows) / max(1, $rows - 1)}]]
  set data_loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ni {SCD SCE}} {
      incr data_loads
    }
  }
  set only_here [expr {$data_loads == [llength $inputs] && ![$net getBTermCount]}]
  if {$only_here && [[$driver_inst getMaster] findMTerm CLK] ne "NULL" && ![$driver_inst isFixed]} {
    $driver_inst setLocation $mouth_x $mouth_y
    $driver_inst setPlacementStatus PLACED
    incr moved_registers
  } else {
    set name sram_mouth_[incr mouth_buffers]
    insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $inputs -buffer_name $name -net_name ${name}_net \
      -location [list [ord::dbu_to_microns $mouth_x] [ord::dbu_to_microns $mouth_y]]
  }
}
puts "place: $group_buffers pin-group buffers, $mouth_buffers mouth buffers and $moved_registers registers moved to a mouth"

# Split the clock gates of spread registers
# A gated tree over registers spread across 1,000 um or more was up to
# 1.9 ns deep and spread 0.7 ns within itself, which no pad at the gate can
# correct. The registers of each gate are therefore halved along their box's
# longer side until no part spans more than split_span, and each further
# part gets a copy of the gate on the same clock, enable and test enable.
set split_span 400.0
proc split_registers {loads span} {
  set xs [lmap load $loads {lindex $load 1}]
  set ys [lmap load $loads {lindex $load 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {max($width, $height) <= $span || [llength $loads] < 2} {
    return [list $loads]
  }
  set sorted [lsort -real -index [expr {$width >= $height ? 1 : 2}] $loads]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_registers [lrange $sorted 0 [expr {$half - 1}]] $span] [split_registers [lrange $sorted $half end] $span]]
}
set copies 0
foreach inst [$block getInsts] {
  if {![string match sg13g2_slgcp_* [[$inst getMaster] getName]]} continue
  set gated [[$inst getFirstOutput] getNet]
  if {$gated eq "NULL"} continue
  set loads {}
  foreach iterm [$gated getITerms] {
    if {![$iterm isInputSignal]} continue
    set box [[$iterm getInst] getBBox]
    lappend loads [list $iterm [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
  }
  if {![llength $loads]} continue
  set parts [split_registers $loads $split_span]
  for {set index 1} {$index < [llength $parts]} {incr index} {
    set copy [odb::dbInst_create $block [$inst getMaster] [$inst getName]_split$index]
    set net [odb::dbNet_create $block [$gated getName]_split$index]
    foreach pin {CLK GATE SCE} {
      [$copy findITerm $pin] connect [[$inst findITerm $pin] getNet]
    }
    [$copy findITerm GCLK] connect $net
    foreach load [lindex $parts $index] {
      set iterm [lindex $load 0]
      $iterm disconnect
      $iterm connect $net
    }
    incr copies
  }
}
global_connect
puts "place: $copies copies of clock gates over spread registers"

# Place each clock gate at the centre of its registers
# Global placement leaves a gate beside its enable logic, up to 1,600 um
# from its registers, and the tree builder starts the gated tree at the
# centre of the registers' box, so that distance came on top of the tree.
# Each gate moves to that centre, and the repairs below see its enable net.
set moved 0
foreach inst [$block getInsts] {
  if {![string match sg13g2_slgcp_* [[$inst getMaster] getName]]} continue
  set gated [[$inst getFirstOutput] getNet]
  if {$gated eq "NULL"} continue
  set xs {}
  set ys {}
  foreach iterm [$gated getITerms] {
    if {![$iterm isInputSignal]} continue
    set box [[$iterm getInst] getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  if {![llength $xs]} continue
  set box [$inst getBBox]
  set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs] - [$box getDX]) / 2}]
  set y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys] - [$box getDY]) / 2}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  incr moved
}
puts "place: $moved clock gates moved to their registers' centre"

# Buffer the ports
# buffer_ports skips inputs under case analysis, so scan_mode gets its
# buffer by name.
buffer_ports -inputs -outputs -buffer_cell sg13g2_buf_4
insert_buffer -buffer_cell sg13g2_buf_4 -net scan_mode -buffer_name scan_mode_buffer -net_name scan_mode_buffered

# Buffer long nets and fix electrical limits
# repair_design skips a net under case analysis, which left the buffered
# scan_mode net with a 4.8 ns slew in top run 02. Its case analysis is lifted
# for this repair and set again after it.
estimate_parasitics -placement
unset_case_analysis [get_ports scan_mode]
repair_design
set_case_analysis 0 [get_ports scan_mode]

# Legalize ahead of timing repair
# A repair buffer on a net that crosses a partition lands over it, up to
# 600 um from the nearest row, so the search reaches that far.
detailed_placement -max_displacement {1300 170}

# Repair setup
estimate_parasitics -placement
repair_timing -setup -skip_last_gasp

# Strip the repair's buffer chains and repair those paths without buffering
# The repair strung 40 single-load buffers on one drain converter path.
if {[remove_buffer_chains]} {
  repair_timing -setup -skip_last_gasp -sequence unbuffer,sizeup,swap,clone,split
}

# Legalize and repair what it moved
detailed_placement
optimize_mirroring
estimate_parasitics -placement
repair_design -slew_margin 10
detailed_placement
check_placement -verbose

# Report the slow corner before the clock tree
estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 3

save_stage 3_place.odb
