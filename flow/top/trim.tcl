# Clock window trim on the final layout

# The first ECO balances the clock sinks on the extraction of the route, with
# pads of about 0.13 ns at the slow corner, and every later stage routes the
# trunk and the changed nets again, so the flat window of clk (the latest
# late arrival against the earliest early one, with the 5% derates, over the
# top's sinks and the partitions' flops) ends up some tens of ps from the
# plan. This stage reads that window on the extraction of the final layout,
# as the ECO's balance report reads it (the partitions' flops at their pin's
# arrival plus the view's own earliest and latest latency), and where it is
# wider than the trim target it puts one or two pads in front of the
# branches whose sinks all arrive before the floor that the target sets
# under the latest arrival. A branch is padded only where every sink below
# it keeps its margins: setup on the paths that it launches at the slow
# corner and hold on the paths that it captures at the fast corner, each
# with the pads' delay taken off. Only the pads are placed, only their nets
# and the trunk are routed again, and the stage fails if the route is not
# clean or a gate that read under 95% of the antenna limit, the final
# stage's ceiling, reads 95% or more after it. Gates at 90% or more are
# listed but get no diode here.

set corners {slow fast}
source flow/top/load.tcl
source flow/top/clock_balance.tcl
source flow/common/antenna.tcl
source flow/top/reroute.tcl
set trim_in 5_7_final.odb
set spef_prefix $top_build/5_7_final
# TRIM_TRY=1 reads the database TRIM_IN with the SPEF files TRIM_SPEF_CORNER
# (CORNER for each corner) instead, reports the pads that it would place, and
# saves nothing
set try [expr {[info exists ::env(TRIM_TRY)] && $::env(TRIM_TRY)}]
if {$try} {
  set trim_in $::env(TRIM_IN)
  set spef_prefix $::env(TRIM_SPEF)
}

# The requirements' skew limit, and the trim target under it
# The balance report read the window within 10 ps of the flat check on top
# run 16; the target leaves 40 ps for that and for the route after the pads.
set window_limit 0.70
set trim_target 0.66
# TRIM_TARGET sets another target, for trials only
if {[info exists ::env(TRIM_TARGET)]} {
  set trim_target $::env(TRIM_TARGET)
}

# Pads, as in the first ECO's balance
set pad_cell sg13g2_buf_4
set pad_step_slow 0.13
set pad_step_fast 0.06
set pad_limit 2
set pad_budget 150
# The final stage's antenna margin and ceiling (flow/top/final.tcl)
set antenna_margin 0.90
set antenna_ceiling 0.95
set setup_margin 0.05
set hold_margin 0.03

# Load the final layout with its extracted parasitics
load_stage $trim_in
set ::clock_tree_built 1
read_sdc $::env(TOP_FLOW_SDC)
set_propagated_clock [all_clocks]
foreach corner $corners {
  read_spef -corner $corner ${spef_prefix}_$corner.spef
}
set block [ord::get_db_block]
est::set_parasitics_src placement
read_views
set balance_nets {}
set merged_nets {}
set planned [dict create]

# Read the flat window of clk at each corner
# Returns a dict from corner to {window early late early_sink late_sink},
# early and late without the derates.
proc flat_window {} {
  read_sinks
  set result [dict create]
  foreach corner_index {0 1} corner {slow fast} {
    lassign [dict get $::view_spread $corner] below above
    set early 1e9
    set late -1e9
    set early_sink ""
    set late_sink ""
    dict for {name times} $::sink_times {
      set time [lindex $times $corner_index]
      set first $time
      set last $time
      if {[string match u_part*/clk $name]} {
        set first [expr {$time - $below}]
        set last [expr {$time + $above}]
      }
      if {$first < $early} {
        set early $first
        set early_sink $name
      }
      if {$last > $late} {
        set late $last
        set late_sink $name
      }
    }
    dict set result $corner [list [expr {1.05 * $late - 0.95 * $early}] $early $late $early_sink $late_sink]
  }
  return $result
}
proc report_window {label window} {
  foreach corner {slow fast} {
    lassign [dict get $window $corner] width early late early_sink late_sink
    puts [format "trim: %s window %.3f ns at the %s corner, earliest %s at %.3f ns, latest %s at %.3f ns" \
      $label $width $corner $early_sink $early $late_sink $late]
  }
}

# Worst setup at the slow corner and hold at the fast corner
proc worst_slacks {} {
  set setup [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene slow] max]]
  set hold [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene fast] min]]
  return [list $setup $hold]
}

