# Wolfville-TM build

.DEFAULT_GOAL := help
ROOT := $(CURDIR)
BUILD := $(ROOT)/build

-include tools/tools.mk
-include flow/flow.mk
-include flow/handoff.mk
-include scripts/scan_flush.mk
-include tb/tb.mk
-include model/model.mk

.PHONY: test
test:
	scripts/run_checks.sh

.PHONY: review-check
review-check:
	python3 scripts/review_runs.py

.PHONY: help
help:
	@echo "make test      CI checks (see README)"
	@echo "make model     protocol models (outside CI)"
	@echo "make review-check  every run and step that the review table names exists"
	@echo "make bench-seeds  the busy, reset and rated runs at seeds 1 to 10"
	@echo "make signoff   both levels to GDS and sign-off"
	@echo "make scan-flush  every scan chain of both final netlists shifted in simulation"
	@echo "make handoff   GDS, LEF, Liberty, netlist, SPEF and SDC of the top in build/handoff, checked (after make signoff)"
