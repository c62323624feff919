# Force partition timing views of the database with its clock tree
#
# The top is placed and routed on these views while the partition is routed,
# and signed off on the final views. The abstract is the same, because its
# obstructions are fixed from the outline (abstract.tcl). The arcs are timed
# on the built tree with placement-estimated wires.

set ::clock_tree_built 1
source flow/part/abstract.tcl
