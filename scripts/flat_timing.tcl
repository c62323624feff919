# Flat timing over the top and its partitions

# Inputs come from the environment: TOP_OUT and PART_OUT are the sign-off
# folders of the two levels, MODE and CORNER pick one analysis, REPORT is
# the file to write. One corner is loaded a session, as in sign-off.
foreach name {TOP_OUT PART_OUT MODE CORNER REPORT} {
  if {![info exists ::env($name)]} {
    puts "flat_timing: FAIL $name is not set"
    exit 1
  }
}
set mode $::env(MODE)
set corner $::env(CORNER)
set skew_limit 0.7
set insertion_limit 5.1

# Fail on any missing input
proc need {path} {
  if {![file exists $path]} {
    puts "flat_timing: FAIL missing $path"
    exit 1
  }
  return $path
}

# Find the one file of a corner in a folder
proc corner_file {folder pattern} {
  set found [glob -nocomplain -directory $folder $pattern]
  if {[llength $found] != 1} {
    puts "flat_timing: FAIL [llength $found] files match $folder/$pattern"
    exit 1
  }
  return [lindex $found 0]
}

# Read the libraries of the corner
set cell_corners {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}
set sram_corners {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C}
read_liberty [need $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_[dict get $cell_corners $corner].lib]
foreach sram {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist} {
  read_liberty [need $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${sram}_[dict get $sram_corners $corner].lib]
}

# Link both netlists as one design
read_verilog [need $::env(PART_OUT)/layout/final.v]
read_verilog [need $::env(TOP_OUT)/layout/final.v]
link_design fpe_top
set partitions [get_cells -filter "ref_name == fpe_part" *]
if {[llength $partitions] != 4} {
  puts "flat_timing: FAIL [llength $partitions] partitions linked, expected 4"
  exit 1
}

# Read extracted parasitics for every level and copy
read_spef [corner_file $::env(TOP_OUT)/parasitics "*${corner}*.spef"]
set part_spef [corner_file $::env(PART_OUT)/parasitics "*${corner}*.spef"]
foreach partition $partitions {
  read_spef -path [get_full_name $partition] $part_spef
}

# Each clock gate's enable pin and the registers that its clock reaches,
# traced on the netlist before any constraint sets a pin constant
set all_gates [get_cells -quiet -hierarchical -filter "ref_name == sg13g2_slgcp_1" *]
set register_names [lsort [lmap cell [all_registers -edge_triggered] {get_full_name $cell}]]
set gate_clocked [dict create]
foreach gate $all_gates {
  set clocked {}
  foreach cell [get_fanout -from [get_pins -of_objects $gate -filter "direction == output"] -flat -only_cells] {
    set cell_name [get_full_name $cell]
    if {[lsearch -sorted -exact $register_names $cell_name] >= 0} {
      lappend clocked $cell_name
    }
  }
  dict set gate_clocked [get_full_name $gate] \
    [list [get_pins -of_objects $gate -filter "direction == input && lib_pin_name == GATE"] $clocked]
}

# Apply the top's constraints as sign-off does, on the built tree, so that
# port budgets count from the registers' mean clock arrival
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
read_sdc [need constraints/fpe_top_$mode.sdc]
set_propagated_clock [all_clocks]

