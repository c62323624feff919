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
