# Force partition timing views

source flow/common/open.tcl

set corner $::env(PART_CORNER)
set views $::env(PART_VIEWS)
file mkdir $views

# Open one corner only, so each view keeps its own clock to output.
open_stage $::env(PART_IN) [list $corner]

# Read the constraints without input drivers, because write_timing_model
# would add the driver's delay to every arc that the top times again.
set ::timing_view 1
read_sdc $::env(SDC_FILE)

# Leave derates and uncertainty out of the arcs, because the top applies its
# own to the partition as a cell.
unset_timing_derate
set_clock_uncertainty 0 [all_clocks]
estimate_parasitics -placement

# Zero the source latency, which write_timing_model would add to the arcs.
set_clock_latency -source 0 [all_clocks]
write_timing_model -scene $corner -library_name fpe_part_$corner -cell_name fpe_part \
  [file join $views fpe_part_$corner.lib]
puts "views: wrote fpe_part_$corner.lib"

# Write the abstract once. The obstructions that write_abstract_lef bloats
# follow the routed shapes, so they moved by 0.48 um between two routes of
# the same floorplan, and the top's sign-off compares the abstract that the
# top was made with against the partition's final one. Each obstruction is
# therefore widened to a fixed rectangle from the die's outline: 2 um inside
# the west, east and north edges (the west pins end 1 um inside) and down to
# the south edge, as the tool draws it. The stage fails if any shape that
# the tool found lies outside that rectangle, so the abstract always covers
# the partition, and the pins, the only other content, come from the
# floorplan. Any stage of one floorplan then writes the same abstract.
proc fixed_obstructions {path} {
  set die [ord::get_die_area]
  set keep [list 2.0 0.0 [expr {[lindex $die 2] - 2.0}] [expr {[lindex $die 3] - 2.0}]]
  set fixed [format "%.3f %.3f %.3f %.3f" {*}$keep]
  set in [open $path]
  set lines [split [read $in] "\n"]
  close $in
  set out {}
  set in_obs 0
  set count 0
  foreach line $lines {
    if {[regexp {^\s*OBS\s*$} $line]} {
      set in_obs 1
    } elseif {$in_obs && [regexp {^\s*END\s*$} $line]} {
      set in_obs 0
    } elseif {$in_obs && [regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> pad x1 y1 x2 y2]} {
      if {$x1 < [lindex $keep 0] || $y1 < [lindex $keep 1] || $x2 > [lindex $keep 2] || $y2 > [lindex $keep 3]} {
        error "views: obstruction $x1 $y1 $x2 $y2 lies outside the fixed rectangle $fixed"
      }
      set line "${pad}RECT  $fixed ;"
      incr count
    } elseif {$in_obs && [regexp {RECT|POLYGON} $line]} {
      error "views: unparsed obstruction line: $line"
    }
    lappend out $line
  }
  if {$count == 0} {
    error "views: no obstruction found in $path"
  }
  set fh [open $path w]
  puts -nonewline $fh [join $out "\n"]
  close $fh
  puts "views: $count obstructions set to $fixed"
}

if {$corner eq "typ"} {
  write_abstract_lef -bloat_occupied_layers [file join $views fpe_part.lef]
  fixed_obstructions [file join $views fpe_part.lef]
  puts "views: wrote fpe_part.lef"
}
