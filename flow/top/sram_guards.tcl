# Antenna guards for the SRAM and partition inputs whose ratio could reach
# the limit
#
# An SRAM's own wire takes up to 41% of the antenna limit at its inputs,
# which neither the abstract's figures nor check_antennas count. A diode
# beside every SRAM input (top run 22, 3,529 diodes at the final stage)
# meant destroying and routing again about 3,500 nets at the SRAM mouths,
# and five router passes left 8,298 violations; placed at global route, the
# same diodes pushed the mouth buffers up to 300 um away. So the final
# stage reads each SRAM input's ratio on the routed top and guards the ones
# whose top metal alone reaches 49% of the limit, so that the top metal and
# the SRAM's own share stay under 90% of it, the margin to which the stage
# guards every other gate (flow/common/antenna.tcl). On top run 22's
# routed database before the final stage, two SRAM input pins read 49% or
# more (u_res_buf.u_high.u_sram's A_CLK and A_BIST_CLK, one net, 64%), and
# the next highest 40%.

set ::sram_own_share 0.41

# The SRAM input pins at or above a fraction of the limit without a diode
# within 20 um on their net
proc sram_pins_over {fractions limit} {
  set pins {}
  foreach item [antenna_pins_over $fractions $limit] {
    lassign $item pin fraction layer ratio master
    if {![string match RM_IHPSG13* $master]} continue
    set iterm [antenna_iterm $pin]
    if {![$iterm isInputSignal] || [antenna_pin_has_diode $iterm]} continue
    lappend pins $iterm
  }
  return $pins
}

# Place diodes beside a mixed list of pins: 2 um outside a partition's
# edge, 7 um outside an SRAM's (clear of the 6 um keep-out that the route
# and ECO stages keep for repair diodes), and against a gate's east side.
# Returns the new diodes.
proc place_top_diodes {tag iterms} {
  set part {}
  set sram {}
  set gate {}
  foreach iterm [lsort -unique $iterms] {
    set master [[$iterm getInst] getMaster]
    if {[$master getName] eq "fpe_part"} {
      lappend part $iterm
    } elseif {[$master isBlock]} {
      lappend sram $iterm
    } else {
      lappend gate $iterm
    }
  }
  set added [concat [place_pin_diodes ${tag}_part $part 2.0] [place_pin_diodes ${tag}_sram $sram 7.0] \
    [place_pin_diodes ${tag}_gate $gate]]
  puts "sram_guards: [llength $added] diodes placed ($tag): [llength $part] partition pins, [llength $sram] SRAM inputs, [llength $gate] gates"
  return $added
}

# The partition's own share of the antenna ratio at each of its inputs
# The partition's wire from an input pin to the gates behind it counts
# toward those gates' ratio together with the top's wire, and the
# partition's abstract shows neither. In top run 22b the stricter reading
# of the GDS put the input of hold9847 (sg13g2_dlygate4sd3_1) behind
# u_part0's bc_data[77] at 201.6 on Metal4, where the top's wire read 44%
# of the limit in check_antennas and the partition's own wire took the
# rest. A session of its own reads the partition's final database and
# writes, for each input, the highest fraction of the limit that a gate on
# the input's net reads inside the partition; the top adds it to the
# fraction that its own wire gives the pin (read against the cell
# library's smallest input gate area, flow/top/diodes.tcl).
proc part_input_shares {part_odb out} {
  set script [join [list \
    "read_db $part_odb" \
    "source flow/common/antenna.tcl" \
    "set fractions \[antenna_fractions [file rootname $out]_part.rpt\]" \
    "set shares \[dict create\]" \
    "dict for {pin value} \$fractions {" \
    "  set net \[\[antenna_iterm \$pin\] getNet\]" \
    "  foreach bterm \[\$net getBTerms\] {" \
    "    if {\[\$bterm getIoType\] ne {INPUT}} continue" \
    "    set name \[\$bterm getName\]" \
    "    if {!\[dict exists \$shares \$name\] || \[lindex \$value 0\] > \[dict get \$shares \$name\]} {" \
    "      dict set shares \$name \[lindex \$value 0\]" \
    "    }" \
    "  }" \
    "}" \
    "set file \[open $out w\]" \
    "dict for {name share} \$shares { puts \$file \"\$name\t\$share\" }" \
    "close \$file" \
    "puts \"sram_guards: \[dict size \$shares\] partition inputs read\""] "\n"]
  exec openroad -no_init -exit -threads [thread_count] -log [file rootname $out].log \
    << $script >@ stdout 2>@ stderr
  set shares [dict create]
  set file [open $out]
  while {[gets $file line] >= 0} {
    if {![regexp {^(\S+)\t([0-9.eE+-]+)$} $line -> name share]} {
      close $file
      error "sram_guards: unparsed line in $out: $line"
    }
    dict set shares $name $share
  }
  close $file
  if {![dict size $shares]} {
    error "sram_guards: no partition input in $out"
  }
  puts "sram_guards: [dict size $shares] partition inputs with their own share, the highest [format %.3f [tcl::mathfunc::max {*}[dict values $shares]]]"
  return $shares
}

# The partition input pins whose top fraction and own share together reach
# the given fraction, without a diode within 20 um on their net
proc part_pins_over {fractions shares limit} {
  set pins {}
  dict for {pin value} $fractions {
    lassign $value fraction layer ratio master
    if {$master ne "fpe_part"} continue
    set port [string range $pin [expr {[string last / $pin] + 1}] end]
    if {![dict exists $shares $port]} continue
    if {$fraction + [dict get $shares $port] < $limit} continue
    set iterm [antenna_iterm $pin]
    if {![$iterm isInputSignal] || [antenna_pin_has_diode $iterm]} continue
    lappend pins $iterm
  }
  return $pins
}
