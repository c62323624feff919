# Force partition stages from the clock tree to GDS

include flow/common/kit.mk
include flow/part/config.mk

PART_BUILD ?= build/fpe_part
export PART_REPORTS = $(PART_BUILD)/reports
STAGE = flow/common/stage.sh
ROUTE_OPENROAD = openroad -no_init -threads 5 -exit
ROUTE_COMMON = flow/common/kit.mk flow/common/open.tcl flow/common/via_rc.tcl flow/part/config.mk flow/common/summary.tcl

$(shell mkdir -p $(PART_BUILD)/logs $(PART_REPORTS))

.PHONY: cts groute route eco antenna final gds views-final views-cts

# The tree starts from the placed database as a plain file, so that this
# file can stand alone.
cts:
	$(STAGE) $(PART_BUILD)/4_cts.odb $(PART_BUILD)/3_place.odb $(SDC_FILE) $(ROUTE_COMMON) \
	  flow/part/cts.tcl flow/common/regions.tcl flow/common/chains.tcl -- \
	  env PART_IN=$(PART_BUILD)/3_place.odb PART_OUT=$(PART_BUILD)/4_cts.odb \
	  $(ROUTE_OPENROAD) -log $(PART_BUILD)/logs/4_cts.log flow/part/cts.tcl

groute: cts
	$(STAGE) $(PART_BUILD)/5_1_grt.odb $(PART_BUILD)/4_cts.odb $(SDC_FILE) $(ROUTE_COMMON) \
	  flow/part/groute.tcl flow/common/fastroute.tcl flow/common/regions.tcl flow/common/chains.tcl -- \
	  env PART_IN=$(PART_BUILD)/4_cts.odb PART_OUT=$(PART_BUILD)/5_1_grt.odb \
	  $(ROUTE_OPENROAD) -log $(PART_BUILD)/logs/5_1_grt.log flow/part/groute.tcl

route: groute
	$(STAGE) $(PART_BUILD)/5_2_route.odb $(PART_BUILD)/5_1_grt.odb $(SDC_FILE) $(ROUTE_COMMON) flow/part/route.tcl -- \
	  env PART_IN=$(PART_BUILD)/5_1_grt.odb PART_OUT=$(PART_BUILD)/5_2_route.odb \
	  $(ROUTE_OPENROAD) -log $(PART_BUILD)/logs/5_2_route.log flow/part/route.tcl

# Repair on the extracted route and route again only what changed
eco: route
	$(STAGE) $(PART_BUILD)/5_3_eco.odb $(PART_BUILD)/5_2_route.odb $(SDC_FILE) $(ROUTE_COMMON) \
	  flow/part/eco.tcl flow/common/fastroute.tcl -- \
	  env PART_IN=$(PART_BUILD)/5_2_route.odb PART_OUT=$(PART_BUILD)/5_3_eco.odb \
	  $(ROUTE_OPENROAD) -log $(PART_BUILD)/logs/5_3_eco.log flow/part/eco.tcl

# Repair antennas to a margin below the limit (flow/part/antenna.tcl)
antenna: eco
	$(STAGE) $(PART_BUILD)/5_4_antenna.odb $(PART_BUILD)/5_3_eco.odb $(ROUTE_COMMON) \
	  flow/part/antenna.tcl flow/common/antenna.tcl -- \
	  env PART_IN=$(PART_BUILD)/5_3_eco.odb PART_OUT=$(PART_BUILD)/5_4_antenna.odb \
	  $(ROUTE_OPENROAD) -log $(PART_BUILD)/logs/5_4_antenna.log flow/part/antenna.tcl

final: antenna
	$(STAGE) $(PART_BUILD)/6_final.odb $(PART_BUILD)/5_4_antenna.odb $(SDC_FILE) $(ROUTE_COMMON) flow/part/final.tcl -- \
	  env PART_IN=$(PART_BUILD)/5_4_antenna.odb PART_OUT=$(PART_BUILD)/6_final.odb \
	  $(ROUTE_OPENROAD) -log $(PART_BUILD)/logs/6_final.log flow/part/final.tcl

# Stream the DEF with the kit's cells merged in. The technology file names
# its LEFs relative to the DEF's folder, so it is written there.
GDS_TECH = $(PART_BUILD)/klayout.lyt
gds: final
	$(STAGE) $(PART_BUILD)/6_final.gds $(PART_BUILD)/6_final.def -- \
	  sh -c 'python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/sg13g2.lyt \
	    --output $(GDS_TECH) --lef-files $(TECH_LEF) $(SC_LEF) --reference-dir $(PART_BUILD) \
	    --map-files $(PLATFORM_DIR)/sg13g2.map && \
	  klayout -zz -rd design_name=$(DESIGN_NAME) -rd in_def=$(PART_BUILD)/6_final.def \
	    -rd in_files=$(PLATFORM_DIR)/gds/sg13g2_stdcell.gds -rd seal_file= -rd layer_map= \
	    -rd out_file=$(PART_BUILD)/6_final.gds -rd tech_file=$(GDS_TECH) \
	    -r $(FLOW_HOME)/util/def2stream.py > $(PART_BUILD)/logs/6_gds.log 2>&1 || \
	  { tail -20 $(PART_BUILD)/logs/6_gds.log; rm -f $(PART_BUILD)/6_final.gds; exit 1; }'

# one corner a session, so that each view keeps its own clock to output,
# each with its corner's extracted parasitics
views-final: final
	$(STAGE) $(PART_BUILD)/views/fpe_part.lef $(PART_BUILD)/6_final.odb \
	  $(PART_BUILD)/6_final_slow.spef $(PART_BUILD)/6_final_typ.spef $(PART_BUILD)/6_final_fast.spef $(SDC_FILE) \
	  $(ROUTE_COMMON) flow/part/abstract.tcl flow/part/final_views.tcl -- \
	  sh -c 'for corner in fast typ slow; do \
	    PART_IN=$(PART_BUILD)/6_final.odb PART_SPEF=$(PART_BUILD)/6_final_$$corner.spef PART_VIEWS=$(PART_BUILD)/views \
	    PART_CORNER=$$corner $(ROUTE_OPENROAD) -log $(PART_BUILD)/logs/views_final_$$corner.log \
	    flow/part/final_views.tcl || exit 1; done'

# Views of the database with its clock tree, one corner a session, on which
# the top is built while the partition routes
views-cts: cts
	$(STAGE) $(PART_BUILD)/views_cts/fpe_part.lef $(PART_BUILD)/4_cts.odb $(SDC_FILE) \
	  $(ROUTE_COMMON) flow/part/abstract.tcl flow/part/cts_views.tcl -- \
	  sh -c 'for corner in fast typ slow; do \
	    PART_IN=$(PART_BUILD)/4_cts.odb PART_VIEWS=$(PART_BUILD)/views_cts \
	    PART_CORNER=$$corner $(ROUTE_OPENROAD) -log $(PART_BUILD)/logs/views_cts_$$corner.log \
	    flow/part/cts_views.tcl || exit 1; done'

