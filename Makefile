# Lochan-FPE build

.PHONY: synth-part floorplan-part pdn-part place-part report-part views-part ci-part check-floorplan-part early-part

PART = $(MAKE) --no-print-directory -f flow/part/flow.mk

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

-include flow/top/top.mk
