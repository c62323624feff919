# Timing view read-back

set design $::env(VIEWS_DESIGN)
set constant $::env(VIEWS_CONSTANT)

# Link the wrapper against the view
# The kit's cells serve the drivers that the constraints name.
read_liberty $::env(VIEWS_CELL_LIB)
read_liberty $::env(VIEWS_LIB)
read_verilog $::env(VIEWS_WRAPPER)
link_design ${design}_wrapper

# Find every wrapper port on the block
set missing {}
set ports [get_ports *]
foreach port $ports {
  set name [get_full_name $port]
  if {[llength [get_pins -quiet u_block/$name]] == 0} {
    lappend missing $name
  }
}
puts "readback: [llength $ports] ports, [llength $missing] without a pin on $design"

# Time the wrapper with the block's own constraints
read_sdc $::env(VIEWS_SDC)
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}

# Find a timed arc at every port
# Clock ports and the ports that the mode holds constant have none.
set no_arc {}
set timed 0
foreach port $ports {
  set name [get_full_name $port]
  if {$name in $clock_ports || $name in $constant || $name in $missing} continue
  if {[get_property $port direction] eq "input"} {
    set side -from
  } else {
    set side -to
  }
  if {[llength [find_timing_paths $side $port -path_delay max]] == 0} {
    lappend no_arc $name
  } else {
    incr timed
  }
}
puts "readback: $timed ports timed, [llength $clock_ports] clocks, [llength $constant] held constant"

# Report and judge
foreach {label names} [list "without a pin" $missing "without a timed arc" $no_arc] {
  if {[llength $names]} {
    puts "readback: [llength $names] ports $label: [lrange $names 0 19]"
  }
}
if {[llength $missing] || [llength $no_arc] || $timed == 0} {
  puts "readback: FAIL $::env(VIEWS_LIB)"
  exit 1
}
puts "readback: PASS $::env(VIEWS_LIB)"
