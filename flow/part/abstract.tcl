# Force partition timing views

source flow/common/open.tcl

set corner $::env(PART_CORNER)
set views $::env(PART_VIEWS)
file mkdir $views

# Open one corner only, so each view keeps its own clock to output.
open_stage $::env(PART_IN) [list $corner]

# Read the constraints without input drivers, because write_timing_model
# would add the driver's delay to every arc that the top times again.
set ::timing_view 1
read_sdc $::env(SDC_FILE)

# Leave derates and uncertainty out of the arcs, because the top applies its
# own to the partition as a cell.
unset_timing_derate
set_clock_uncertainty 0 [all_clocks]
estimate_parasitics -placement

# Zero the source latency, which write_timing_model would add to the arcs.
set_clock_latency -source 0 [all_clocks]
write_timing_model -scene $corner -library_name fpe_part_$corner -cell_name fpe_part \
  [file join $views fpe_part_$corner.lib]
puts "views: wrote fpe_part_$corner.lib"

# write the abstract once
if {$corner eq "typ"} {
  write_abstract_lef -bloat_occupied_layers [file join $views fpe_part.lef]
  puts "views: wrote fpe_part.lef"
}
