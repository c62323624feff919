# Flat clock estimate of a top database

# Inputs come from the environment: TOP_BUILD and PART_VIEWS as for the
# top's stages, STAGE the database in TOP_BUILD (4_cts.odb by default),
# CORNER the one corner to load, REPORT the file to write. Each partition
# flop is estimated as its clock pin's arrival plus the view's internal
# latency, early with the view's minimum and late with its maximum, both
# under the constraints' derates.
foreach name {TOP_BUILD PART_VIEWS CORNER REPORT} {
  if {![info exists ::env($name)]} {
    puts "cts_flat: FAIL $name is not set"
    exit 1
  }
}
set corners [list $::env(CORNER)]
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "4_cts.odb"}]
source flow/top/load.tcl
set ::clock_tree_built 1
load_stage $stage
set block [ord::get_db_block]
set_propagated_clock [all_clocks]
if {[string match 5_* $stage]} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}
sta::worst_slack_cmd max
sta::worst_slack_cmd min
puts "cts_flat: $stage at the $::env(CORNER) corner"

# Read the view's latency and the derates
set view [open $part_views/fpe_part_$::env(CORNER).lib]
set text [read $view]
close $view
if {![regexp {pin\("clk"\).*?min_clock_tree_path.*?values\("([-0-9.]+)"\).*?max_clock_tree_path.*?values\("([-0-9.]+)"\)} $text -> view_early view_late]} {
  puts "cts_flat: FAIL no clock latency in the $::env(CORNER) view"
  exit 1
}
set early_derate 0.95
set late_derate 1.05

# Group a sink by its top-level module
proc group_of {name} {
  set group [lindex [split $name ./] 0]
  if {[string match *u_sram* $name]} {
    set group "$group SRAMs"
  }
  return $group
}

# Gather each group's window per clock
# Arrivals are those of the rising edge at each register's clock pin, as the
# flat check reads them.
set windows {}
foreach clock {clk axil_clk} {
  foreach pin [get_pins -of_objects [all_registers -rise_clock $clock -edge_triggered] -filter "is_clock"] {
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {$late eq "" || $early eq "" || $late eq "INF"} continue
    if {[get_property [get_cells -of_objects $pin] ref_name] eq "fpe_part"} continue
    set group [group_of [get_full_name $pin]]
    dict lappend windows [list $clock $group] [list $early $late]
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fpe_part"} continue
  set vertex [lindex [[sta::find_pin [$inst getName]/clk] vertices] 0]
  set early [sta::time_sta_ui [lindex [dict values [::clock_arrival::edges $vertex rise min]] 0]]
  set late [sta::time_sta_ui [lindex [dict values [::clock_arrival::edges $vertex rise max]] 0]]
  set early [expr {$early + $early_derate * $view_early}]
  set late [expr {$late + $late_derate * $view_late}]
  dict lappend windows [list clk "[$inst getName] flops"] [list $early $late]
}

# Write the windows
set report [open $::env(REPORT) w]
puts $report [format "%s, %s corner, view %.3f to %.3f ns" $stage $::env(CORNER) $view_early $view_late]
foreach clock {clk axil_clk} {
  set earliest 1e9
  set latest -1e9
  puts $report "clock $clock"
  foreach key [lsort [dict keys $windows [list $clock *]]] {
    set entries [dict get $windows $key]
    set early [tcl::mathfunc::min {*}[lmap entry $entries {lindex $entry 0}]]
    set late [tcl::mathfunc::max {*}[lmap entry $entries {lindex $entry 1}]]
    set earliest [expr {min($earliest, $early)}]
    set latest [expr {max($latest, $late)}]
    puts $report [format "  %-24s %5d pins, early from %.3f, late to %.3f ns" [lindex $key 1] [llength $entries] $early $late]
  }
  puts $report [format "  spread %.3f ns, insertion %.3f to %.3f ns" [expr {$latest - $earliest}] $earliest $latest]
  puts [format "cts_flat: %s spread %.3f ns, insertion %.3f to %.3f ns" $clock [expr {$latest - $earliest}] $earliest $latest]
}

# Add the stream inputs' slack
set ports [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tlast m_axis_tready}]
puts $report [format "stream inputs: setup %.3f ns, hold %.3f ns" \
  [get_property [lindex [find_timing_paths -from $ports -path_delay max] 0] slack] \
  [get_property [lindex [find_timing_paths -from $ports -path_delay min] 0] slack]]
puts $report [format "design: setup %.3f ns, hold %.3f ns" [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
close $report
puts "cts_flat: wrote $::env(REPORT)"
