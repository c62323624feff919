# Placeholder partition views

# usage: tclsh part_placeholder.tcl SIDE_UM OUT_DIR
lassign $argv side out_dir
if {$side eq "" || $out_dir eq ""} {
  puts stderr "usage: tclsh part_placeholder.tcl SIDE_UM OUT_DIR"
  exit 1
}
file mkdir $out_dir
puts "placeholder fpe_part: $side x $side um in $out_dir"

# List the ports in pin order along the south edge
set inputs {}
for {set bit 0} {$bit < 224} {incr bit} { lappend inputs "bc_data\[$bit\]" }
lappend inputs bc_valid bc_kind\[0\] bc_kind\[1\] bc_first bc_last bc_slot\[0\] bc_slot\[1\] bc_slot\[2\]
set controls {rst_n scan_en scan_mode scan_in[0] scan_in[1]}
set outputs {rs_valid}
foreach {name width} {rs_sum 48 rs_exp 8 rs_slot 3 rs_axis 2 scan_out 2} {
  for {set bit 0} {$bit < $width} {incr bit} { lappend outputs "$name\[$bit\]" }
}
set pins [concat $inputs clk $controls $outputs]

# Place the pins around the clock pin at the centre
# Inputs sit west of the clock at one track, alternating Metal2 and Metal4,
# so that all 302 pins fit in the middle third of the edge.
set centre [expr {round($side / 2.0 / 0.48) * 0.48}]
set clock_index [lsearch -exact $pins clk]
set pin_x {}
set pin_layer {}
for {set i 0} {$i < [llength $pins]} {incr i} {
  set offset [expr {$i - $clock_index}]
  set step [expr {$offset < 0 ? 0.48 : 0.96}]
  lappend pin_x [expr {$centre + $offset * $step}]
  lappend pin_layer [expr {$offset < 0 && $offset % 2 ? "Metal2" : "Metal4"}]
}

# Write the LEF
set lef [open $out_dir/fpe_part.lef w]
puts $lef "VERSION 5.8 ;\nBUSBITCHARS \"\[\]\" ;\nDIVIDERCHAR \"/\" ;\n"
puts $lef "MACRO fpe_part\n  CLASS BLOCK ;\n  ORIGIN 0 0 ;\n  FOREIGN fpe_part 0 0 ;"
puts $lef "  SIZE $side BY $side ;\n  SYMMETRY X Y ;"
foreach pin $pins x $pin_x layer $pin_layer {
  set direction [expr {$pin in $outputs ? "OUTPUT" : "INPUT"}]
  set use [expr {$pin eq "clk" ? "CLOCK" : "SIGNAL"}]
  puts $lef "  PIN $pin\n    DIRECTION $direction ;\n    USE $use ;\n    PORT\n      LAYER $layer ;"
  puts $lef [format "        RECT %.3f 0 %.3f 1.0 ;" [expr {$x - 0.12}] [expr {$x + 0.12}]]
  puts $lef "    END\n  END $pin"
}

# Supply straps on Metal5, 4 um wide, each net every 50 um
foreach {net use offset} {VDD POWER 20 VSS GROUND 45} {
  puts $lef "  PIN $net\n    DIRECTION INOUT ;\n    USE $use ;"
  for {set y $offset} {$y + 4 <= $side - 5} {set y [expr {$y + 50}]} {
    puts $lef "    PORT\n      LAYER Metal5 ;\n        RECT 5 $y [expr {$side - 5}] [expr {$y + 4}] ;\n    END"
  }
  puts $lef "  END $net"
}
puts $lef "  OBS"
foreach layer {Metal1 Metal2 Metal3 Metal4} {
  puts $lef "    LAYER $layer ;\n      RECT 0 1.2 $side $side ;"
}
puts $lef "    LAYER Metal1 ;\n      RECT 0 0 $side 1.2 ;"
puts $lef "  END\nEND fpe_part\n\nEND LIBRARY"
close $lef

