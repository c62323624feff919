# Lochan-FPE top-level ECO

# Repair slew, capacitance, fanout, setup and hold on the extracted routed
# layout, and route again only the nets that changed
.PHONY: eco-top eco2-top eco3-top reset-eco-top

# The ECO and the final stage time the partitions on their final views,
# which sign-off reads, once the partition is routed; the earlier stages
# run on the clock-tree views. The two abstracts are the same, and the
# clock-tree views' latencies can differ from the routed partition's.
ECO_PART_VIEWS ?= $(if $(wildcard build/fpe_part/views/fpe_part_slow.lib),build/fpe_part/views,$(patsubst %/,%,$(dir $(PART_LIB))))
ECO_COMMON = flow/top/load.tcl flow/common/via_rc.tcl $(TOP_FLOW_SDC) $(TOP_SDC) \
  $(addprefix $(ECO_PART_VIEWS)/,fpe_part_slow.lib fpe_part_fast.lib fpe_part_typ.lib)
# The first ECO balances every clock sink (flow/top/clock_balance.tcl).
# With only the partitions' arms balanced (TOP_CLOCK_BALANCE=0, as top run
# 14d was built), the registers on port paths spread 0.503 ns from their
# mean in top run 14d and 0.806 ns in release run 1.0's top, against
# sign-off's 0.5 ns; balanced, top run 16b read 0.068 ns.
TOP_CLOCK_BALANCE ?= 1
ECO_OPENROAD = $(TOP_ENV) PART_VIEWS=$(ECO_PART_VIEWS)/ TOP_THREADS=$(TOP_ROUTE_THREADS) TOP_CLOCK_BALANCE=$(TOP_CLOCK_BALANCE) \
  openroad -exit -no_splash -threads $(TOP_ROUTE_THREADS)

eco-top: route-top
	$(call hashed_stage,eco,$(TOP_BUILD)/route.sha $(ECO_COMMON) flow/top/eco.tcl flow/top/clock_balance.tcl flow/top/input_hold.tcl,$(TOP_CLOCK_BALANCE),$(TOP_BUILD)/5_3_eco.odb,\
	  $(ECO_OPENROAD) -log $(TOP_BUILD)/5_3_eco.log flow/top/eco.tcl)

# Size again on the extraction of the ECO's reroute
eco2-top: eco-top
	$(call hashed_stage,eco2,$(TOP_BUILD)/eco.sha $(ECO_COMMON) flow/top/eco2.tcl flow/top/clock_balance.tcl,,$(TOP_BUILD)/5_4_eco2.odb,\
	  $(ECO_OPENROAD) -log $(TOP_BUILD)/5_4_eco2.log flow/top/eco2.tcl)

# Size once more on the extraction of the second ECO's reroute
eco3-top: eco2-top
	$(call hashed_stage,eco3,$(TOP_BUILD)/eco2.sha $(ECO_COMMON) flow/top/eco2.tcl flow/top/clock_balance.tcl,,$(TOP_BUILD)/5_5_eco3.odb,\
	  ECO2_IN=5_4_eco2.odb ECO2_TAG=5_5_eco3 $(ECO_OPENROAD) -log $(TOP_BUILD)/5_5_eco3.log flow/top/eco2.tcl)

# Time the paths through clear arcs, which the passes above do not see, and
# size them to margin (flow/top/reset_eco.tcl)
reset-eco-top: eco3-top
	$(call hashed_stage,reset_eco,$(TOP_BUILD)/eco3.sha $(ECO_COMMON) flow/top/reset_eco.tcl,,$(TOP_BUILD)/5_6_reset.odb,\
	  $(ECO_OPENROAD) -log $(TOP_BUILD)/5_6_reset.log flow/top/reset_eco.tcl)
