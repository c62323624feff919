# Force partition timing views of the routed layout

# Time the views on the built tree, and with the final stage's extracted
# parasitics in place of the placement estimate that abstract.tcl makes.
set ::clock_tree_built 1
rename estimate_parasitics estimate_from_placement
proc estimate_parasitics {args} {
  read_spef $::env(PART_SPEF)
}
source flow/part/abstract.tcl
