# Top-level placement repair

source flow/top/load.tcl
source flow/common/chains.tcl
load_stage 3_1_global.odb
set block [ord::get_db_block]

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
detailed_placement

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
