# Top-level hand-off views

set corner $::env(VIEWS_CORNER)
set views $::env(VIEWS_DIR)
file mkdir $views

# Read the kit, the SRAMs and the partition at one corner only, so that the
# view keeps this corner's clock to output.
set corners [list $corner]
source flow/top/load.tcl
read_db $::env(VIEWS_ODB)
read_spef $::env(VIEWS_SPEF)

# Read the constraints without input drivers, because write_timing_model
# would add the driver's delay to every arc. The top's SDC sets them on every
# input, the clocks among them, so the command is silenced while it reads.
set ::timing_view 1
set ::clock_tree_built 1
rename set_driving_cell keep_driving_cell
proc set_driving_cell {args} {}
read_sdc $::env(VIEWS_SDC)
rename set_driving_cell {}
rename keep_driving_cell set_driving_cell

# Leave derates, uncertainty and source latency out of the arcs
unset_timing_derate
set_clock_uncertainty 0 [all_clocks]
set_clock_latency -source 0 [all_clocks]

# Write the timing model
write_timing_model -scene $corner -library_name fpe_top_$corner -cell_name fpe_top \
  [file join $views fpe_top_$corner.lib]
puts "views: wrote fpe_top_$corner.lib"

# Cover the outline minus the holes with rectangles, band by band
proc cover_outline {outline holes} {
  lassign $outline left bottom right top
  set levels [list $bottom $top]
  foreach hole $holes {
    lappend levels [expr {max($bottom, min($top, [lindex $hole 1]))}] [expr {max($bottom, min($top, [lindex $hole 3]))}]
  }
  set levels [lsort -real -unique $levels]
  set rects {}
  set previous {}
  for {set i 0} {$i < [llength $levels] - 1} {incr i} {
    set low [lindex $levels $i]
    set high [lindex $levels [expr {$i + 1}]]
    set gaps {}
    foreach hole $holes {
      if {[lindex $hole 1] <= $low && [lindex $hole 3] >= $high} {
        lappend gaps [list [lindex $hole 0] [lindex $hole 2]]
      }
    }
    set spans {}
    set x $left
    foreach gap [lsort -real -index 0 $gaps] {
      if {[lindex $gap 0] > $x} {
        lappend spans [list $x [lindex $gap 0]]
      }
      set x [expr {max($x, [lindex $gap 1])}]
    }
    if {$x < $right} {
      lappend spans [list $x $right]
    }

    # Extend the band below when its spans are the same
    if {$spans eq $previous} {
      foreach index $open {
        lset rects $index 3 $high
      }
      continue
    }
    set open {}
    foreach span $spans {
      lappend open [llength $rects]
      lappend rects [list [lindex $span 0] $low [lindex $span 1] $high]
    }
    set previous $spans
  }
  return $rects
}

