# SRAM and partition input guards

# Set the SRAM's own share of the ratio
# An SRAM's own wire takes up to 41% of the antenna limit at its inputs,
# which neither its abstract nor check_antennas counts. A diode at every SRAM
# input means routing about 3,500 nets at the SRAM pin edges again, and that
# reroute does not converge. The final stage therefore guards only the SRAM
# inputs whose top metal reaches 49% of the limit, 90% less this share.
set ::sram_own_share 0.41

# List unguarded SRAM inputs at a fraction or more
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

# Place diodes beside partition, SRAM and gate pins
# A partition pin's diode goes 2 um outside its edge and an SRAM pin's 7 um,
# clear of the 6 um keep-out that the route and ECO stages hold for repair
# diodes.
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

# Read the partition's own share at each input
# The partition's wire from an input to the gates behind it adds to the top's
# wire in those gates' ratio, and the partition's abstract shows neither. A
# separate session writes, for each input, the highest fraction of the limit
# that a gate on its net reads inside the partition. The top adds this share
# to the fraction that its own wire gives the pin (flow/top/diodes.tcl).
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

# List unguarded partition inputs at a fraction with their own share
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
