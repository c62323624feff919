# Top-level scan chains

source flow/common/scan.tcl

# Order flops in horizontal bands, alternating direction
# No vertical track crosses an SRAM, so chains run along bands of rows and
# turn only at a band's ends. Bands start at the spine's centre line, so that
# no band holds flops on both sides of the monitor channel, whose Metal3 and
# Metal5 are blocked. The band below the centre line
# ends at the west, where the spine is open, before the chain turns north.
proc band_order {flops origin height} {
  set bands {}
  foreach inst $flops {
    lassign [scan_centre $inst] x y
    dict lappend bands [expr {int(floor(($y - $origin) / double($height)))}] [list $x $inst]
  }
  set keys [lsort -integer [dict keys $bands]]
  set last_south ""
  foreach band $keys {
    if {$band < 0} {
      set last_south $band
    }
  }
  set order {}
  set eastward 1
  foreach band $keys {
    if {$band == $last_south} {
      set eastward 0
    }
    set members [lsort -integer -index 0 [dict get $bands $band]]
    if {!$eastward} {
      set members [lreverse $members]
    }
    foreach entry $members {
      lappend order [lindex $entry 1]
    }
    set eastward [expr {!$eastward}]
  }
  return $order
}

# Stitch one clock domain's scan flops into its chains
# clock lists the domain's clock nets, its root's and those behind its clock
# gates. chains lists the chain numbers; chain k runs from scan_in[k] to
# scan_out[k], and takes a share of the bands from south to north. A chain
# never ends on a synchronizer's first stage, whose output would then reach a
# port, so such a flop trades places with the one before it.
proc stitch_domain {clock chains origin {height 25.0}} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set flops {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni [dict values $::scan_twins]} continue
    set net [[$inst findITerm CLK] getNet]
    if {$net ne "NULL" && [$net getName] in $clock} {
      lappend flops $inst
    }
  }
  if {![llength $flops]} {
    error "chains: no scan flop on clock net $clock"
  }
  set order [band_order $flops [expr {round($origin * $units)}] [expr {round($height * $units)}]]
  set count [llength $order]
  set total 0
  foreach chain $chains index [lsearch -all $chains *] {
    set first [expr {$index * $count / [llength $chains]}]
    set last [expr {($index + 1) * $count / [llength $chains] - 1}]
    set members [lrange $order $first $last]
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
      error "chains: ports scan_in\[$chain\] and scan_out\[$chain\] must exist"
    }

    # Keep a synchronizer's first stage off the chain's end
    if {[string match *.capture_q* [[lindex $members end] getName]]} {
      set members [concat [lrange $members 0 end-2] [lindex $members end] [lindex $members end-1]]
    }

    # Connect scan_in, each Q to the next SCD, and the last Q to scan_out
    set previous [$scan_in getNet]
    foreach inst $members {
      [$inst findITerm SCD] connect $previous
      set previous [[$inst findITerm Q] getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "[$inst getName]__scan_q"]
        [$inst findITerm Q] connect $previous
      }
    }

    # Drop the tie that held scan_out low in the RTL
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
    puts "chains: chain $chain on $clock has [llength $members] flops, last [[lindex $members end] getName]"
    incr total [llength $members]
  }
  return $total
}

# Gate the partitions' chain ends at the top's ports
# A partition's timing view keeps its clock to scan_out arc in every mode,
# although the partition gates scan_out with scan_en. The top's own gate
# beside each port lets sign-off see the output held low outside shift.
proc gate_partition_outputs {} {
  set block [ord::get_db_block]
  set count 0
  foreach port [$block getBTerms] {
    if {![string match {scan_out*} [$port getName]]} continue
    set net [$port getNet]
    if {$net eq "NULL"} continue
    set driver ""
    foreach iterm [$net getITerms] {
      if {[[$iterm getInst] getMaster] ne "NULL" && [[[$iterm getInst] getMaster] getName] eq "fpe_part"} {
        set driver $iterm
      }
    }
    if {$driver eq ""} continue
    $port disconnect

    # Rename the partition-side net off the port's name, or the written
    # netlist joins it to the port again (top run 05)
    $net rename "[$port getName]_inner"
    scan_gate_output $port $net
    incr count
  }
  return $count
}