# Write the abstract once, at the typical corner
# write_abstract_lef -bloat_occupied_layers covers the whole die on every
# layer, the keep-out and the monitor channel too. The routing obstructions
# of the database mark both, so each layer's obstruction is drawn again
# as the die minus them, after checking that no shape of the top lies there.
if {$corner eq "typ"} {
  set block [ord::get_db_block]
  set lef [file join $views fpe_top.lef]
  set plain [file join $views fpe_top_shapes.lef]

  # Collect the open areas by layer
  set holes [dict create]
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    set layer [[$box getTechLayer] getName]
    dict lappend holes $layer [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {ord::dbu_to_microns $value}]
  }
  if {![dict size $holes]} {
    error "views: the database has no routing obstruction for the keep-out"
  }
  dict for {layer areas} $holes {
    puts "views: $layer open at [join $areas {, }]"
  }

  # Write the abstracts without the obstructions, so that the plain one
  # holds the top's own shapes only. The database is not saved.
  foreach obstruction [$block getObstructions] {
    odb::dbObstruction_destroy $obstruction
  }
  write_abstract_lef $plain
  write_abstract_lef -bloat_occupied_layers $lef

  # Check the top's own shapes against the open areas
  set stream [open $plain]
  set in_obs 0
  set layer ""
  set checked 0
  foreach line [split [read $stream] "\n"] {
    if {[regexp {^\s*OBS\s*$} $line]} {
      set in_obs 1
    } elseif {$in_obs && [regexp {^\s*END\s*$} $line]} {
      set in_obs 0
    } elseif {$in_obs && [regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
    } elseif {$in_obs && [regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> x1 y1 x2 y2]} {
      incr checked
      if {![dict exists $holes $layer]} continue
      foreach area [dict get $holes $layer] {
        lassign $area left bottom right top
        if {$x1 < $right && $x2 > $left && $y1 < $top && $y2 > $bottom} {
          error "views: $layer shape $x1 $y1 $x2 $y2 lies in the open area $area"
        }
      }
    }
  }
  close $stream
  file delete $plain
  puts "views: $checked shapes of the top lie outside the open areas"

  # Draw each layer's obstruction as the die minus its open areas
  set die [lmap value [ord::get_die_area] {expr {double($value)}}]
  set stream [open $lef]
  set lines [split [read $stream] "\n"]
  close $stream
  set out {}
  set in_obs 0
  set layer ""
  foreach line $lines {
    if {[regexp {^\s*OBS\s*$} $line]} {
      set in_obs 1
    } elseif {$in_obs && [regexp {^\s*END\s*$} $line]} {
      set in_obs 0
    } elseif {$in_obs && [regexp {^(\s*)LAYER\s+(\S+)} $line -> pad layer]} {
      lappend out $line
      set areas {}
      if {[dict exists $holes $layer]} {
        set areas [dict get $holes $layer]
      }
      foreach rect [cover_outline $die $areas] {
        lappend out [format "%s RECT  %.3f %.3f %.3f %.3f ;" $pad {*}$rect]
      }
      continue
    } elseif {$in_obs && [regexp {RECT|POLYGON} $line]} {
      continue
    }
    lappend out $line
  }

  # Sum the gate and diffusion areas behind each port
  # write_abstract_lef gives the pins no antenna data, so the areas are
  # taken from the kit's LEFs of the cells on each port's net, antenna
  # diodes among them. The partition's abstract has none, so a port that
  # reaches only a partition gets no area. The partial metal area inside
  # the top is not given.
  set masters [dict create]
  foreach path [concat $platform_dir/lef/sg13g2_stdcell.lef [lmap name $sram_masters {file join $sram_dir lef $name.lef}]] {
    set stream [open $path]
    set macro ""
    set pin ""
    foreach line [split [read $stream] "\n"] {
      if {[regexp {^MACRO\s+(\S+)} $line -> macro]} {
        set pin ""
      } elseif {[regexp {^\s*PIN\s+(\S+)} $line -> pin]} {
      } elseif {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $pin} {
        set pin ""
      } elseif {$pin ne "" && [regexp {^\s*ANTENNA(GATE|DIFF)AREA\s+(\S+)} $line -> kind area]} {
        dict set masters $macro/$pin $kind $area
      }
    }
    close $stream
  }
  set antenna [dict create]
  foreach port [$block getBTerms] {
    set net [$port getNet]
    if {$net eq "NULL" || [$port getSigType] in {POWER GROUND}} continue
    set gate 0.0
    set diff 0.0
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      set key "[$master getName]/[[$iterm getMTerm] getName]"
      if {![dict exists $masters $key]} continue
      if {[dict exists $masters $key GATE]} {
        set gate [expr {$gate + [dict get $masters $key GATE]}]
      }
      if {[dict exists $masters $key DIFF]} {
        set diff [expr {$diff + [dict get $masters $key DIFF]}]
      }
    }
    dict set antenna [$port getName] [list $gate $diff]
  }

  # Mark the clock ports and add the antenna areas
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set marked {}
  set pin ""
  set areas 0
  foreach line $out {
    if {[regexp {^\s*PIN\s+(\S+)} $line -> pin]} {
      lappend marked $line
      continue
    }
    if {[regexp {^(\s*)USE SIGNAL ;} $line -> pad] && $pin ne ""} {
      if {$pin in $clock_ports} {
        set line "${pad}USE CLOCK ;"
      }
      lappend marked $line
      if {[dict exists $antenna $pin]} {
        lassign [dict get $antenna $pin] gate diff
        if {$diff > 0} {
          lappend marked [format "%sANTENNADIFFAREA %.4f ;" $pad $diff]
        }
        if {$gate > 0} {
          lappend marked "${pad}ANTENNAMODEL OXIDE1 ;" [format "%s  ANTENNAGATEAREA %.4f ;" $pad $gate]
        }
        if {$gate > 0 || $diff > 0} {
          incr areas
        }
      }
      continue
    }
    lappend marked $line
  }
  set out $marked
  puts "views: antenna areas on $areas of [dict size $antenna] signal pins"

  set stream [open $lef w]
  puts -nonewline $stream [join $out "\n"]
  close $stream
  puts "views: wrote fpe_top.lef, clocks [join $clock_ports { }]"
}
