# Lochan-FPE build

.PHONY: ci ci-top ci-bench synth-part floorplan-part pdn-part place-part report-part views-part ci-part check-floorplan-part early-part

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
	signoff run signoff/fpe_top.toml --only lock,design,bench,mutants -D part_views=build/flowtop/placeholder --out build/ci/fpe_top

-include flow/top/top.mk
