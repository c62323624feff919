# Lochan-FPE top, memory BIST mode

# Memory test enable
# The March C- controller's active register and its twelve copies, one
# beside each SRAM, which drive the SRAMs' BIST enables and select their
# read flags. Holding them at 1 times the SRAMs through their BIST ports at
# the core clock.
# It is set ahead of the functional constraints, so that the port budgets'
# reference pins are chosen among the clock pins that the clock still
# reaches in this mode: set after them, a reference pin behind a clock gate
# that the test holds shut left 78 input and 66 output ports untimed in top
# run 13's sign-off.
set_case_analysis 1 [get_pins {u_mbist.active*/Q u_mbist.bist_en*/Q}]

source constraints/fpe_top_func.sdc
