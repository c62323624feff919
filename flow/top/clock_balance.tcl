# Clock sink balance on the extracted tree

# The tree stage balances the top's sinks on estimated wires, and the routed
# tree came out far from it: in top run 14d sign-off read the top's own
# sinks from 3.37 to 4.56 ns midway at the slow corner, where the tree stage
# had them within 0.1 ns of 3.98 ns, while the partitions' flops lie within
# 0.2 ns of 3.90 ns. On the extraction of the routed tree, a pad that delays
# only sinks that are late is taken out, the target is set just under the
# latest sink that is left, and pads go in front of every branch whose
# sinks are all early, from the root down, so that each branch gets the
# delay that its latest sink can take. The partitions' arms are padded to
# the same target.

set balance_cells {sg13g2_buf_* sg13g2_inv_* sg13g2_dlygate*}
set balance_gates {sg13g2_slgcp_* sg13g2_lgcp_*}
set balance_removable {clk_leaf_pad* clk_gate_pad* clk_root_pad* clk_input_pad*}

# Clock input of a cell that passes the clock on, or NULL
proc clock_input {inst} {
  set master [[$inst getMaster] getName]
  foreach pattern $::balance_cells {
    if {[string match $pattern $master]} {
      return [$inst findITerm A]
    }
  }
  foreach pattern $::balance_gates {
    if {[string match $pattern $master]} {
      return [$inst findITerm CLK]
    }
  }
  return NULL
}

# Read the partition's internal clock latency at each corner
# The view gives its flops' earliest and latest arrival behind the pin.
proc read_views {} {
  set ::view_spread {}
  foreach corner {slow fast} {
    set view [open $::part_views/fpe_part_$corner.lib]
    set text [read $view]
    close $view
    if {![regexp {pin\("clk"\).*?min_clock_tree_path.*?values\("([-0-9.]+)"\).*?max_clock_tree_path.*?values\("([-0-9.]+)"\)} $text -> early late]} {
      error "balance: no clock latency for clk in $::part_views/fpe_part_$corner.lib"
    }
    set ::view_$corner [expr {($early + $late) / 2.0}]
    set half [expr {($late - $early) / 2.0}]
    dict set ::view_spread $corner [list $half $half]
  }
}

# Midway clk arrival of a pin at the slow and the fast corner
proc midway {pin_name} {
  set vertex [lindex [[sta::find_pin $pin_name] vertices] 0]
  dict for {clock corners} [::clock_arrival::at_vertex $vertex rise 1] {
    if {$clock eq "clk"} {
      return [list [sta::time_sta_ui [dict get $corners slow]] [sta::time_sta_ui [dict get $corners fast]]]
    }
  }
  return {}
}

# Read every sink's arrival
# A partition counts at its flops' centre, its pin's arrival plus the
# view's internal latency.
proc read_sinks {} {
  sta::worst_slack_cmd max
  set ::sink_times [dict create]
  dict for {pin corners} [dict get [::clock_arrival::latencies] clk] {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL"} continue
    set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    set slow [sta::time_sta_ui [dict get $corners slow]]
    set fast [sta::time_sta_ui [dict get $corners fast]]
    if {[string match u_part*/clk $name]} {
      set slow [expr {$slow + $::view_slow}]
      set fast [expr {$fast + $::view_fast}]
    }
    dict set ::sink_times $name [list $slow $fast]
  }
  set ::subtree_cache [dict create]
}

# Latest and earliest sink below a net at each corner
# Returns {latest_slow earliest_slow latest_fast earliest_fast count}.
proc subtree {net} {
  set key [$net getName]
  if {[dict exists $::subtree_cache $key]} {
    return [dict get $::subtree_cache $key]
  }
  set result {-1e9 1e9 -1e9 1e9 0}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set input [clock_input $inst]
    if {$input ne "NULL" && [$input getNet] eq $net} {
      set output [[$inst getFirstOutput] getNet]
      if {$output eq "NULL"} continue
      set below [subtree $output]
    } else {
      set name "[$inst getName]/[[$iterm getMTerm] getName]"
      if {![dict exists $::sink_times $name]} continue
      lassign [dict get $::sink_times $name] slow fast
      set below [list $slow $slow $fast $fast 1]
    }
    lassign $result ls es lf ef count
    lassign $below bls bes blf bef bcount
    if {$bcount == 0} continue
    set result [list [expr {max($ls, $bls)}] [expr {min($es, $bes)}] [expr {max($lf, $blf)}] [expr {min($ef, $bef)}] [expr {$count + $bcount}]]
  }
  dict set ::subtree_cache $key $result
  return $result
}

