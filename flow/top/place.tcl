# Top-level placement repair

source flow/top/load.tcl
source flow/common/chains.tcl
load_stage 3_1_global.odb
set block [ord::get_db_block]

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