# Write a Liberty view from the partition's port budgets
# Every port is registered inside the partition. Until the real timing model
# exists, an input must arrive by its 3.8 ns input delay and an output is
# valid 7.142 - 4.0 ns after the clock, as the partition's SDC budgets them.
set period 7.142
set input_setup [format %.3f [expr {$period - 3.8}]]
set output_delay [format %.3f [expr {$period - 4.0}]]
set lib [open $out_dir/fpe_part_slow.lib w]
puts $lib "library (fpe_part_slow) {
  delay_model : table_lookup ;
  time_unit : \"1ns\" ;
  voltage_unit : \"1V\" ;
  current_unit : \"1uA\" ;
  capacitive_load_unit (1, pf) ;
  pulling_resistance_unit : \"1kohm\" ;
  leakage_power_unit : \"1nW\" ;
  nom_process : 1 ;
  nom_voltage : 1.08 ;
  nom_temperature : 125 ;
  operating_conditions (slow_1p08V_125C) {
    process : 1 ;
    voltage : 1.08 ;
    temperature : 125 ;
  }
  default_operating_conditions : slow_1p08V_125C ;
  cell (fpe_part) {
    area : [expr {$side * $side}] ;
    dont_use : true ;
    dont_touch : true ;
    interface_timing : true ;"
foreach {bus width} {bc_data 224 bc_kind 2 bc_slot 3 scan_in 2 rs_sum 48 rs_exp 8 rs_slot 3 rs_axis 2 scan_out 2} {
  puts $lib "    type (${bus}_type) {\n      base_type : array ;\n      data_type : bit ;\n      bit_width : $width ;\n      bit_from : [expr {$width - 1}] ;\n      bit_to : 0 ;\n      downto : true ;\n    }"
}
puts $lib "    pin (clk) {\n      direction : input ;\n      clock : true ;\n      capacitance : 0.01 ;\n    }"
proc input_pin {lib} {
  puts $lib "      direction : input ;\n      capacitance : 0.004 ;"
  foreach {type value} [list setup_rising $::input_setup hold_rising 0.0] {
    puts $lib "      timing () {\n        related_pin : \"clk\" ;\n        timing_type : $type ;"
    puts $lib "        rise_constraint (scalar) { values (\"$value\") ; }\n        fall_constraint (scalar) { values (\"$value\") ; }\n      }"
  }
}
proc output_pin {lib} {
  puts $lib "      direction : output ;\n      max_capacitance : 0.3 ;"
  puts $lib "      timing () {\n        related_pin : \"clk\" ;\n        timing_type : rising_edge ;"
  foreach table {cell_rise cell_fall} { puts $lib "        $table (scalar) { values (\"$::output_delay\") ; }" }
  foreach table {rise_transition fall_transition} { puts $lib "        $table (scalar) { values (\"0.15\") ; }" }
  puts $lib "      }"
}
foreach name {rst_n bc_valid bc_first bc_last scan_en scan_mode} {
  puts $lib "    pin ($name) {"
  input_pin $lib
  puts $lib "    }"
}
puts $lib "    pin (rs_valid) {"
output_pin $lib
puts $lib "    }"
foreach {bus direction} {bc_data input bc_kind input bc_slot input scan_in input rs_sum output rs_exp output rs_slot output rs_axis output scan_out output} {
  puts $lib "    bus ($bus) {\n      bus_type : ${bus}_type ;"
  if {$direction eq "input"} { input_pin $lib } else { output_pin $lib }
  puts $lib "    }"
}
puts $lib "  }\n}"
close $lib

# Use the same budgets at every corner, each under its own library name and
# operating conditions, so that the views read as three corners
set source [open $out_dir/fpe_part_slow.lib]
set text [read $source]
close $source
foreach {corner conditions voltage temperature} {typ typ_1p20V_25C 1.20 25 fast fast_1p32V_m40C 1.32 -40} {
  set view [open $out_dir/fpe_part_$corner.lib w]
  puts -nonewline $view [string map [list \
    "library (fpe_part_slow)" "library (fpe_part_$corner)" \
    slow_1p08V_125C $conditions \
    "voltage : 1.08" "voltage : $voltage" \
    "temperature : 125" "temperature : $temperature"] $text]
  close $view
}
puts "placeholder fpe_part: wrote fpe_part.lef and fpe_part_slow, _typ and _fast.lib"
