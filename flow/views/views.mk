# Hand-off views

# Signed-off layouts and sign-off's outputs
VIEWS_PART_LAYOUT ?= build/fpe_part
VIEWS_TOP_LAYOUT ?= build/fpe_top
VIEWS_SIGNOFF ?= build/signoff
VIEWS_OUT ?= build/views
VIEWS_THREADS ?= 2

VIEWS_PART = $(VIEWS_OUT)/fpe_part
VIEWS_TOP = $(VIEWS_OUT)/fpe_top
VIEWS_KIT = $(FLOW_HOME)/platforms/ihp-sg13g2
VIEWS_KIT_ENV = PLATFORM_DIR=$(VIEWS_KIT) TECH_LEF=$(VIEWS_KIT)/lef/sg13g2_tech.lef SC_LEF=$(VIEWS_KIT)/lef/sg13g2_stdcell.lef \
  SLOW_LIB_FILES=$(VIEWS_KIT)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  TYP_LIB_FILES=$(VIEWS_KIT)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  FAST_LIB_FILES=$(VIEWS_KIT)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
VIEWS_OPENROAD = openroad -no_init -no_splash -threads $(VIEWS_THREADS) -exit
VIEWS_CORNERS = slow:slow_1p08V_125C typ:typ_1p20V_25C fast:fast_1p32V_m40C

.PHONY: views handoff-part handoff-top handoff-readback

views: handoff-readback

# Copy what sign-off judged: the stream, the parasitics of each corner and
# the constraints of each mode as it read them
# $(1) level, $(2) layout folder, $(3) modes
define views_copy
	mkdir -p $(VIEWS_OUT)/$(1)
	cp $(2)/6_final.gds $(VIEWS_OUT)/$(1)/$(1).gds
	for pair in $(VIEWS_CORNERS); do \
	  cp $(VIEWS_SIGNOFF)/$(1)/parasitics/$${pair##*:}.spef $(VIEWS_OUT)/$(1)/$(1)_$${pair%%:*}.spef || exit 1; \
	  for mode in $(3); do \
	    cp $(VIEWS_SIGNOFF)/$(1)/timing/$$mode/$${pair##*:}/effective.sdc $(VIEWS_OUT)/$(1)/$(1)_$${mode}_$${pair%%:*}.sdc || exit 1; \
	  done; \
	done
	@echo "views: copied $(1)'s stream, parasitics and constraints"
endef

# Write the netlists of a level from its signed-off database
# $(1) level
define views_netlist
	env VIEWS_DESIGN=$(1) VIEWS_DIR=$(VIEWS_OUT)/$(1) VIEWS_ODB=$(VIEWS_SIGNOFF)/$(1)/layout/final.odb \
	  $(VIEWS_OPENROAD) -log $(VIEWS_OUT)/logs/$(1)_netlist.log flow/views/netlist.tcl > /dev/null || \
	  { tail -20 $(VIEWS_OUT)/logs/$(1)_netlist.log; exit 1; }
	@echo "views: wrote $(1)'s netlists"
endef

# Partition: the flow's own final views, each corner in a session of its
# own with sign-off's parasitics of that corner
handoff-part:
	mkdir -p $(VIEWS_OUT)/logs
	$(call views_copy,fpe_part,$(VIEWS_PART_LAYOUT),func shift)
	$(call views_netlist,fpe_part)
	for pair in $(VIEWS_CORNERS); do \
	  env $(VIEWS_KIT_ENV) SDC_FILE=constraints/fpe_part_func.sdc PART_IN=$(VIEWS_SIGNOFF)/fpe_part/layout/final.odb \
	    PART_SPEF=$(VIEWS_PART)/fpe_part_$${pair%%:*}.spef PART_VIEWS=$(VIEWS_PART) PART_CORNER=$${pair%%:*} \
	    $(VIEWS_OPENROAD) -log $(VIEWS_OUT)/logs/fpe_part_$${pair%%:*}.log flow/part/final_views.tcl > /dev/null || \
	    { tail -20 $(VIEWS_OUT)/logs/fpe_part_$${pair%%:*}.log; exit 1; }; \
	  echo "views: wrote fpe_part's $${pair%%:*} timing view"; \
	done

# Top: the same on the partition's views, and the abstract with the monitor's
# keep-out and channel left open
handoff-top: handoff-part
	$(call views_copy,fpe_top,$(VIEWS_TOP_LAYOUT),func shift bist)
	$(call views_netlist,fpe_top)
	for pair in $(VIEWS_CORNERS); do \
	  env TOP_BUILD=$(VIEWS_TOP_LAYOUT) PART_VIEWS=$(VIEWS_PART) VIEWS_CORNER=$${pair%%:*} VIEWS_DIR=$(VIEWS_TOP) \
	    VIEWS_ODB=$(VIEWS_SIGNOFF)/fpe_top/layout/final.odb VIEWS_SPEF=$(VIEWS_TOP)/fpe_top_$${pair%%:*}.spef \
	    VIEWS_SDC=flow/views/fpe_top_view.sdc \
	    $(VIEWS_OPENROAD) -log $(VIEWS_OUT)/logs/fpe_top_$${pair%%:*}.log flow/views/top_views.tcl > /dev/null || \
	    { tail -20 $(VIEWS_OUT)/logs/fpe_top_$${pair%%:*}.log; exit 1; }; \
	  echo "views: wrote fpe_top's $${pair%%:*} timing view"; \
	done

# Read every view back with a tool that uses it
handoff-readback: handoff-top
	status=0; \
	sh flow/views/readback.sh fpe_part $(VIEWS_PART) || status=1; \
	sh flow/views/readback.sh fpe_top $(VIEWS_TOP) || status=1; \
	du -sh $(VIEWS_PART) $(VIEWS_TOP); \
	exit $$status
