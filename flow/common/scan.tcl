# Scan insertion by odb

# functional flop and its scan twin, pin for pin plus SCD and SCE
set ::scan_twins {
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}

# Replace every functional flop by its scan twin and tie SCE to scan_en.
# Run this before the power grid: the stock scan_replace crashes on IHP once
# the grid is built, and new instances need global_connect afterwards.
proc scan_swap {enable_port {exclude {}}} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set enable [[$block findBTerm $enable_port] getNet]
  set swapped 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {![dict exists $::scan_twins $master]} {
      continue
    }
    set skip 0
    foreach pattern $exclude {
      if {[string match $pattern $name]} {
        set skip 1
      }
    }
    if {$skip} {
      continue
    }
    set twin [$db findMaster [dict get $::scan_twins $master]]
    set scan [odb::dbInst_create $block $twin "${name}__scan"]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        continue
      }
      set pin [[$iterm getMTerm] getName]
      if {[$iterm getSigType] in {POWER GROUND}} {
        continue
      }
      [$scan findITerm $pin] connect $net
    }
    [$scan findITerm SCE] connect $enable
    odb::dbInst_destroy $inst
    $scan rename $name
    incr swapped
  }
  puts "scan: $swapped flops replaced by scan flops"
  return $swapped
}

# centre of an instance in database units
proc scan_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Order flops into a serpentine of an even number of columns, so that the
# chain starts and ends on the same edge, the one that holds its pins.
proc scan_serpentine {flops columns reverse} {
  set by_x {}
  foreach inst $flops {
    lappend by_x [list {*}[scan_centre $inst] $inst]
  }
  set by_x [lsort -integer -index 0 $by_x]
  if {$reverse} {
    set by_x [lreverse $by_x]
  }
  set count [llength $by_x]
  set order {}
  for {set column 0} {$column < $columns} {incr column} {
    set first [expr {$column * $count / $columns}]
    set last [expr {($column + 1) * $count / $columns - 1}]
    set slice [lsort -integer -index 1 [lrange $by_x $first $last]]
    if {$column % 2} {
      set slice [lreverse $slice]
    }
    foreach entry $slice {
      lappend order [lindex $entry 2]
    }
  }
  return $order
}

# Drive a scan output through an AND gate with scan_en
# scan_out is 0 in normal operation, as the interface specification states,
# and the port holds still outside shift. The gate goes beside the port.
proc scan_gate_output {scan_out data} {
  set block [ord::get_db_block]
  set enable [[$block findBTerm scan_en] getNet]
  if {$enable eq "NULL"} {
    error "scan: port scan_en has no net"
  }
  set name "[string map {[ _ ] {}} [$scan_out getName]]_gate"
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_and2_1] $name]
  set box [$scan_out getBBox]
  set core [$block getCoreArea]
  set x [expr {min(max([$box xCenter], [$core xMin]), [$core xMax] - [[$inst getMaster] getWidth])}]
  set y [expr {min(max([$box yCenter], [$core yMin]), [$core yMax] - [[$inst getMaster] getHeight])}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $data
  [$inst findITerm B] connect $enable
  set net [odb::dbNet_create $block "${name}_x"]
  [$inst findITerm X] connect $net
  $scan_out connect $net
  return $inst
}

# Net of the clock that reaches a flop, traced back through clock gates.
# A gated flop shifts on the same clock as its free neighbours, because
# scan_en holds every gate open, so it joins their chains.
proc scan_clock_root {net} {
  while {$net ne "NULL"} {
    set gate NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [string match sg13g2_*lgcp_* [[[$iterm getInst] getMaster] getName]]} {
        set gate [$iterm getInst]
      }
    }
    if {$gate eq "NULL"} {
      break
    }
    set net [[$gate findITerm CLK] getNet]
  }
  return $net
}

# Stitch each clock domain's scan flops into its chains by location.
# domains maps a clock net name to the chain numbers it owns; chain k runs
# from port scan_in[k] to port scan_out[k]. Run after global placement.
proc scan_stitch {domains {column_width 25.0}} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set scan_masters [dict values $::scan_twins]

  # group scan flops by clock net
  set members {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $scan_masters} {
      continue
    }
    set clock [scan_clock_root [[$inst findITerm CLK] getNet]]
    set clock_name [expr {$clock eq "NULL" ? "" : [$clock getName]}]
    if {![dict exists $domains $clock_name]} {
      error "scan: [$inst getName] is clocked by '$clock_name', which has no chain"
    }
    dict lappend members $clock_name $inst
  }

  dict for {clock chains} $domains {
    if {![dict exists $members $clock]} {
      error "scan: no scan flop on clock net $clock"
    }

    # split the domain into vertical strips, one for each chain
    set flops [lsort -integer -index 0 [lmap inst [dict get $members $clock] {
      list [lindex [scan_centre $inst] 0] $inst
    }]]
    set count [llength $flops]
    set chain_count [llength $chains]
    for {set index 0} {$index < $chain_count} {incr index} {
      set chain [lindex $chains $index]
      set first [expr {$index * $count / $chain_count}]
      set last [expr {($index + 1) * $count / $chain_count - 1}]
      set strip [lmap entry [lrange $flops $first $last] {lindex $entry 1}]

      # start the serpentine at the strip side nearer to scan_in
      set scan_in [$block findBTerm "scan_in\[$chain\]"]
      set scan_out [$block findBTerm "scan_out\[$chain\]"]
      if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
        error "scan: ports scan_in\[$chain\] and scan_out\[$chain\] must exist"
      }
      set low [lindex [scan_centre [lindex $strip 0]] 0]
      set high [lindex [scan_centre [lindex $strip end]] 0]
      set pin_x [[$scan_in getBBox] xCenter]
      set reverse [expr {abs($pin_x - $high) < abs($pin_x - $low)}]
      set columns [expr {max(2, 2 * round(($high - $low) / ($column_width * $units) / 2.0))}]
      set order [scan_serpentine $strip $columns $reverse]

      # connect scan_in, each Q to the next SCD, and the last Q to scan_out
      set previous [$scan_in getNet]
      foreach inst $order {
        [$inst findITerm SCD] connect $previous
        set previous [[$inst findITerm Q] getNet]
        if {$previous eq "NULL"} {
          set previous [odb::dbNet_create $block "[$inst getName]__scan_q"]
          [$inst findITerm Q] connect $previous
        }
      }

      # drop the tie cell that held scan_out low in the RTL
      set tied [$scan_out getNet]
      $scan_out disconnect
      if {$tied ne "NULL" && [$tied getBTermCount] == 0 && [llength [$tied getITerms]] == 1} {
        set driver [[lindex [$tied getITerms] 0] getInst]
        if {[[$driver getMaster] getName] in {sg13g2_tielo sg13g2_tiehi}} {
          odb::dbInst_destroy $driver
          odb::dbNet_destroy $tied
        }
      }
      scan_gate_output $scan_out $previous
      puts "scan: chain $chain on $clock has [llength $order] flops in $columns columns"
    }
  }
}