# Collect the figures
set report [open $::env(REPORT) w]
puts $report "flat timing, mode $mode, corner $corner"
set failures {}
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts $report [format "setup WNS %.3f ns, TNS %.3f ns" $setup [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
puts $report [format "hold WNS %.3f ns" $hold]
if {$corner eq "slow" && $setup < 0} {
  lappend failures "setup $setup"
}
if {$corner eq "fast" && $hold < 0} {
  lappend failures "hold $hold"
}

# The earliest and latest arrival over every register and macro clock pin of
# a clock, as {earliest latest count}, or {} where it has no such pin
proc clock_window {clock} {
  set name [get_name $clock]
  # Registers on the falling edge count from the falling edge of the clock
  set fall_edge [sta::time_sta_ui [lindex [$clock waveform] 1]]
  set rise_pins [get_pins -quiet -of_objects [all_registers -rise_clock $name -edge_triggered] -filter "is_clock"]
  set fall_pins [get_pins -quiet -of_objects [all_registers -fall_clock $name -edge_triggered] -filter "is_clock"]
  set pins [concat $rise_pins $fall_pins]
  if {![llength $pins]} {
    return {}
  }
  # A falling-edge register may sense a falling edge at its pin, or a rising
  # one behind an inverter; the arrival that belongs to the clock's falling
  # edge is the one at or after that edge's time.
  set latest -1e9
  set earliest 1e9
  foreach edge_pins [list $rise_pins $fall_pins] offset [list 0.0 $fall_edge] {
    foreach pin $edge_pins {
      set late ""
      set early ""
      foreach edge {rise fall} {
        set max [get_property $pin arrival_max_$edge]
        set min [get_property $pin arrival_min_$edge]
        if {$max eq "" || $min eq "" || $max eq "INF" || $min < $offset} {
          continue
        }
        if {$offset == 0.0 && $edge eq "fall"} {
          continue
        }
        set late $max
        set early $min
      }
      if {$late eq ""} {
        continue
      }
      set latest [expr {max($latest, $late - $offset)}]
      set earliest [expr {min($earliest, $early - $offset)}]
    }
  }
  if {$latest < 0} {
    return [list "" "" [llength $pins]]
  }
  return [list $earliest $latest [llength $pins]]
}

# Measure insertion delay and skew. The figure that passes or fails is the
# latest late arrival against the earliest early one, with the constraints'
# 5% derates on the whole path and no common path removed, which bounds the
# skew from above.
set windows {}
foreach clock [all_clocks] {
  set name [get_name $clock]
  set window [clock_window $clock]
  if {![llength $window]} {
    continue
  }
  lassign $window earliest latest count
  if {$latest eq ""} {
    lappend failures "no arrival read on the $name clock pins"
    continue
  }
  dict set windows $name $window
  set spread [expr {$latest - $earliest}]
  puts $report [format "clock %s: %d pins, insertion %.3f to %.3f ns, spread %.3f ns" $name $count $earliest $latest $spread]
  if {$latest > $insertion_limit} {
    lappend failures "insertion of $name [format %.3f $latest]"
  }
  if {$spread > $skew_limit} {
    lappend failures "skew of $name [format %.3f $spread]"
  }
}

# List the worst paths
report_checks -path_delay max -group_path_count 3 -digits 3 > $::env(REPORT).setup
report_checks -path_delay min -group_path_count 3 -digits 3 > $::env(REPORT).hold
report_clock_skew -digits 3 >> $::env(REPORT).setup

# For information only, the same window without derates: how much of the
# spread above is the derates' share rather than arrival difference. It
# neither passes nor fails the check.
set_timing_derate -early 1.0
set_timing_derate -late 1.0
foreach clock [all_clocks] {
  set name [get_name $clock]
  if {![dict exists $windows $name]} {
    continue
  }
  lassign [clock_window $clock] earliest latest count
  if {$latest eq ""} {
    lappend failures "no arrival without derates read on the $name clock pins"
    continue
  }
  puts $report [format "clock %s without derates (information): insertion %.3f to %.3f ns, spread %.3f ns" \
    $name $earliest $latest [expr {$latest - $earliest}]]
}

# Paths through clear and preset arcs
# Every internal reset asserts on its synchronizer's clock edge, so a path
# from that flop through the reset tree and a register's clear-to-Q arc is
# an ordinary one-cycle path, held to the same setup and hold checks, with
# the same derates, uncertainty and port budgets, as any other. OpenSTA
# leaves these arcs out by default; here they are switched on, in every
# mode and at every corner, and any path under 0 fails the check. Its
# endpoints are the outputs, the registers that another reset clears or
# presets, and the enables of the clock gates that clock such a register.
# Registers that the same reset clears are held in reset. Registers and
# SRAM words without a reset are not counted: no reset defines their value,
# and the four-state reset check (make check-xprop) runs the block out of
# reset with every one of them unknown and finds no unknown valid, ready,
# m_axis_tlast or jtag_tdo, so a value loaded during the assertion is no
# worse than the unknown one that the block already tolerates there.
# jtag_trst_n clears the TAP at once, as IEEE 1149.1 asks, and reaches no
# synchronizer, so it is no source here; the registers that it clears are
# another reset's for every synchronizer.
file delete $::env(REPORT).clear
# the derates of the constraints again, which the window above took off
read_sdc [need constraints/fpe_top_$mode.sdc]
set_propagated_clock [all_clocks]
set async_pins [get_pins -quiet -hierarchical -filter "direction == input" {*/RESET_B */SET_B}]
if {![llength $async_pins]} {
  lappend failures "no clear or preset pin found for the clear-arc check"
}
set owner [dict create]
set sources [get_fanin -to $async_pins -startpoints_only -flat]
# the registers whose clear or preset each source reaches without passing
# a register, and the register that each source is
set reached [dict create]
set source_cell [dict create]
set port_sources {}
foreach source $sources {
  set name [get_full_name $source]
  # a register without a reset has its pin tied, and the tie is no source
  if {[regexp {/(RESET_B|SET_B)$} $name]} continue
  set pins {}
  set cells {}
  # a register source is named by its clock pin, and its fanout starts at
  # its outputs; a port's registers (the TAP's, cleared by jtag_trst_n) are
  # registers of another reset for every synchronizer
  set from $source
  if {![$source is_top_level_port]} {
    set from [get_pins -of_objects [get_cells -of_objects $source] -filter "direction == output"]
  }
  foreach pin [get_fanout -from $from -endpoints_only -flat] {
    if {[regexp {/(RESET_B|SET_B)$} [get_full_name $pin]]} {
      set cell [get_cells -of_objects $pin]
      lappend pins $pin
      lappend cells [get_full_name $cell]
      dict set owner [get_full_name $cell] $cell
    }
  }
  if {[$source is_top_level_port]} {
    lappend port_sources $name
    continue
  }
  dict set reached $name [list $pins [lsort -unique $cells]]
  dict set source_cell $name [list $source [get_full_name [get_cells -of_objects $source]]]
}
puts $report "sources of clear and preset pins: [join [lsort [dict keys $reached]] {, }]; ports [join [lsort $port_sources] {, }]; [dict size $owner] registers with a driven clear or preset"
# the top's four synchronizers and each partition's own; in the shift mode
# scan_mode hands the raw resets to the tester, and no synchronizer reaches
# a clear
set expected [expr {$mode eq "shift" ? 0 : 8}]
if {[dict size $source_cell] != $expected} {
  lappend failures "[dict size $source_cell] reset synchronizers found for the clear-arc check, expected $expected"
}
# A clock-gate enable belongs to the domains of the registers with a reset
# that its gate clocks, and counts for a source where one of them is not
# held in reset with it. A gate that clocks only registers without one
# belongs to no reset domain, and what a partial enable can do there is what
# a partial load can do to those registers.
if {![llength $all_gates]} {
  lappend failures "no clock gate found for the clear-arc check"
}
set gate_regs [dict create]
dict for {gate_name gate_entry} $gate_clocked {
  lassign $gate_entry gate_pin clocked
  # a gate whose clock reaches no register means the trace failed
  if {![llength $clocked]} {
    lappend failures "the clock of gate $gate_name reaches no register"
  }
  set with_reset [lmap cell_name $clocked {expr {[dict exists $owner $cell_name] ? $cell_name : [continue]}}]
  if {[llength $with_reset]} {
    dict set gate_regs $gate_name [list $gate_pin $with_reset]
  }
}
puts $report "[llength $all_gates] clock gates, [dict size $gate_regs] of them clocking a register with a reset"
# close each source's registers over the synchronizers that it clears
set cleared [dict create]
dict for {name entry} $reached {
  set cells [lindex $entry 1]
  set changed 1
  while {$changed} {
    set changed 0
    dict for {other other_entry} $source_cell {
      if {$other ne $name && [lsearch -sorted -exact $cells [lindex $other_entry 1]] >= 0} {
        foreach cell [lindex [dict get $reached $other] 1] {
          if {[lsearch -sorted -exact $cells $cell] < 0} {
            set cells [lsort [concat $cells [list $cell]]]
            set changed 1
          }
        }
      }
    }
  }
  dict set cleared $name $cells
}
set sta_preset_clear_arcs_enabled 1
set clear_worst {max {} min {}}
dict for {name entry} $source_cell {
  set cells [dict get $cleared $name]
  set targets {}
  dict for {cell_name cell} $owner {
    if {[lsearch -sorted -exact $cells $cell_name] < 0} {
      lappend targets $cell
    }
  }
  set through [lindex [dict get $reached $name] 0]
  if {![llength $through]} {
    lappend failures "clear arcs from $name: no clear pin reached"
    continue
  }
  set gate_pins {}
  dict for {gate_name gate_entry} $gate_regs {
    foreach cell_name [lindex $gate_entry 1] {
      if {[lsearch -sorted -exact $cells $cell_name] < 0} {
        lappend gate_pins [lindex $gate_entry 0]
        break
      }
    }
  }
  set ends [concat $targets $gate_pins [all_outputs]]
  foreach delay {max min} kind {setup hold} {
    # the worst path of each endpoint under 0.2 ns; OpenSTA frees one query's
    # paths at the next, so each list is read before another query runs
    set paths [find_timing_paths -from [lindex $entry 0] -through $through -to $ends \
      -path_delay $delay -group_path_count 1000 -endpoint_path_count 1 -slack_max 0.2]
    set worst ""
    set failing 0
    set listed {}
    foreach path $paths {
      set slack [get_property $path slack]
      set endpoint [get_full_name [get_property $path endpoint]]
      if {$worst eq "" || $slack < [lindex $worst 0]} {
        set worst [list $slack $endpoint]
      }
      if {$slack < 0} {
        incr failing
        lappend listed [format "%s %.3f" $endpoint $slack]
      }
    }
    # with none under 0.2 ns, the worst of all
    if {$worst eq ""} {
      foreach path [find_timing_paths -from [lindex $entry 0] -through $through -to $ends \
        -path_delay $delay -group_path_count 1 -endpoint_path_count 1] {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < [lindex $worst 0]} {
          set worst [list $slack [get_full_name [get_property $path endpoint]]]
        }
      }
    }
    set head [format "clear arcs from %s (%d registers in reset with it, %d others, %d gate enables) %s:" \
      $name [llength $cells] [llength $targets] [llength $gate_pins] $kind]
    if {$worst eq ""} {
      puts $report "$head no timed path"
      lappend failures "no timed $kind path through the clears from $name"
      continue
    }
    puts $report [format "%s worst %.3f ns to %s, %d endpoints under 0" $head {*}$worst $failing]
    set previous [dict get $clear_worst $delay]
    if {$previous eq "" || [lindex $worst 0] < [lindex $previous 0]} {
      dict set clear_worst $delay $worst
    }
    foreach line [lrange $listed 0 19] {
      puts $report "  $line"
    }
    if {$failing} {
      lappend failures "clear-arc $kind [format %.3f [lindex $worst 0]] ns to [lindex $worst 1] ($failing endpoints)"
      report_checks -from [lindex $entry 0] -through $through -to $ends \
        -path_delay $delay -group_path_count 3 -digits 3 >> $::env(REPORT).clear
    }
  }
}
foreach delay {max min} kind {setup hold} {
  set worst [dict get $clear_worst $delay]
  if {$worst eq ""} {
    puts $report "clear arcs $kind: no timed path"
  } else {
    puts $report [format "clear arcs %s: worst %.3f ns to %s" $kind {*}$worst]
  }
}
set sta_preset_clear_arcs_enabled 0

if {[llength $failures]} {
  puts $report "FAIL [join $failures {, }]"
  puts "flat_timing: FAIL $mode $corner: [join $failures {, }]"
  close $report
  exit 1
}
puts $report "PASS"
puts "flat_timing: PASS $mode $corner"
close $report
exit 0