# Whether a sink can take a delay of its clock
# Its outputs launch paths whose setup loses the delay, and its data inputs
# capture paths whose hold loses it.
proc sink_allows {inst delay_slow delay_fast} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
    set pin [get_pins -quiet "[$inst getName]/[[$iterm getMTerm] getName]"]
    if {![llength $pin] || [get_property $pin is_clock]} continue
    if {[$iterm isOutputSignal]} {
      set slack [get_property $pin slack_max]
      if {$slack ne "" && $slack ne "INF" && $slack < 1e9 && $slack < $delay_slow + $::setup_margin} {
        return 0
      }
    } elseif {[$iterm isInputSignal]} {
      set slack [get_property $pin slack_min]
      if {$slack ne "" && $slack ne "INF" && $slack < 1e9 && $slack < $delay_fast + $::hold_margin} {
        return 0
      }
    }
  }
  return 1
}

# Sinks below a net
proc sinks_below {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set input [clock_input $inst]
    if {$input ne "NULL" && [$input getNet] eq $net} {
      set output [[$inst getFirstOutput] getNet]
      if {$output ne "NULL"} {
        lappend found {*}[sinks_below $output]
      }
    } elseif {[dict exists $::sink_times "[$inst getName]/[[$iterm getMTerm] getName]"]} {
      lappend found $inst
    }
  }
  return $found
}

# Pad the branches whose sinks all arrive before the floor
# A branch whose latest sink is before the floor takes the pads that bring
# it to the floor, one at least and pad_limit at most, where its sinks allow
# the delay; otherwise its branches below are tried. A branch above a
# partition is never padded here: a partition's arm takes
# its pads ahead of the arm's last trunk buffer, on the trunk's rule, as in
# the first ECO.
proc trim_branches {net floor_slow} {
  set count 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set input [clock_input $inst]
    if {$input ne "NULL" && [$input getNet] eq $net} {
      set output [[$inst getFirstOutput] getNet]
      if {$output eq "NULL"} continue
      lassign [subtree $output] latest_slow earliest_slow latest_fast earliest_fast sinks
      if {$sinks == 0 || $earliest_slow >= $floor_slow} continue
    } else {
      set name "[$inst getName]/[[$iterm getMTerm] getName]"
      if {![dict exists $::sink_times $name] || [string match u_part*/clk $name]} continue
      lassign [dict get $::sink_times $name] latest_slow latest_fast
      set earliest_slow $latest_slow
      set output ""
    }
    set sinks [expr {$output eq "" ? [list $inst] : [sinks_below $output]}]
    set with_part 0
    foreach sink $sinks {
      if {[[$sink getMaster] getName] eq "fpe_part"} {
        set with_part 1
        break
      }
    }
    if {$latest_slow < $floor_slow && !$with_part} {
      set pads [expr {min($::pad_limit, int(ceil(($floor_slow - $latest_slow) / $::pad_step_slow)))}]
      set allowed 1
      foreach sink $sinks {
        if {![sink_allows $sink [expr {1.05 * $pads * $::pad_step_slow}] [expr {$pads * $::pad_step_fast}]]} {
          set allowed 0
          break
        }
      }
      if {!$allowed && $output eq ""} {
        puts [format "trim: %s/%s at %.3f ns slow takes no pad: its setup or hold margin is short" \
          [$inst getName] [[$iterm getMTerm] getName] $latest_slow]
      }
      if {$allowed} {
        pad_input $iterm $pads
        puts [format "trim: %d pads ahead of %s/%s, %d sinks, latest %.3f ns slow" $pads [$inst getName] \
          [[$iterm getMTerm] getName] [llength $sinks] $latest_slow]
        incr count $pads
        continue
      }
    }
    if {$output ne ""} {
      incr count [trim_branches $output $floor_slow]
    }
  }
  return $count
}
proc trim_arms {floor_slow} {
  set count 0
  lassign [dict get $::view_spread slow] below above
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] ne "fpe_part"} continue
    set name "[$inst getName]/clk"
    lassign [dict get $::sink_times $name] centre_slow centre_fast
    set first [expr {$centre_slow - $below}]
    if {$first >= $floor_slow} continue
    if {$centre_slow + $above + $::pad_step_slow > [dict get $::trim_latest slow]} {
      puts [format "trim: %s flops from %.3f ns slow, before the floor, but a pad would make them the latest" [$inst getName] $first]
      continue
    }
    set net [[$inst findITerm clk] getNet]
    set driver [lindex [lmap other [$net getITerms] {expr {[$other isOutputSignal] ? [$other getInst] : [continue]}}] 0]
    set box [$driver getBBox]
    set site [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]]
    set input [$driver findITerm A]
    insert_buffer -buffer_cell $::pad_cell -net [[$input getNet] getName] -load_pins [list [$driver getName]/A] \
      -location $site -buffer_name clk_trim_arm_pad -net_name clk_trim_arm_pad_net
    set new_net [[$driver findITerm A] getNet]
    assign_ndr -ndr clock_trunk -net [$new_net getName]
    lappend ::balance_nets [$new_net getName]
    foreach other [$new_net getITerms] {
      if {[$other isOutputSignal]} {
        lappend ::balance_nets [[[[$other getInst] findITerm A] getNet] getName]
      }
    }
    puts [format "trim: 1 pad on the arm of %s, flops from %.3f ns slow" [$inst getName] $first]
    incr count
  }
  return $count
}

