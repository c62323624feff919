# Parasitics read-back

set design $::env(VIEWS_DESIGN)

# Link the final netlist at the view's corner
foreach library $::env(VIEWS_LIBS) {
  read_liberty $library
}
read_verilog $::env(VIEWS_NETLIST)
link_design $design

# Read the parasitics and count the nets they leave out
read_spef $::env(VIEWS_SPEF)
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set report [sta::redirect_string_end]
if {[llength [regexp -all -inline {Found \d+} $report]] != 2} {
  puts "readback: FAIL, report_parasitic_annotation gave no counts"
  exit 1
}

# Count the unannotated drivers whose net reaches a load
# A driver with nothing on its net (dummy clock loads, spare tie outputs)
# has no wire to extract.
set loaded {}
set dangling 0
foreach line [split $report "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} continue
  set pin [sta::find_pin $name]
  if {$pin eq "NULL" || $pin eq ""} {
    lappend loaded $name
    continue
  }
  set net [$pin net]
  set others 0
  if {$net ne "NULL" && $net ne ""} {
    set others [expr {[llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] - 1}]
  }
  if {$others > 0} {
    lappend loaded $name
  } else {
    incr dangling
  }
}
puts "readback: $dangling unannotated drivers without a load"
if {[llength $loaded]} {
  puts "readback: FAIL $::env(VIEWS_SPEF), [llength $loaded] loaded drivers unannotated: [lrange $loaded 0 9]"
  exit 1
}
puts "readback: PASS $::env(VIEWS_SPEF), every loaded net annotated"
