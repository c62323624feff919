# Stream input hold

# Delay each stream input at its capture register's own data pin
# The stream inputs have a minimum input delay of 0 ns, and their nets also
# feed the accept logic, whose setup is tight. Hold repair on those nets put
# delay cells ahead of the shared branches in top run 05 and missed setup
# by 0.158 ns, so each endpoint under the margin gets its own delay cell
# here, once its setup slack can take it. Each pass puts a longer cell on
# what is still short, after estimating parasitics from placement, or from
# global routing. Returns the number of cells.
proc repair_input_hold {margin parasitics passes} {
  set ports [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tlast m_axis_tready}]
  set cells {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
  set added 0
  for {set pass 1} {$pass <= $passes} {incr pass} {
    set endpoints {}
    foreach path [find_timing_paths -from $ports -path_delay min -group_path_count 2000 -endpoint_path_count 1 -slack_max $margin] {
      dict set endpoints [get_full_name [get_property $path endpoint]] [get_property $path slack]
    }
    if {![dict size $endpoints]} break
    set placed 0
    dict for {pin slack} $endpoints {
      set setup [get_property [get_pins $pin] slack_max]
      set cell [lindex $cells [expr {min($pass - 1, [llength $cells] - 1)}]]
      if {$setup ne "" && $setup < 0.4} {
        puts [format "input_hold: %s keeps hold %.3f ns, setup %.3f ns leaves no room" $pin $slack $setup]
        continue
      }
      set sta_pin [sta::find_pin $pin]
      set inst [sta::sta_to_db_inst [$sta_pin instance]]
      set box [$inst getBBox]
      insert_buffer -buffer_cell $cell -net [get_full_name [get_nets -of_objects [get_pins $pin]]] -load_pins [list $pin] \
        -location [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]] \
        -buffer_name input_hold -net_name input_hold_net
      incr placed
    }
    puts "input_hold: pass $pass, [dict size $endpoints] endpoints under [format %.3f $margin] ns, $placed delay cells"
    incr added $placed
    if {!$placed || $pass == $passes} break
    detailed_placement
    estimate_parasitics -$parasitics
  }
  return $added
}

# SRAM input hold

# Delay each SRAM input that misses hold on the SRAM's own branch
# The SRAMs' slow-corner hold times are long, and general hold repair put
# its delay cells on the output of the list buffer's write-data registers,
# whose other loads are setup-critical: top run 10 read -1.405 ns of setup
# through one of them at global route. Here the cell goes ahead of the
# channel buffer that drives only SRAM pins, or at the SRAM pin itself.
# Returns the number of cells.
proc repair_sram_hold {margin parasitics passes} {
  set cells {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
  set sram_pins [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*"] -filter "direction == input"]
  set added 0
  for {set pass 1} {$pass <= $passes} {incr pass} {
    set loads {}
    foreach path [find_timing_paths -to $sram_pins -path_delay min -group_path_count 5000 -endpoint_path_count 1 -slack_max $margin] {
      set pin [get_full_name [get_property $path endpoint]]
      set net [get_nets -of_objects [get_pins $pin]]
      set driver [get_pins -of_objects $net -filter "direction == output"]
      set load $pin
      if {[llength $driver] == 1} {
        set cell [get_cells -of_objects $driver]
        set others [get_pins -of_objects $net -filter "direction == input"]
        set all_sram [expr {[llength [lsearch -all -inline -not -glob [lmap p $others {get_property [get_cells -of_objects $p] ref_name}] RM_IHPSG13_*]] == 0}]
        if {$all_sram && [string match sg13g2_buf_* [get_property $cell ref_name]]} {
          set load [get_full_name [get_pins -of_objects $cell -filter "direction == input"]]
        }
      }
      dict set loads $load 1
    }
    if {![dict size $loads]} break
    set cell [lindex $cells [expr {min($pass - 1, [llength $cells] - 1)}]]
    foreach load [dict keys $loads] {
      set inst [sta::sta_to_db_inst [[sta::find_pin $load] instance]]
      set box [$inst getBBox]
      insert_buffer -buffer_cell $cell -net [get_full_name [get_nets -of_objects [get_pins $load]]] -load_pins [list $load] \
        -location [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]] \
        -buffer_name sram_hold -net_name sram_hold_net
    }
    puts "sram_hold: pass $pass, [dict size $loads] loads delayed with $cell"
    incr added [dict size $loads]
    if {$pass == $passes} break
    detailed_placement
    estimate_parasitics -$parasitics
  }
  return $added
}
