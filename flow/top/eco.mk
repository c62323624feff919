# Lochan-FPE top-level ECO

# Repair slew, capacitance, fanout, setup and hold on the extracted routed
# layout, and route again only the nets that changed
.PHONY: eco-top

eco-top: route-top
	$(call hashed_stage,eco,$(TOP_BUILD)/route.sha $(TOP_COMMON) flow/top/eco.tcl,,$(TOP_BUILD)/5_3_eco.odb,\
	  $(TOP_OPENROAD) -log $(TOP_BUILD)/5_3_eco.log flow/top/eco.tcl)
