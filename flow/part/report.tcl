# Force partition timing report

source flow/common/open.tcl

open_stage $::env(PART_IN)
read_sdc $::env(SDC_FILE)
estimate_parasitics -placement
set report $::env(PART_OUT)

# setup at the slow corner, hold at the fast one
report_checks -path_delay max -scenes slow -group_path_count 5 -fields {slew cap fanout} -digits 3 > $report
report_checks -path_delay min -scenes fast -group_path_count 3 -digits 3 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

# summary
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set cells 0
set flops 0
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isFiller]} {
    continue
  }
  incr cells
  if {[string match sg13g2_sdf* [$master getName]]} {
    incr flops
  }
  set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
}
set summary [list \
  "setup_wns_ns [format %.3f [sta::time_sta_ui [sta::worst_slack_cmd max]]]" \
  "setup_tns_ns [format %.3f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]" \
  "hold_wns_ns [format %.3f [sta::time_sta_ui [sta::worst_slack_cmd min]]]" \
  "cells $cells" \
  "scan_flops $flops" \
  "core_um [format %.2f [expr {double([$core dx]) / $units}]] [format %.2f [expr {double([$core dy]) / $units}]]" \
  "utilization_pct [format %.1f [expr {100.0 * $area / [$core dx] / [$core dy]}]]"]
set file [open $report a]
puts $file "\n[join $summary \n]"
close $file
puts [join $summary \n]
