# Top-level final layout

set corners {slow fast}
source flow/top/load.tcl
load_stage 5_5_eco3.odb
set ::clock_tree_built 1
read_sdc $::env(TOP_FLOW_SDC)
set_propagated_clock [all_clocks]

# Rename nets that carry a port's name without reaching that port
# Gating a partition's scan_out at the top's port left the partition-side
# net with the port's name, so the Verilog netlist tied the partition's
# output to the port itself: sign-off's structure check found eight
# combinational loops and eight fighting drivers in top run 05.
set block [ord::get_db_block]
set renamed 0
foreach port [$block getBTerms] {
  set net [$block findNet [$port getName]]
  if {$net eq "NULL" || $net eq [$port getNet]} continue
  $net rename "[$port getName]_inner"
  incr renamed
}
puts "final: $renamed nets renamed off their port's name"

# Fill the rows with plain filler cells
# The kit's decap cells break its Metal1 spacing rule beside some cells.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
check_placement -verbose
global_connect

# Write the database and the DEF ahead of extraction, which drops the
# router's patches
save_stage 6_final.odb
write_def $top_build/6_final.def
puts "stage: wrote $top_build/6_final.def"

# Time the extracted layout at both corners
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_corner_spefs $top_build/6_final $corners
report_design_area
report_worst_slack -max
report_tns
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3
report_checks -path_delay min -group_path_count 3 -digits 3
