# Via resistance as sign-off extracts it

# Sign-off's extraction takes 22 ohm a contact, 20 ohm a cut on Via1 to Via4,
# 4 ohm on TopVia1 and 2.2 ohm on TopVia2, ten times the platform's estimate
# on Via1 to Via4. Partition run 08 routed at +0.026 ns by the flow's own
# extraction and measured -0.304 ns in sign-off. Every stage sets the same
# figures on the technology, which extraction reads, and on the estimates
# that repair reads (in kilohm).
proc set_via_resistance {} {
  foreach {layer ohms} {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
    set tech_layer [[ord::get_db_tech] findLayer $layer]
    if {$tech_layer eq "NULL"} {
      error "via_rc: no layer $layer in the technology"
    }
    $tech_layer setResistance $ohms
    if {$layer ne "Cont"} {
      set_layer_rc -via $layer -resistance [expr {$ohms / 1000.0}]
    }
  }
}

# Capacitance by corner, as sign-off extracts it
# Sign-off takes the kit's nominal extraction rules at 1.12 times their
# capacitance at the slow corner and 0.88 times at the fast one. Partition
# run 09 timed its routed layout at -0.044 ns with nominal capacitance and
# at -0.286 ns, sign-off's figure to the picosecond, with the slow corner's
# capacitance scaled. The platform's wire estimates are applied again for
# each corner with the same factors, and the extracted parasitics are
# written and read for each corner.
set ::corner_cap_factors {slow 1.12 fast 0.88 typ 1.0}

proc set_corner_rc {corners} {
  set path $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
  set stream [open $path]
  set text [read $stream]
  close $stream
  set layers 0
  foreach corner $corners {
    set factor [dict get $::corner_cap_factors $corner]
    foreach line [split $text "\n"] {
      if {[regexp {^\s*set_layer_rc\s+-layer\s+(\S+)\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)} $line -> layer res cap]} {
        set_layer_rc -corner $corner -layer $layer -resistance $res -capacitance [expr {$cap * $factor}]
        incr layers
      } elseif {[regexp {^\s*set_wire_rc\s+(-signal|-clock)\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)} $line -> kind res cap]} {
        set_wire_rc $kind -corner $corner -resistance $res -capacitance [expr {$cap * $factor}]
      }
    }
  }
  if {!$layers} {
    error "via_rc: no layer estimate found in $path"
  }
}

# Write the extracted parasitics for each corner and read them back
proc write_corner_spefs {base corners} {
  set applied 1.0
  foreach corner $corners {
    set factor [dict get $::corner_cap_factors $corner]
    adjust_rc -res_factor 1.0 -cc_factor [expr {$factor / $applied}] -gndc_factor [expr {$factor / $applied}]
    set applied $factor
    write_spef ${base}_$corner.spef
    read_spef -corner $corner ${base}_$corner.spef
    puts "stage: wrote ${base}_$corner.spef, capacitance times $factor"
  }
}