# Size up the buffers on the latest top sink's clock path
# The routed tree can take a clock net far round: in top run 19 four
# sg13g2_buf_8 that the tree stage put on the free clock drove nets of 0.21
# to 0.24 pF, with output slews of 0.17 to 0.19 ns at the slow corner, and
# put u_bcast's control registers and list bank B's SRAMs 0.38 ns after
# every other top sink, so every other sink and the partitions' arms would
# have been padded up to them. Each round walks from the latest top sink
# back to the root and gives each buffer on the way that is not a pad and
# whose output slew at the slow corner is over late_slew the next drive
# strength; sizing keeps every net and its extracted wire. The rounds stop
# when the latest sink's path has nothing left to size.
proc size_late_branches {rounds late_slew} {
  set sizes {1 2 4 8 16}
  set total 0
  for {set round 1} {$round <= $rounds} {incr round} {
    read_sinks
    set latest ""
    set latest_slow -1e9
    dict for {name times} $::sink_times {
      if {[string match u_part*/clk $name]} continue
      if {[lindex $times 0] > $latest_slow} {
        set latest $name
        set latest_slow [lindex $times 0]
      }
    }
    if {$latest eq ""} {
      error "balance: no top sink read"
    }
    set split [string last / $latest]
    set inst [$::block findInst [string range $latest 0 [expr {$split - 1}]]]
    if {$inst eq "NULL"} {
      error "balance: no instance for $latest"
    }
    set net [[$inst findITerm [string range $latest [expr {$split + 1}] end]] getNet]
    set sized {}
    while {$net ne "NULL" && ![llength [$net getBTerms]]} {
      set driver [lindex [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
      if {$driver eq ""} break
      set cell [$driver getInst]
      set input [clock_input $cell]
      if {$input eq "NULL"} break
      set name [$cell getName]
      set pad 0
      foreach pattern $::balance_removable {
        if {[string match $pattern $name]} {
          set pad 1
        }
      }
      if {!$pad && [regexp {^sg13g2_buf_([0-9]+)$} [[$cell getMaster] getName] -> size]} {
        set next [lindex [lmap other $sizes {expr {$other > $size ? $other : [continue]}}] 0]
        set slew [get_property [sta::find_pin $name/X] slew_max]
        if {$next ne "" && $slew > $late_slew} {
          replace_cell $name sg13g2_buf_$next
          lappend sized [format "%s to sg13g2_buf_%s (%.3f ns)" $name $next $slew]
        }
      }
      set net [$input getNet]
    }
    if {![llength $sized]} {
      puts [format "balance: latest top sink %s at %.3f ns slow, nothing left to size on its path" $latest $latest_slow]
      break
    }
    puts [format "balance: round %d, latest top sink %s at %.3f ns slow, sized %s" $round $latest $latest_slow [join $sized {, }]]
    incr total [llength $sized]
  }
  return $total
}

# Pads whose removal moves only late sinks, and no sink before the floor
proc late_pads {net floor_slow floor_fast ceiling_slow} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set input [clock_input $inst]
    if {$input eq "NULL" || [$input getNet] ne $net} continue
    set output [[$inst getFirstOutput] getNet]
    if {$output eq "NULL"} continue
    lassign [subtree $output] ls es lf ef count
    if {$count == 0} continue
    set removable 0
    foreach pattern $::balance_removable {
      if {[string match $pattern [$inst getName]]} {
        set removable 1
      }
    }
    if {$removable && ![llength [[[$inst findITerm A] getNet] getBTerms]] && ![llength [$output getBTerms]]} {
      set name [$inst getName]
      set in_times [midway $name/A]
      set out_times [midway $name/X]
      if {![llength $in_times] || ![llength $out_times]} {
        error "balance: no clk arrival through $name"
      }
      lassign $in_times in_slow in_fast
      lassign $out_times out_slow out_fast
      set delay_slow [expr {$out_slow - $in_slow}]
      set delay_fast [expr {$out_fast - $in_fast}]
      if {$ls > $ceiling_slow && $es - $delay_slow >= $floor_slow && $ef - $delay_fast >= $floor_fast} {
        lappend found $inst
        continue
      }
    }
    lappend found {*}[late_pads $output $floor_slow $floor_fast $ceiling_slow]
  }
  return $found
}

