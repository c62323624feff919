# Lochan-FPE build

.PHONY: ci ci-top ci-bench synth-part floorplan-part pdn-part place-part report-part views-part ci-part check-floorplan-part early-part views \
  gds-part cts-views-part route-top-early gds-top-after-part signoff signoff-part signoff-top checks check-scan check-xprop check-flat check-power check-mergedem check-tm2 check-trunk check-antenna check-selftest check-bist

# The partition's stages run at fixed thread counts, four up to placement
# and five from the clock tree on, since the placer and the router give
# another result at another count. The stage stamps include the command.
PART = $(MAKE) -j1 --no-print-directory -f flow/part/flow.mk OPENROAD="openroad -no_init -threads 4 -exit"

synth-part:
	$(PART) synth

floorplan-part:
	$(PART) floorplan

pdn-part:
	$(PART) pdn

place-part:
	$(PART) report

report-part:
	$(PART) report

views-part:
	$(PART) views

ci-part:
	$(PART) ci

check-floorplan-part:
	$(PART) check-floorplan

early-part:
	$(PART) early

# Partition from placement to GDS and its final timing views. Sub-makes run
# one stage at a time (-j1), whatever the caller's -j, since each stage
# already runs at its own fixed thread count.
ROUTE = $(MAKE) -j1 --no-print-directory -f flow/part/route.mk

# The partition's views with its clock tree, on which the top is built
cts-views-part: place-part
	$(ROUTE) views-cts

gds-part: cts-views-part
	$(ROUTE) gds views-final

# Release: every level to GDS, sign-off at each level, then the project's
# own checks. The top is placed and routed on the partition's clock-tree
# views while the partition routes (two jobs), and its ECO stages, final
# stage and GDS read the partition's final views and GDS. The checks run
# after both sign-off runs, and after a failing one too; the target fails
# if any part failed. SIGNOFF_FLAGS goes to both sign-off runs: the release
# run is 'make signoff SIGNOFF_FLAGS=--release'. A release compares its
# figures with runs/signoff.csv and refuses --record.
SIGNOFF_OUT = build/signoff
SIGNOFF_FLAGS ?=
signoff:
	@rc=0; $(MAKE) --no-print-directory -k -j2 signoff-part signoff-top || rc=1; \
	$(MAKE) --no-print-directory -k checks || rc=1; \
	if [ $$rc -ne 0 ]; then echo "make signoff: a sign-off run or a check failed (see above)"; fi; exit $$rc

signoff-part: gds-part
	signoff run signoff/fpe_part.toml $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/fpe_part

route-top-early: cts-views-part
	$(MAKE) -j1 --no-print-directory route-top

gds-top-after-part: route-top-early gds-part
	$(MAKE) -j1 --no-print-directory gds-top

# The top's levels check reads the partition's sign-off report
signoff-top: gds-top-after-part signoff-part
	signoff run signoff/fpe_top.toml $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/fpe_top

# Project checks on the signed-off layouts
KIT_LIB = $(FLOW_HOME)/platforms/ihp-sg13g2/lib
SRAM_LIB = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
CELL_MODELS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
PART_FINAL = $(SIGNOFF_OUT)/fpe_part/layout/final.v
TOP_FINAL = $(SIGNOFF_OUT)/fpe_top/layout/final.v
SRAMS = RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist

checks: check-selftest check-rdc check-scan check-xprop check-bist check-flat check-power check-mergedem check-tm2 check-trunk check-antenna check-floorplan-part check-floorplan-top hotspot-top

check-selftest:
	sh tests/check_selftest.sh

check-scan:
	python3 scripts/scan_shift.py $(PART_FINAL) fpe_part --liberty $(KIT_LIB)/sg13g2_stdcell_typ_1p20V_25C.lib \
	  --build build/checks/scan_part --clock clk --hold rst_n=1
	python3 scripts/scan_shift.py $(TOP_FINAL) fpe_top --block $(PART_FINAL) \
	  --liberty $(KIT_LIB)/sg13g2_stdcell_typ_1p20V_25C.lib \
	  $(foreach sram,$(SRAMS),--macro $(SRAM_LIB)/lib/$(sram)_typ_1p20V_25C.lib) \
	  --build build/checks/scan_top --clock clk --clock axil_clk --hold rst_n=1 --hold axil_aresetn=1 \
	  --off-chain $(TOP_TAP_FLOPS)

# the TAP's registers stay out of the chains
TOP_TAP_FLOPS ?= 0

check-xprop:
	python3 scripts/xprop_sim.py fpe_part --netlist $(PART_FINAL) --model $(CELL_MODELS)/sg13g2_stdcell.v \
	  --model $(CELL_MODELS)/sg13g2_udp.v --build build/checks/xprop_part --clock clk=7.142 --reset rst_n=8 \
	  --hold bc_valid=0 --hold scan_en=0 --hold scan_mode=0 --control rs_valid --cycles 40
	python3 scripts/xprop_sim.py fpe_top --netlist $(TOP_FINAL) --netlist $(PART_FINAL) \
	  --model $(CELL_MODELS)/sg13g2_stdcell.v --model $(CELL_MODELS)/sg13g2_udp.v \
	  $(foreach sram,$(SRAMS) RM_IHPSG13_1P_core_behavioral_bm_bist,--model $(SRAM_LIB)/verilog/$(sram).v) --build build/checks/xprop_top \
	  --clock clk=7.142 --clock axil_clk=14.284 --clock jtag_tck=50 \
	  --reset rst_n=16 --reset axil_aresetn=16 --reset jtag_trst_n=16 \
	  --hold s_axis_tvalid=0 --hold m_axis_tready=1 --hold s_axil_awvalid=0 --hold s_axil_wvalid=0 \
	  --hold s_axil_arvalid=0 --hold s_axil_bready=1 --hold s_axil_rready=1 --hold jtag_tms=1 \
	  --hold scan_en=0 --hold scan_mode=0 \
	  --control '*ready' --control '*valid' --control m_axis_tlast --control jtag_tdo --cycles 60

