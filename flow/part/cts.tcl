# Force partition clock tree

source flow/common/open.tcl
source flow/common/regions.tcl
source flow/common/chains.tcl
source flow/common/summary.tcl

open_stage $::env(PART_IN)
read_sdc $::env(SDC_FILE)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Keep sg13g2_buf_1 out of repair, as in placement, and the kit's
# clock gates and sighold cells out of every step.
set_dont_use {sg13g2_buf_1 sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}

# Slow-corner clock arrival at every register clock pin, by pin name
proc register_arrivals {} {
  set arrivals {}
  dict for {clock pins} [::clock_arrival::latencies] {
    dict for {pin corners} $pins {
      dict set arrivals [[sta::sta_to_db_pin $pin] getName] [sta::time_sta_ui [dict get $corners slow]]
    }
  }
  return $arrivals
}

# Register clock pins below a clock net, through buffers and gates
proc registers_below {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1" && [[$inst getMaster] isSequential]} {
      lappend found [$iterm getName]
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend found {*}[registers_below [$output getNet]]
      }
    }
  }
  return $found
}

proc slow_arrival {pin} {
  set times [::clock_arrival::at_vertex [lindex [[sta::find_pin $pin] vertices] 0] rise]
  return [sta::time_sta_ui [dict get [lindex $times 1] slow]]
}

# Take a buffer out of the tree and hang its loads on its input net
proc remove_clock_buffer {inst} {
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm X] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] ne $inst} {
      $iterm disconnect
      $iterm connect $input
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}

# Put a delay buffer between a clock net and some of its loads, at their centroid
proc delay_loads {net loads} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set x 0
  set y 0
  foreach name $loads {
    lassign [[[$block findITerm $name] getInst] getLocation] load_x load_y
    incr x $load_x
    incr y $load_y
  }
  set x [expr {$x / double([llength $loads] * $dbu)}]
  set y [expr {$y / double([llength $loads] * $dbu)}]
  set name clkdelay_$::clock_delay_count
  insert_buffer -buffer_cell sg13g2_buf_2 -net [$net getName] -load_pins [lmap load $loads {get_pins $load}] \
    -location [list $x $y] -buffer_name $name -net_name ${name}_net
  incr ::clock_delay_count
  return [[[[$block findITerm [lindex $loads 0]] getNet] getFirstOutput] getInst]
}

# Build the tree with at most eight sinks a leaf buffer and buffers along the
# root wire. The kit's fanout limit of 8 binds the clock nets too.
repair_clock_inverters
clock_tree_synthesis -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 60 \
  -distance_between_buffers 100 -repair_clock_nets
set_propagated_clock [all_clocks]

# Read the constraints again, so that the port delays count from the
# registers' mean clock arrival on the built tree.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

# legalize the tree buffers
join_regions
detailed_placement
estimate_parasitics -placement
report_stage tree

# The tree builder balances each gate's branch against the free registers
# with whole sg13g2_buf_16 stages (its delaybuf_ cells), from an estimate
# made before the branch is built, and can overshoot by a stage or more.
# Remove, latest first, each such buffer that has registers after the
# window around the mean arrival, as long as none falls before it. The
# window of 0.15 ns at the slow corner leaves the top and the other
# partitions most of the specification's skew, which is measured flat
# across the chip.
set block [ord::get_db_block]
set arrivals [register_arrivals]
set times [dict values $arrivals]
set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
set window 0.15
while {1} {
  set latest ""
  set latest_late 0
  foreach inst [$block getInsts] {
    if {![string match "*delaybuf_*" [$inst getName]]} continue
    set delay [expr {[slow_arrival [[$inst findITerm X] getName]] - [slow_arrival [[$inst findITerm A] getName]]}]
    set times [lmap pin [registers_below [[$inst findITerm X] getNet]] {dict get $arrivals $pin}]
    set early [tcl::mathfunc::min {*}$times]
    set late [tcl::mathfunc::max {*}$times]
    if {$late > $mean + $window / 2 && $early - $delay > $mean - $window / 2 && $late > $latest_late} {
      set latest $inst
      set latest_late $late
      set message [format "%s, %d registers at %.3f to %.3f ns, %.3f ns" [$inst getName] [llength $times] $early $late $delay]
    }
  }
  if {$latest eq ""} break
  puts "skew: removed $message"
  remove_clock_buffer $latest
  estimate_parasitics -placement
  set arrivals [register_arrivals]
}

# Delay the early branches into the window below the latest register, first
# whole gated groups at their gate's clock pin and then single leaves. Leaf
# buffers with one to three registers, and groups that the tree builder
# left a stage short, arrive up to 0.27 ns before the latest register. A
# branch that a delay would push past the latest register is left alone.
set ::clock_delay_count 0
set sizes {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set latest_time [tcl::mathfunc::max {*}[dict values $arrivals]]
set floor [expr {$latest_time - $window}]
puts [format "skew: latest register at %.3f ns, lifting branches below %.3f ns" $latest_time $floor]
for {set pass 0} {$pass < 2} {incr pass} {
  foreach level {gate leaf} {
    set branches {}
    if {$level eq "gate"} {
      foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} continue
        set clock [$inst findITerm CLK]
        dict set branches [$clock getName] [list [$clock getNet] [list [$clock getName]] [registers_below [[$inst findITerm GCLK] getNet]]]
      }
    } else {
      set leaves {}
      dict for {pin time} $arrivals {
        dict lappend leaves [[[$block findITerm $pin] getNet] getName] $pin
      }
      dict for {name pins} $leaves {
        dict set branches $name [list [$block findNet $name] $pins $pins]
      }
    }
    set inserted {}
    dict for {key branch} $branches {
      lassign $branch net loads registers
      set times [lmap pin $registers {dict get $arrivals $pin}]
      if {[tcl::mathfunc::min {*}$times] >= $floor || [tcl::mathfunc::max {*}$times] > $latest_time - 0.06} continue
      dict set inserted [delay_loads $net $loads] $registers
    }
    set count [dict size $inserted]

    # A buffer that overshoots is tried in the next stronger size, which
    # has less delay into the same load, and taken out after the last.
    set undone 0
    while {[dict size $inserted]} {
      estimate_parasitics -placement
      set arrivals [register_arrivals]
      set retry {}
      dict for {inst registers} $inserted {
        if {[tcl::mathfunc::max {*}[lmap pin $registers {dict get $arrivals $pin}]] <= $latest_time} continue
        set size [lsearch $sizes [[$inst getMaster] getName]]
        if {$size + 1 < [llength $sizes]} {
          $inst swapMaster [[ord::get_db] findMaster [lindex $sizes $size+1]]
          dict set retry $inst $registers
        } else {
          remove_clock_buffer $inst
          incr undone
        }
      }
      set inserted $retry
    }
    estimate_parasitics -placement
    set arrivals [register_arrivals]
    puts "skew: pass $pass, $count $level delays, $undone taken out again"
  }
}

# legalize the delay buffers
join_regions
detailed_placement
estimate_parasitics -placement
report_stage cts

# repair setup, strip the buffer chains and repair those paths again
repair_timing -setup -skip_last_gasp
if {[remove_buffer_chains]} {
  repair_timing -setup -skip_last_gasp -sequence unbuffer,sizeup,swap,clone,split
}

# Repair hold at the fast corner with the slow corner loaded. The margin
# covers the step from estimated to extracted wires.
repair_timing -hold -hold_margin 0.05

# legalize
join_regions
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement
report_stage cts

save_stage $::env(PART_OUT)
