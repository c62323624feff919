# Lochan-FPE top, memory BIST mode

source constraints/fpe_top_func.sdc

# Memory test enable
# The March C- controller's active register drives every SRAM's BIST enable.
# Holding it at 1 times the SRAMs through their BIST ports at the core clock.
set_case_analysis 1 [get_pins {u_mbist.active*/Q}]
