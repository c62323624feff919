# Partition antenna margin

source flow/common/open.tcl
source flow/common/antenna.tcl
set start [clock seconds]
set reports $::env(PART_REPORTS)
set base [file rootname $::env(PART_OUT)]

# Open the routed layout
open_stage $::env(PART_IN)
set block [ord::get_db_block]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set route_args [list -output_drc $reports/5_4_antenna_drc.rpt -drc_report_iter_step 5 -verbose 1]

# Guard every gate to 90% of the limit
# The route and ECO stages repair only gates over the limit, and the stricter
# check of the GDS reads some gates just under it as over
# (flow/common/antenna.tcl). Each of up to three rounds places a diode beside
# every unguarded gate at 90% or more and routes its nets again. A gate left
# under 95% stays clear of that check's higher reading.
set margin 0.90
set ceiling 0.95
set fractions [antenna_fractions $reports/5_4_antenna_before.rpt]
antenna_report_over antenna $fractions $margin
set round 0
while {$round < 3} {
  set pins [antenna_unguarded_over $fractions $margin]
  if {![llength $pins]} break
  incr round
  puts "antenna: round $round, diodes beside [llength $pins] gate pins"
  route_new_cells [place_pin_diodes antenna_margin${round} $pins] $route_args
  set fractions [antenna_fractions $reports/5_4_antenna_round$round.rpt]
  antenna_report_over antenna $fractions $margin
}

# Fail on any gate still at 95%
set high [antenna_pins_over $fractions $ceiling]
if {[llength $high]} {
  error "antenna: [llength $high] gate pins still at [format %.2f $ceiling] of the limit or more: [lmap item $high {lindex $item 0}]"
}

# Stop on any unrouted net or router violation
set violations [drt::detailed_route_num_drvs]
puts "antenna: $violations router violations"
if {$violations || ![design_is_routed -verbose]} {
  save_stage ${base}_failed.odb
  error "antenna: detailed routing left $violations violations or unrouted nets"
}

# Save the repaired layout
check_antennas -report_file $reports/5_4_antenna.rpt
save_stage $::env(PART_OUT)
puts "antenna: $round rounds, done in [expr {([clock seconds] - $start) / 60}] min"
