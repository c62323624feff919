# Stage summary

# Print setup at the slow corner, hold at the fast one, and the spread of the
# clock's arrival at the registers at each corner.
proc report_stage {stage} {
  set setup_wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set setup_tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
  set hold_wns [sta::time_sta_ui [sta::worst_slack_cmd min]]
  puts [format "%s: setup WNS %.3f ns, TNS %.1f ns, hold WNS %.3f ns" $stage $setup_wns $setup_tns $hold_wns]
  report_checks -path_delay max -scenes slow -format end -group_path_count 3 -digits 3
  report_checks -path_delay min -scenes fast -format end -group_path_count 3 -digits 3

  # arrival at the register clock pins, from the same measure as the SDC's
  set latencies [::clock_arrival::latencies]
  dict for {clock pins} $latencies {
    set times {}
    dict for {pin corners} $pins {
      dict for {corner time} $corners {
        dict lappend times $corner [sta::time_sta_ui $time]
      }
    }
    dict for {corner values} $times {
      set low [tcl::mathfunc::min {*}$values]
      set high [tcl::mathfunc::max {*}$values]
      set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
      puts [format "%s: clock %s at %s, %d registers, insertion %.3f to %.3f ns (mean %.3f), spread %.3f ns" \
        $stage $clock $corner [llength $values] $low $high $mean [expr {$high - $low}]]
    }
  }
  report_check_types -max_slew -max_capacitance -max_fanout
}