# Measure, and pad where the window is over the target
# The window and slack read after the pads are for information only: the
# nets that the pads split lose their extracted parasitics and are estimated
# on Steiner trees, which moves the other sinks on them (in the first ECO's
# notes as well). The extraction at the end of the stage gives the result.
set window [flat_window]
report_window before $window
lassign [worst_slacks] setup_before hold_before
puts [format "trim: before, setup %.3f ns slow, hold %.3f ns fast" $setup_before $hold_before]
set before_insts [dict create]
foreach inst [$block getInsts] {
  dict set before_insts [$inst getName] 1
}
lassign [dict get $window slow] width early late
set trim_latest [dict create slow $late]
set pads 0
if {$width > $trim_target} {
  set floor_slow [expr {(1.05 * $late - $trim_target) / 0.95}]
  puts [format "trim: floor %.3f ns slow for a window of %.3f ns" $floor_slow $trim_target]
  set subtree_cache [dict create]
  incr pads [trim_arms $floor_slow]
  set subtree_cache [dict create]
  incr pads [trim_branches [[$block findBTerm clk] getNet] $floor_slow]
  if {$pads > $pad_budget} {
    error "trim: $pads pads needed, more than the budget of $pad_budget: the balance ahead of this stage is off"
  }
  estimate_balance_nets
  set window [flat_window]
  report_window "after $pads pads, on estimated nets," $window
  lassign [worst_slacks] setup_after hold_after
  puts [format "trim: after the pads, setup %.3f ns slow, hold %.3f ns fast (estimated nets)" $setup_after $hold_after]
} else {
  puts [format "trim: window %.3f ns within the target of %.3f ns, nothing to pad" $width $trim_target]
}

if {$try} {
  puts "trim: try only, nothing saved"
  exit
}

# Place the pads and route their nets and the trunk again
# (flow/top/reroute.tcl), then repair antennas as the final stage does
if {$pads} {
  set added {}
  foreach inst [$block getInsts] {
    if {![dict exists $before_insts [$inst getName]]} {
      lappend added $inst
    }
  }
  # The final stage leaves no gate at the ceiling; a gate that the trim's
  # reroute brings there fails the stage
  set high_before [lmap item [antenna_pins_over [antenna_fractions $top_build/6_trim_antennas_before.rpt] $antenna_ceiling] {
    lindex $item 0}]
  remove_fillers
  route_changed_cells $added {} $top_build/6_trim_drc.rpt "trim: the route of the pads"
  set rounds [repair_broken_antennas trim $top_build/6_trim_antennas.rpt $top_build/6_trim_drc.rpt]
  set fractions [antenna_fractions $top_build/6_trim_antennas_after.rpt]
  antenna_report_over trim $fractions $antenna_margin
  set high {}
  foreach item [antenna_pins_over $fractions $antenna_ceiling] {
    if {[lsearch -exact $high_before [lindex $item 0]] < 0} {
      lappend high [lindex $item 0]
    }
  }
  if {[llength $high]} {
    error "trim: [llength $high] gate pins newly at [format %.2f $antenna_ceiling] of the antenna limit or more: $high"
  }
  filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
  check_placement -verbose
  global_connect
  puts "trim: $pads pads placed and routed, $rounds antenna repair rounds"
}

# Save the database and DEF
# Both are written ahead of extraction, which drops the router's patches.
save_stage 6_final.odb
write_def $top_build/6_final.def
puts "stage: wrote $top_build/6_final.def"

# Time the extracted layout and read the window on it
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_corner_spefs $top_build/6_final $corners
set window [flat_window]
report_window extracted $window
lassign [worst_slacks] setup_final hold_final
puts [format "trim: extracted, setup %.3f ns slow, hold %.3f ns fast" $setup_final $hold_final]
if {[lindex [dict get $window slow] 0] > $window_limit} {
  puts "trim: the window is over the limit of $window_limit ns on this estimate; make check-flat judges it"
}
report_design_area
report_worst_slack -max
report_tns
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3
report_checks -path_delay min -group_path_count 3 -digits 3