# Reset domains of the top and its partitions in functional mode. The
# selftest passes RDC_FLAGS to swap in a bad source.
.PHONY: check-rdc
RDC_BUILD ?= build/checks/rdc
RDC_FLAGS ?=
check-rdc:
	python3 scripts/check_rdc.py fpe_top $(TOP_RTL) --design designs/fpe_part.json \
	  --liberty $(KIT_LIB)/sg13g2_stdcell_typ_1p20V_25C.lib $(foreach sram,$(SRAMS),--liberty $(SRAM_LIB)/lib/$(sram)_typ_1p20V_25C.lib) \
	  --hold scan_mode=0 --hold scan_en=0 --build $(RDC_BUILD) $(RDC_FLAGS)

# March C- through the TAP on the final netlists, once clean and once with
# one storage cell of list bank B word 1 (FAIL bit 5) stuck at 0
BIST_MODELS = --model $(CELL_MODELS)/sg13g2_stdcell.v --model $(CELL_MODELS)/sg13g2_udp.v \
  $(foreach sram,$(SRAMS) RM_IHPSG13_1P_core_behavioral_bm_bist,--model $(SRAM_LIB)/verilog/$(sram).v)
BIST_STUCK = u_list_buf.u_bank_b_word1.u_sram:77:17:0

check-bist:
	python3 scripts/bist_sim.py --netlist $(TOP_FINAL) --netlist $(PART_FINAL) $(BIST_MODELS) \
	  --build build/checks/bist_clean
	python3 scripts/bist_sim.py --netlist $(TOP_FINAL) --netlist $(PART_FINAL) $(BIST_MODELS) \
	  --build build/checks/bist_stuck --stuck $(BIST_STUCK) --expect-fail 020

# every mode and corner runs, and the target fails if any of them failed
check-flat:
	status=0; for mode in func shift bist; do for corner in slow typ fast; do \
	  mkdir -p build/checks/flat && \
	  TOP_OUT=$(SIGNOFF_OUT)/fpe_top PART_OUT=$(SIGNOFF_OUT)/fpe_part MODE=$$mode CORNER=$$corner \
	  REPORT=build/checks/flat/$$mode-$$corner.rpt sta -no_splash -exit scripts/flat_timing.tcl || status=1; done; done; \
	exit $$status

# Antenna ratios of the top's GDS with the partitions' and SRAMs' own wires
# and gates, which sign-off's antenna check does not read. It takes over
# half an hour.
check-antenna:
	ANTENNA_THREADS=8 sh scripts/check_antenna.sh $(TOP_BUILD)/6_final.gds fpe_top build/checks/antenna_top

check-tm2:
	openroad -python -no_splash scripts/check_tm2_spacing.py $(TOP_BUILD)/6_final.odb

# The trunk of the routed top against sign-off's slow-corner parasitics
check-trunk:
	TRUNK_ODB=$(SIGNOFF_OUT)/fpe_top/layout/final.odb \
	TRUNK_SPEF=$(SIGNOFF_OUT)/fpe_top/parasitics/slow_1p08V_125C.spef \
	TRUNK_LIBS="$(KIT_LIB)/sg13g2_stdcell_slow_1p08V_125C.lib $(foreach sram,$(SRAMS),$(SRAM_LIB)/lib/$(sram)_slow_1p08V_125C.lib) $(ECO_PART_VIEWS)/fpe_part_slow.lib" \
	TECH_LEF=$(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef \
	openroad -no_splash -exit scripts/check_trunk.tcl

check-power:
	openroad -python -no_splash scripts/check_power.py $(SIGNOFF_OUT)/fpe_part $(SIGNOFF_OUT)/fpe_top

# One grid of the top and its four partitions, fed only at the taps that
# the top's sign-off configuration gives
check-mergedem:
	OPENBLAS_NUM_THREADS=2 openroad -python -no_splash scripts/check_merged_grid.py \
	  $(SIGNOFF_OUT)/fpe_part $(SIGNOFF_OUT)/fpe_top --sources=signoff/fpe_top.toml

# checks on every landing
# The groups run side by side. CI places the partition only to global
# placement, so the top is synthesized against views of that database.
CI_VIEWS = build/fpe_part/views_global

ci:
	$(MAKE) --no-print-directory -j2 ci-top ci-bench

ci-top: ci-part
	$(PART) views-global
	$(MAKE) --no-print-directory synth-top PART_VIEWS=$(CI_VIEWS)
	signoff run signoff/fpe_top.toml --early build/fpe_top/1_synth.v -D part_views=$(CI_VIEWS)

ci-bench: part-placeholder
	signoff run signoff/fpe_part.toml --only lock,design,bench --out build/ci/fpe_part
	signoff run signoff/fpe_top.toml --only lock,design,bench,coverage,mutants -D part_views=build/flowtop/placeholder --out build/ci/fpe_top
	sh tests/check_selftest.sh
	$(MAKE) --no-print-directory check-rdc

include flow/views/views.mk
-include flow/top/top.mk
-include flow/top/eco.mk
