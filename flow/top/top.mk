# Lochan-FPE top-level flow

TOP_BUILD ?= build/fpe_top

# Sources
# The partition enters synthesis as its Liberty view, so its own module is
# left out of the list.
TOP_RTL ?= rtl/fpe_pkg.sv $(filter-out rtl/fpe_pkg.sv rtl/fpe_part.sv,$(sort $(wildcard rtl/*.sv)))
TOP_SDC ?= constraints/fpe_top_func.sdc
TOP_THREADS ?= 6

# Partition views
# Until the partition flow writes its abstract, a placeholder of side
# PART_SIDE stands in for it.
PART_SIDE ?= 850
PART_VIEWS ?= build/fpe_part/views
PLACEHOLDER_DIR ?= build/flowtop/placeholder
PART_LEF ?= $(if $(wildcard $(PART_VIEWS)/fpe_part.lef),$(PART_VIEWS)/fpe_part.lef,$(PLACEHOLDER_DIR)/fpe_part.lef)
PART_LIB ?= $(if $(wildcard $(PART_VIEWS)/fpe_part_slow.lib),$(PART_VIEWS)/fpe_part_slow.lib,$(PLACEHOLDER_DIR)/fpe_part_slow.lib)

ORFS_WORK = $(abspath $(TOP_BUILD))/orfs
ORFS_RESULTS = $(ORFS_WORK)/results/ihp-sg13g2/fpe_top/base
TOP_ENV = TOP_BUILD=$(TOP_BUILD) PART_LEF=$(PART_LEF) PART_LIB=$(PART_LIB) TOP_SDC=$(TOP_SDC) TOP_THREADS=$(TOP_THREADS)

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

.PHONY: part-placeholder synth-top floorplan-top place-top groute-top check-floorplan-top hotspot-top images-top

part-placeholder:
	$(call hashed_stage,part_placeholder,flow/top/part_placeholder.tcl,$(PART_SIDE),$(PLACEHOLDER_DIR)/fpe_part.lef,tclsh flow/top/part_placeholder.tcl $(PART_SIDE) $(PLACEHOLDER_DIR))

synth-top: part-placeholder
	$(call hashed_stage,synth,$(TOP_RTL) $(PART_LIB) $(PART_LEF) $(TOP_SDC) flow/top/config.mk,$(TOP_RTL) $(PART_LIB),$(TOP_BUILD)/1_synth.v,\
	  rm -rf $(ORFS_RESULTS) && \
	  $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath flow/top/config.mk) WORK_HOME=$(ORFS_WORK) \
	    NUM_CORES=$(TOP_THREADS) TOP_RTL="$(abspath $(TOP_RTL))" TOP_SDC=$(abspath $(TOP_SDC)) \
	    PART_LEF=$(abspath $(PART_LEF)) PART_LIB=$(abspath $(PART_LIB)) synth && \
	  cp $(ORFS_RESULTS)/1_2_yosys.v $(TOP_BUILD)/1_synth.v)

floorplan-top: synth-top
	$(call hashed_stage,floorplan,$(TOP_BUILD)/synth.sha flow/top/load.tcl flow/top/floorplan.tcl $(PART_LEF) $(TOP_SDC),,$(TOP_BUILD)/2_1_floorplan.odb,\
	  $(TOP_ENV) openroad -exit -no_splash -threads $(TOP_THREADS) -log $(TOP_BUILD)/2_1_floorplan.log flow/top/floorplan.tcl)
	$(call hashed_stage,pdn,$(TOP_BUILD)/floorplan.sha flow/top/load.tcl flow/top/pdn.tcl,,$(TOP_BUILD)/2_2_pdn.odb,\
	  $(TOP_ENV) openroad -exit -no_splash -threads $(TOP_THREADS) -log $(TOP_BUILD)/2_2_pdn.log flow/top/pdn.tcl)

place-top: floorplan-top
	$(call hashed_stage,place,$(TOP_BUILD)/pdn.sha flow/top/load.tcl flow/top/place.tcl $(TOP_SDC) $(PART_LIB),,$(TOP_BUILD)/3_place.odb,\
	  $(TOP_ENV) openroad -exit -no_splash -threads $(TOP_THREADS) -log $(TOP_BUILD)/3_place.log flow/top/place.tcl)

groute-top: place-top
	$(call hashed_stage,groute,$(TOP_BUILD)/place.sha flow/top/load.tcl flow/top/groute.tcl,,$(TOP_BUILD)/4_groute.odb,\
	  $(TOP_ENV) openroad -exit -no_splash -threads $(TOP_THREADS) -log $(TOP_BUILD)/4_groute.log flow/top/groute.tcl)

# Checks and pictures of the placed top
PART_PLACED ?= build/fpe_part/3_place.odb

check-floorplan-top: place-top
	TOP_ODB=$(TOP_BUILD)/3_place.odb openroad -exit -no_splash -threads $(TOP_THREADS) scripts/check_floorplan_top.tcl

hotspot-top: place-top
	openroad -python scripts/hotspot.py $(TOP_BUILD)/3_place.odb $(wildcard $(PART_PLACED))

images-top: groute-top
	TOP_BUILD=$(TOP_BUILD) QT_QPA_PLATFORM=offscreen openroad -no_splash -threads $(TOP_THREADS) -gui flow/top/images.tcl
