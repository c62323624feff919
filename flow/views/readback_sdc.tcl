# Constraints read-back

set design $::env(VIEWS_DESIGN)

# Link the final netlist at the constraints' corner
foreach library $::env(VIEWS_LIBS) {
  read_liberty $library
}
read_verilog $::env(VIEWS_NETLIST)
link_design $design

# Read the constraints, catching every message
sta::redirect_string_begin
set failed [catch {read_sdc $::env(VIEWS_SDC)} message]
set report [sta::redirect_string_end]
puts -nonewline $report
set complaints [regexp -all -line -inline {^.*(?:Warning|Error).*$} $report]
if {$failed} {
  lappend complaints $message
}

# Count what the constraints set up
set clocks [llength [all_clocks]]
puts "readback: $clocks clocks in $::env(VIEWS_SDC)"
if {[llength $complaints] || $clocks == 0} {
  puts "readback: FAIL $::env(VIEWS_SDC): [lrange $complaints 0 9]"
  exit 1
}
puts "readback: PASS $::env(VIEWS_SDC)"
