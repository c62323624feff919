# Reroute after an edit of the routed top, and antenna repair rounds

# Legalize new or changed cells and route their nets again
# Only the changed cells move. The trunk is routed again from its guides,
# since the router, reading a saved route in a new session, writes the
# trunk's double-width wires back with points missing. The nets of the
# changed cells and the nets in touched lose their wires and are routed
# again; the stage fails, with the message given, unless the route ends
# with every net routed and no violation.
proc route_changed_cells {changed touched drc message} {
  set block [ord::get_db_block]
  set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5
  set_global_routing_layer_adjustment Metal2 0.5
  set_global_routing_layer_adjustment Metal3 0.1
  set_global_routing_layer_adjustment Metal4 0.1
  set_global_routing_layer_adjustment Metal5 0.0
  global_route -start_incremental
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getNonDefaultRule] eq "NULL"} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $changed $inst] < 0} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  global_connect
  foreach inst $changed {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        lappend touched $net
      }
    }
  }
  foreach net [lsort -unique $touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental -allow_congestion
  detailed_route -output_drc $drc -drc_report_iter_step 5 -verbose 1
  if {![design_is_routed -verbose] || [drt::detailed_route_num_drvs]} {
    error "$message is not clean"
  }
}

# List gate pins over the antenna limit
proc antenna_violations {path} {
  check_antennas -report_file $path
  set found [dict create]
  set file [open $path]
  set net ""
  set pin ""
  while {[gets $file line] >= 0} {
    if {[regexp {^Net:\s+(\S+)} $line -> net]} {
      set pin ""
    } elseif {[regexp {^\s+Pin:\s+(\S+)} $line -> pin]} {
    } elseif {[string match *VIOLATED* $line]} {
      if {$net eq "" || $pin eq ""} {
        close $file
        error "antenna: unparsed antenna report line in $path: $line"
      }
      dict set found $pin $net
    }
  }
  close $file
  return $found
}

# Repair antennas that a reroute breaks
# Up to three rounds of the router's repair, each routed clean; returns the
# number of rounds, and fails if a violation is left. The tag begins each
# line that it prints.
proc repair_broken_antennas {tag report drc} {
  set left [antenna_violations $report]
  set round 0
  while {[dict size $left] && $round < 3} {
    incr round
    puts "$tag, antenna repair round $round, [dict size $left] violations"
    repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 10 -allow_congestion
    global_connect
    detailed_route -output_drc $drc -drc_report_iter_step 5 -verbose 1
    if {![design_is_routed] || [drt::detailed_route_num_drvs]} {
      error "$tag, the route of antenna repair round $round is not clean"
    }
    set left [antenna_violations $report]
  }
  if {[dict size $left]} {
    error "$tag, [dict size $left] antenna violations left: [dict keys $left]"
  }
  return $round
}
