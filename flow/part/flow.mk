# Force partition stages

include flow/common/kit.mk
include flow/part/config.mk

PART_BUILD ?= build/fpe_part
PART_ORFS = $(abspath $(PART_BUILD))/orfs
PART_RESULTS = $(PART_ORFS)/results/ihp-sg13g2/fpe_part/base
export PART_REPORTS = $(PART_BUILD)/reports
STAGE = flow/common/stage.sh
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath flow/part/config.mk) WORK_HOME=$(PART_ORFS) NUM_CORES=6

$(shell mkdir -p $(PART_BUILD)/logs $(PART_REPORTS))

COMMON = flow/common/kit.mk flow/common/open.tcl flow/common/via_rc.tcl flow/part/config.mk flow/part/flow.mk

.PHONY: synth floorplan pdn global place report views ci check-floorplan early

# synthesis in the stock flow, netlist copied out
synth:
	$(STAGE) $(PART_BUILD)/1_synth.v $(VERILOG_FILES) $(SDC_FILE) $(COMMON) -- \
	  sh -c '$(ORFS) clean_synth synth && cp $(PART_RESULTS)/1_2_yosys.v $(PART_BUILD)/1_synth.v && mkdir -p $(PART_REPORTS) && cp $(PART_ORFS)/reports/ihp-sg13g2/fpe_part/base/synth_stat.txt $(PART_REPORTS)/synth_stat.txt'

floorplan: synth
	$(STAGE) $(PART_BUILD)/2_1_floorplan.odb $(PART_BUILD)/1_synth.v $(SDC_FILE) $(COMMON) \
	  flow/part/floorplan.tcl flow/common/scan.tcl flow/common/tracks.tcl -- \
	  env PART_IN=$(PART_BUILD)/1_synth.v PART_OUT=$(PART_BUILD)/2_1_floorplan.odb \
	  $(OPENROAD) -log $(PART_BUILD)/logs/2_1_floorplan.log flow/part/floorplan.tcl

pdn: floorplan
	$(STAGE) $(PART_BUILD)/2_2_pdn.odb $(PART_BUILD)/2_1_floorplan.odb $(COMMON) flow/part/pdn.tcl -- \
	  env PART_IN=$(PART_BUILD)/2_1_floorplan.odb PART_OUT=$(PART_BUILD)/2_2_pdn.odb \
	  $(OPENROAD) -log $(PART_BUILD)/logs/2_2_pdn.log flow/part/pdn.tcl

global: pdn
	$(STAGE) $(PART_BUILD)/3_1_global.odb $(PART_BUILD)/2_2_pdn.odb $(SDC_FILE) $(COMMON) \
	  flow/part/global.tcl flow/common/scan.tcl -- \
	  env PART_IN=$(PART_BUILD)/2_2_pdn.odb PART_OUT=$(PART_BUILD)/3_1_global.odb \
	  $(OPENROAD) -log $(PART_BUILD)/logs/3_1_global.log flow/part/global.tcl

place: global
	$(STAGE) $(PART_BUILD)/3_place.odb $(PART_BUILD)/3_1_global.odb $(SDC_FILE) $(COMMON) flow/part/place.tcl flow/common/regions.tcl -- \
	  env PART_IN=$(PART_BUILD)/3_1_global.odb PART_OUT=$(PART_BUILD)/3_place.odb \
	  $(OPENROAD) -log $(PART_BUILD)/logs/3_place.log flow/part/place.tcl

report: place
	$(STAGE) $(PART_REPORTS)/3_place_timing.rpt $(PART_BUILD)/3_place.odb $(SDC_FILE) $(COMMON) flow/part/report.tcl -- \
	  env PART_IN=$(PART_BUILD)/3_place.odb PART_OUT=$(PART_REPORTS)/3_place_timing.rpt \
	  $(OPENROAD) -log $(PART_BUILD)/logs/3_place_report.log flow/part/report.tcl

views: place
	$(STAGE) $(PART_BUILD)/views/fpe_part.lef $(PART_BUILD)/3_place.odb $(SDC_FILE) $(COMMON) flow/part/abstract.tcl -- \
	  sh -c 'for corner in fast typ slow; do \
	    PART_IN=$(PART_BUILD)/3_place.odb PART_VIEWS=$(PART_BUILD)/views PART_CORNER=$$corner \
	    $(OPENROAD) -log $(PART_BUILD)/logs/views_$$corner.log flow/part/abstract.tcl || exit 1; done'

# CI holds the globally placed partition to its constraints, floorplan and scan targets
ci: global
	$(STAGE) $(PART_REPORTS)/ci_checks.txt $(PART_BUILD)/3_1_global.odb $(SDC_FILE) $(COMMON) flow/part/ci_checks.tcl -- \
	  env PART_IN=$(PART_BUILD)/3_1_global.odb PART_OUT=$(PART_REPORTS)/ci_checks.txt \
	  $(OPENROAD) -log $(PART_BUILD)/logs/ci_checks.log flow/part/ci_checks.tcl
	env PART_DB=$(PART_BUILD)/3_1_global.odb openroad -no_init -exit scripts/check_floorplan_part.tcl
	signoff run signoff/fpe_part.toml --early $(PART_BUILD)/3_1_global.odb

check-floorplan: place
	env PART_DB=$(PART_BUILD)/3_place.odb openroad -no_init -exit scripts/check_floorplan_part.tcl

early: place
	signoff run signoff/fpe_part.toml --early $(PART_BUILD)/3_place.odb

# Views from the globally placed database, for the top's checks in CI
views-global: global
	mkdir -p $(PART_BUILD)/views_global
	for corner in fast typ slow; do \
	  PART_IN=$(PART_BUILD)/3_1_global.odb PART_VIEWS=$(PART_BUILD)/views_global PART_CORNER=$$corner \
	  $(OPENROAD) -log $(PART_BUILD)/logs/views_global_$$corner.log flow/part/abstract.tcl || exit 1; \
	done
