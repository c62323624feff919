# Lochan-FPE top-level flow

TOP_BUILD ?= build/fpe_top

# Sources
# The partition enters synthesis as its Liberty view, so only the top's own
# modules are listed, and a change inside the partition leaves the top alone.
TOP_RTL ?= $(addprefix rtl/,fpe_pkg.sv fpe_lzc.sv fpe_prefix_add.sv fpe_sync.sv fpe_rst_sync.sv fpe_clkgate.sv fpe_rst_clocked.sv fpe_resets.sv \
  fpe_sram_256x64.sv fpe_sram_256x48.sv fpe_axis_in.sv fpe_axis_out.sv fpe_bcast.sv fpe_drain.sv \
  fpe_fp32.sv fpe_list_buf.sv fpe_mbist.sv fpe_regs.sv fpe_res_buf.sv fpe_tap.sv fpe_tgt_buf.sv fpe_top.sv)
TOP_SDC ?= constraints/fpe_top_func.sdc
TOP_THREADS ?= 4
# Detailed routing, the ECO and the final stage run at a thread count of
# their own; each stage repeats exactly at a fixed count.
TOP_ROUTE_THREADS ?= 8

# Partition views
# The top is built on the views of the partition's database with its clock
# tree, so that it runs while the partition routes; its abstract equals the
# final one (the obstructions are fixed from the outline), and sign-off
# reads the final views. Until the partition flow writes its abstract, a
# placeholder of side PART_SIDE stands in for it.
PART_SIDE ?= 850
PART_VIEWS ?= build/fpe_part/views_cts
PLACEHOLDER_DIR ?= build/flowtop/placeholder
PART_LEF ?= $(if $(wildcard $(PART_VIEWS)/fpe_part.lef),$(PART_VIEWS)/fpe_part.lef,$(PLACEHOLDER_DIR)/fpe_part.lef)
PART_LIB ?= $(if $(wildcard $(PART_VIEWS)/fpe_part_slow.lib),$(PART_VIEWS)/fpe_part_slow.lib,$(PLACEHOLDER_DIR)/fpe_part_slow.lib)
PART_LIBS = $(dir $(PART_LIB))fpe_part_slow.lib $(dir $(PART_LIB))fpe_part_fast.lib $(dir $(PART_LIB))fpe_part_typ.lib

# Stages after synthesis leave scan_en free, so that shift paths are timed
TOP_FLOW_SDC ?= flow/top/flow.sdc

ORFS_WORK = $(abspath $(TOP_BUILD))/orfs
ORFS_RESULTS = $(ORFS_WORK)/results/ihp-sg13g2/fpe_top/base
TOP_ENV = TOP_BUILD=$(TOP_BUILD) PART_LEF=$(PART_LEF) PART_LIB=$(PART_LIB) PART_VIEWS=$(dir $(PART_LIB)) \
  TOP_SDC=$(TOP_SDC) TOP_FLOW_SDC=$(TOP_FLOW_SDC) TOP_THREADS=$(TOP_THREADS)
TOP_OPENROAD = $(TOP_ENV) openroad -exit -no_splash -threads $(TOP_THREADS)
TOP_OPENROAD_ROUTE = $(TOP_ENV) TOP_THREADS=$(TOP_ROUTE_THREADS) openroad -exit -no_splash -threads $(TOP_ROUTE_THREADS)
TOP_COMMON = flow/top/load.tcl flow/common/via_rc.tcl $(TOP_FLOW_SDC) $(TOP_SDC) $(PART_LIBS)

# Run a stage only when the content of its inputs changed
# $(1) stage name, $(2) input files, $(3) settings text, $(4) output file, $(5) command
define hashed_stage
	@mkdir -p $(TOP_BUILD)
	@sum=$$({ cat $(2); echo '$(3)'; } | sha256sum | cut -c1-32); \
	if [ -f $(4) ] && [ "$$(cat $(TOP_BUILD)/$(1).sha 2>/dev/null)" = "$$sum" ]; then \
	  echo "$(1): inputs unchanged, $(4) kept"; \
	else \
	  echo "$(1): running" && rm -f $(TOP_BUILD)/$(1).sha && \
	  { $(5); } && echo $$sum > $(TOP_BUILD)/$(1).sha && echo "$(1): done"; \
	fi
endef

.PHONY: part-placeholder synth-top floorplan-top pdn-top global-top place-top cts-top groute-top route-top final-top trim-top gds-top \
  check-floorplan-top hotspot-top images-top

part-placeholder:
	$(call hashed_stage,part_placeholder,flow/top/part_placeholder.tcl,$(PART_SIDE),$(PLACEHOLDER_DIR)/fpe_part.lef,tclsh flow/top/part_placeholder.tcl $(PART_SIDE) $(PLACEHOLDER_DIR))

