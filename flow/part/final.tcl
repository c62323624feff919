# Force partition final layout

source flow/common/open.tcl
source flow/common/summary.tcl

open_stage $::env(PART_IN)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
set final [file rootname $::env(PART_OUT)]

# Fill the rows with plain filler cells. The kit's decap cells break its
# Metal1 spacing rule beside some cells.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
check_placement -verbose

# connect the new cells' supplies
global_connect

# Write the database and the DEF ahead of extraction, which drops the
# router's patches.
save_stage $::env(PART_OUT)
write_def $final.def
puts "stage: wrote $final.def"

# Time the extracted layout, with each corner's capacitance; the nominal
# parasitics serve the typical corner's view
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef ${final}_typ.spef
puts "stage: wrote ${final}_typ.spef"
write_corner_spefs $final {slow fast}
report_stage final
set report $::env(PART_REPORTS)/6_final_timing.rpt
report_checks -path_delay max -scenes slow -group_path_count 5 -fields {slew cap fanout} -digits 3 > $report
report_checks -path_delay min -scenes fast -group_path_count 3 -digits 3 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