# Take a pad out of the tree
# Returns the name of the net that its input and output nets become.
proc remove_pad {inst} {
  set output [[$inst getFirstOutput] getNet]
  set load NULL
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal]} {
      set load $iterm
      break
    }
  }
  remove_buffers [sta::find_instance [$inst getName]]
  return [[$load getNet] getName]
}

# Move a net's pins to a new net of the same name
# The incremental global route routes a new net from scratch. The new net
# takes no non-default rule: such a rule on a short clock net stopped the
# maze router with a heap underflow (GRT-0183).
proc renew_net {net} {
  set name [$net getName]
  set type [$net getSigType]
  set pins [$net getITerms]
  foreach iterm $pins {
    $iterm disconnect
  }
  odb::dbNet_destroy $net
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType $type
  foreach iterm $pins {
    $iterm connect $net
  }
}

# Number of pads for a deficit
# The slow corner sets the count, since its window is twice the fast one's,
# as long as the fast corner ends no more than fast_excess past its target.
# Wires and cells scale apart between the corners, so a branch can be early
# at one and on time at the other.
proc pad_count {deficit_slow deficit_fast} {
  set by_slow [expr {int(floor($deficit_slow / $::pad_step_slow + $::pad_round))}]
  set by_fast [expr {int(floor(($deficit_fast + $::fast_excess) / $::pad_step_fast))}]
  return [expr {max(0, min($by_slow, $by_fast, $::pad_limit))}]
}

# Pad a cell's or a sink's clock input
# The pads stand at the pin: one placed at an SRAM's corner drove 400 um of
# wire to the clock pin and took 0.36 ns in top run 16.
proc pad_input {iterm count {keep_rule 0}} {
  set inst [$iterm getInst]
  set pin_name "[$inst getName]/[[$iterm getMTerm] getName]"
  set box [$iterm getBBox]
  set site [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
  for {set index 0} {$index < $count} {incr index} {
    set net [[sta::sta_to_db_pin [get_pins $pin_name]] getNet]
    set rule [$net getNonDefaultRule]
    insert_buffer -buffer_cell $::pad_cell -net [$net getName] -load_pins [list $pin_name] \
      -location $site -buffer_name clk_balance_pad -net_name clk_balance_pad_net
    set new_net [[sta::sta_to_db_pin [get_pins $pin_name]] getNet]
    if {$keep_rule && $rule ne "NULL"} {
      assign_ndr -ndr [$rule getName] -net [$new_net getName]
    } else {
      $new_net setNonDefaultRule NULL
    }
    lappend ::balance_nets [$new_net getName]
  }
}

# Pad every branch whose sinks are all early, from the root down
proc pad_branches {net added_slow added_fast} {
  set count 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set input [clock_input $inst]
    if {$input ne "NULL" && [$input getNet] eq $net} {
      set output [[$inst getFirstOutput] getNet]
      if {$output eq "NULL"} continue
      lassign [subtree $output] ls es lf ef sinks
      if {$sinks == 0} continue
    } else {
      set name "[$inst getName]/[[$iterm getMTerm] getName]"
      if {![dict exists $::sink_times $name] || [string match u_part*/clk $name]} continue
      lassign [dict get $::sink_times $name] ls lf
      set output ""
    }
    set pads [pad_count [expr {$::target_slow - $ls - $added_slow}] [expr {$::target_fast - $lf - $added_fast}]]
    if {[$net getName] in $::merged_nets} {
      set pads 0
    }
    if {$pads > 0} {
      pad_input $iterm $pads
      incr count $pads
    }
    if {$output eq ""} {
      dict set ::planned $name [list [expr {$ls + $added_slow + $pads * $::pad_step_slow}] \
        [expr {$lf + $added_fast + $pads * $::pad_step_fast}]]
    }
    if {$output ne ""} {
      incr count [pad_branches $output [expr {$added_slow + $pads * $::pad_step_slow}] \
        [expr {$added_fast + $pads * $::pad_step_fast}]]
    }
  }
  return $count
}