# The pass-through buffers that synthesis adds last come in another order
# from one run to the next; order_insbuf.py fixes which instance drives
# which net, so that the same files give the same netlist (design review R21).
synth-top: part-placeholder
	$(call hashed_stage,synth,$(TOP_RTL) $(PART_LIB) $(PART_LEF) $(TOP_SDC) flow/top/config.mk flow/top/order_insbuf.py,$(TOP_RTL) $(PART_LIB),$(TOP_BUILD)/1_synth.v,\
	  rm -rf $(ORFS_RESULTS) && \
	  $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath flow/top/config.mk) WORK_HOME=$(ORFS_WORK) \
	    NUM_CORES=$(TOP_THREADS) TOP_RTL="$(abspath $(TOP_RTL))" TOP_SDC=$(abspath $(TOP_SDC)) \
	    PART_LEF=$(abspath $(PART_LEF)) PART_LIB=$(abspath $(PART_LIB)) synth && \
	  python3 flow/top/order_insbuf.py $(ORFS_RESULTS)/1_2_yosys.v $(TOP_BUILD)/1_synth.v)

# Floorplan and scan flops
floorplan-top: synth-top
	$(call hashed_stage,floorplan,$(TOP_BUILD)/synth.sha $(TOP_COMMON) flow/top/floorplan.tcl flow/common/scan.tcl $(PART_LEF),,$(TOP_BUILD)/2_1_floorplan.odb,\
	  $(TOP_OPENROAD) -log $(TOP_BUILD)/2_1_floorplan.log flow/top/floorplan.tcl)

pdn-top: floorplan-top
	$(call hashed_stage,pdn,$(TOP_BUILD)/floorplan.sha $(TOP_COMMON) flow/top/pdn.tcl,,$(TOP_BUILD)/2_2_pdn.odb,\
	  $(TOP_OPENROAD) -log $(TOP_BUILD)/2_2_pdn.log flow/top/pdn.tcl)

# Global placement and scan chains
global-top: pdn-top
	$(call hashed_stage,global,$(TOP_BUILD)/pdn.sha $(TOP_COMMON) flow/top/global.tcl flow/top/chains.tcl flow/common/scan.tcl,,$(TOP_BUILD)/3_1_global.odb,\
	  $(TOP_OPENROAD) -log $(TOP_BUILD)/3_1_global.log flow/top/global.tcl)

place-top: global-top
	$(call hashed_stage,place,$(TOP_BUILD)/global.sha $(TOP_COMMON) flow/top/place.tcl flow/common/chains.tcl,,$(TOP_BUILD)/3_place.odb,\
	  $(TOP_OPENROAD) -log $(TOP_BUILD)/3_place.log flow/top/place.tcl)

# Clock tree, setup and hold
cts-top: place-top
	$(call hashed_stage,cts,$(TOP_BUILD)/place.sha $(TOP_COMMON) flow/top/cts.tcl flow/top/input_hold.tcl flow/common/chains.tcl,,$(TOP_BUILD)/4_cts.odb,\
	  $(TOP_OPENROAD) -log $(TOP_BUILD)/4_cts.log flow/top/cts.tcl)

# Antenna guards and global route
groute-top: cts-top
	$(call hashed_stage,groute,$(TOP_BUILD)/cts.sha $(TOP_COMMON) flow/top/groute.tcl flow/top/diodes.tcl flow/top/input_hold.tcl,,$(TOP_BUILD)/5_1_groute.odb,\
	  $(TOP_OPENROAD) -log $(TOP_BUILD)/5_1_groute.log flow/top/groute.tcl)

route-top: groute-top
	$(call hashed_stage,route,$(TOP_BUILD)/groute.sha $(TOP_COMMON) flow/top/route.tcl,,$(TOP_BUILD)/5_2_route.odb,\
	  $(TOP_OPENROAD_ROUTE) -log $(TOP_BUILD)/5_2_route.log flow/top/route.tcl)

# The final stage reads the partition's final database for the partition's
# own share of the antenna ratio at its inputs (flow/top/sram_guards.tcl).
PART_ODB ?= build/fpe_part/6_final.odb
final-top: reset-eco-top
	$(call hashed_stage,final,$(TOP_BUILD)/reset_eco.sha $(ECO_COMMON) flow/top/final.tcl flow/top/diodes.tcl flow/top/sram_guards.tcl flow/top/reroute.tcl flow/common/antenna.tcl $(PART_ODB),,$(TOP_BUILD)/5_7_final.odb,\
	  PART_ODB=$(PART_ODB) $(ECO_OPENROAD) -log $(TOP_BUILD)/6_final.log flow/top/final.tcl)

