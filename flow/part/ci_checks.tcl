# Force partition checks for CI

source flow/common/open.tcl

open_stage $::env(PART_IN)
set block [ord::get_db_block]
set failures {}

# read the constraints and keep what they printed
utl::teeStringBegin
read_sdc $::env(SDC_FILE)
set sdc_log [utl::teeStringEnd]
foreach line [split $sdc_log "\n"] {
  if {[regexp -nocase {not found|no (ports|pins|cells|nets|clocks) match} $line]} {
    lappend failures "constraint matches nothing: $line"
  }
}

# unconstrained endpoints and other gaps in the constraints
utl::teeStringBegin
check_setup -verbose -unconstrained_endpoints -no_clock -no_input_delay -no_output_delay \
  -multiple_clock -loops -generated_clocks
set setup_log [string trim [utl::teeStringEnd]]
if {$setup_log ne ""} {
  foreach line [lrange [split $setup_log "\n"] 0 20] {
    lappend failures "check_setup: $line"
  }
}

# macros placed, inside the core and apart
set core [$block getCoreArea]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {![$inst isFixed]} {
    lappend failures "macro [$inst getName] is not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro [$inst getName] lies outside the core"
  }
}

# Check every supply pin's net, and both grids without the cells, which are
# not on their rows before detailed placement.
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne [$iterm getSigType]} {
      lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected"
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} {
    lappend failures "check_power_grid $net: $message"
  }
}

# report
set report [open $::env(PART_OUT) w]
foreach failure $failures {
  puts $report $failure
}
close $report
if {[llength $failures]} {
  puts "ci: [llength $failures] failures"
  foreach failure [lrange $failures 0 30] {
    puts "ci: $failure"
  }
  exit 1
}
puts "ci: constraints, endpoints, macros and supplies are clean"