# Spread of the top's own sinks and of the partitions' flop centres
proc report_balance {label} {
  read_sinks
  set top {}
  set parts {}
  dict for {name times} $::sink_times {
    if {[string match u_part*/clk $name]} {
      lappend parts $times
    } else {
      lappend top $times
    }
  }
  foreach {group times} [list top $top partitions $parts] {
    set slow [lmap item $times {lindex $item 0}]
    set fast [lmap item $times {lindex $item 1}]
    puts [format "balance: %s %s, %d sinks, %.3f to %.3f ns slow, %.3f to %.3f ns fast" $label $group \
      [llength $times] [tcl::mathfunc::min {*}$slow] [tcl::mathfunc::max {*}$slow] \
      [tcl::mathfunc::min {*}$fast] [tcl::mathfunc::max {*}$fast]]
  }

  # Estimate the flat window with the 5% derates
  # The partitions' flops spread by the view's own early and late latency
  # about their centre.
  foreach corner_index {0 1} corner {slow fast} {
    set early [tcl::mathfunc::min {*}[lmap item $top {lindex $item $corner_index}]]
    set late [tcl::mathfunc::max {*}[lmap item $top {lindex $item $corner_index}]]
    lassign [dict get $::view_spread $corner] below above
    foreach item $parts {
      set early [expr {min($early, [lindex $item $corner_index] - $below)}]
      set late [expr {max($late, [lindex $item $corner_index] + $above)}]
    }
    puts [format "balance: %s window about %.3f ns at the %s corner" $label [expr {1.05 * $late - 0.95 * $early}] $corner]
  }
}

# Estimate the nets that the balance changed
proc estimate_balance_nets {} {
  foreach name [lsort -unique $::balance_nets] {
    set net [get_nets -quiet $name]
    if {[llength $net]} {
      est::estimate_parasitic_net $net
    }
  }
  set ::balance_nets {}
}

# Planned arrivals after the pads, at a pad's delay a step
proc report_planned {} {
  set top [dict values $::planned]
  set parts [lmap {name times} $::sink_times {expr {[string match u_part*/clk $name] ? $times : [continue]}}]
  foreach corner_index {0 1} corner {slow fast} {
    set values [lmap item $top {lindex $item $corner_index}]
    set early [tcl::mathfunc::min {*}$values]
    set late [tcl::mathfunc::max {*}$values]
    lassign [dict get $::view_spread $corner] below above
    foreach item $parts {
      set early [expr {min($early, [lindex $item $corner_index] - $below)}]
      set late [expr {max($late, [lindex $item $corner_index] + $above)}]
    }
    puts [format "balance: planned top sinks %.3f to %.3f ns, window about %.3f ns at the %s corner" \
      [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] [expr {1.05 * $late - 0.95 * $early}] $corner]
  }
  set dump [open $::top_build/5_3_eco_balance.tsv w]
  dict for {name times} $::planned {
    puts $dump "$name\t[join $times \t]"
  }
  close $dump
  set order [lsort -real -index 1 [lmap {name times} $::planned {list $name [lindex $times 0]}]]
  foreach item [lrange $order 0 4] {
    puts [format "balance: planned earliest %s %.3f ns slow" {*}$item]
  }
}