# Trim the flat clock window on the extraction of the final layout
trim-top: final-top
	$(call hashed_stage,trim,$(TOP_BUILD)/final.sha $(ECO_COMMON) flow/top/trim.tcl flow/top/clock_balance.tcl flow/top/reroute.tcl flow/common/antenna.tcl,,$(TOP_BUILD)/6_final.odb,\
	  $(ECO_OPENROAD) -log $(TOP_BUILD)/6_trim.log flow/top/trim.tcl)

# Stream out with the SRAMs and the partition merged in
# The technology file names its LEFs relative to the DEF's folder, so it is
# written there. Without the partition's GDS the stream is written with an
# empty fpe_part cell and marked incomplete, and the target fails.
PART_GDS ?= build/fpe_part/6_final.gds
# The SRAM LEFs also describe the bit-cell kit's edge and corner cells, which
# the SRAM GDS does not hold and the design does not place.
SRAM_KIT_CELLS = RM_IHPSG13_1P_BITKIT_.*
SRAM_GDS = $(addprefix $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/gds/,RM_IHPSG13_1P_256x64_c2_bm_bist.gds RM_IHPSG13_1P_256x48_c2_bm_bist.gds)
TOP_PLATFORM = $(FLOW_HOME)/platforms/ihp-sg13g2
TOP_LEFS = $(TOP_PLATFORM)/lef/sg13g2_tech.lef $(TOP_PLATFORM)/lef/sg13g2_stdcell.lef \
  $(addprefix $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/,RM_IHPSG13_1P_256x64_c2_bm_bist.lef RM_IHPSG13_1P_256x48_c2_bm_bist.lef) \
  $(abspath $(PART_LEF))

gds-top: trim-top
	$(call hashed_stage,gds,$(TOP_BUILD)/trim.sha $(wildcard $(PART_GDS)),$(PART_GDS),$(TOP_BUILD)/6_final.gds,\
	  rm -f $(TOP_BUILD)/6_final.gds.incomplete && \
	  python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(TOP_PLATFORM)/sg13g2.lyt \
	    --output $(TOP_BUILD)/klayout.lyt --lef-files $(TOP_LEFS) --reference-dir $(TOP_BUILD) \
	    --map-files $(TOP_PLATFORM)/sg13g2.map && \
	  GDS_ALLOW_EMPTY='$(SRAM_KIT_CELLS)$(if $(wildcard $(PART_GDS)),,|fpe_part)' klayout -zz -rd design_name=fpe_top \
	    -rd in_def=$(TOP_BUILD)/6_final.def -rd seal_file= -rd layer_map= \
	    -rd in_files="$(TOP_PLATFORM)/gds/sg13g2_stdcell.gds $(SRAM_GDS) $(wildcard $(PART_GDS))" \
	    -rd out_file=$(TOP_BUILD)/6_final.gds -rd tech_file=$(TOP_BUILD)/klayout.lyt \
	    -r $(FLOW_HOME)/util/def2stream.py > $(TOP_BUILD)/6_gds.log 2>&1 || \
	  { tail -20 $(TOP_BUILD)/6_gds.log; rm -f $(TOP_BUILD)/6_final.gds; exit 1; }; \
	  if [ ! -f "$(PART_GDS)" ]; then \
	    echo "fpe_part is empty: $(PART_GDS) does not exist" > $(TOP_BUILD)/6_final.gds.incomplete; \
	    echo "gds: INCOMPLETE because $(PART_GDS) does not exist"; exit 1; fi)

# Checks and pictures of the placed top
# The hot spot reads each partition cell at its workload power from the
# partition's sign-off, on the final layout whose names that power uses,
# once both exist; the top's own cells stay at the area estimate.
PART_PLACED ?= $(firstword $(wildcard build/fpe_part/6_final.odb) build/fpe_part/3_place.odb)
PART_POWER ?= $(SIGNOFF_OUT)/fpe_part/power/instances.tsv

check-floorplan-top: place-top
	TOP_ODB=$(TOP_BUILD)/3_place.odb openroad -exit -no_splash -threads $(TOP_THREADS) scripts/check_floorplan_top.tcl

hotspot-top: place-top
	openroad -python scripts/hotspot.py $(TOP_BUILD)/3_place.odb $(wildcard $(PART_PLACED)) \
	  $(if $(and $(wildcard $(PART_PLACED)),$(wildcard $(PART_POWER))),--part-power=$(PART_POWER))

TOP_IMAGE_ODB ?= $(TOP_BUILD)/5_1_groute.odb
images-top:
	TOP_BUILD=$(TOP_BUILD) TOP_IMAGE_ODB=$(TOP_IMAGE_ODB) QT_QPA_PLATFORM=offscreen openroad -no_splash -threads $(TOP_THREADS) -gui flow/top/images.tcl
