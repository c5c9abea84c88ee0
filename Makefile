# Wolfville-TM build

.DEFAULT_GOAL := help
ROOT := $(CURDIR)
BUILD := $(ROOT)/build

-include tools/tools.mk
-include flow/flow.mk
-include tb/tb.mk
-include model/model.mk

.PHONY: test
test:
	scripts/run_checks.sh

.PHONY: handoff
# HAND-OFF VIEWS OF THE TOP
# GDS, abstract, timing models by corner, netlist, parasitics and the constraints of both modes.
HANDOFF := $(BUILD)/handoff
handoff:
	$(MAKE) --no-print-directory matcher-gds matcher-views
	@mkdir -p $(HANDOFF)
	cp build/matcher/11_final.gds $(HANDOFF)/matcher.gds
	cp build/matcher/11_final.v $(HANDOFF)/matcher.v
	cp build/matcher/11_final.spef $(HANDOFF)/matcher.spef
	cp build/matcher/views/matcher.lef build/matcher/views/matcher_*.lib $(HANDOFF)/
	cp constraints/matcher_func.sdc constraints/matcher_shift.sdc $(HANDOFF)/
	@ls $(HANDOFF)

.PHONY: help
help:
	@echo "make test      CI checks (see README)"
	@echo "make model     protocol models (outside CI)"
	@echo "make signoff   both levels to GDS and sign-off"
	@echo "make handoff   GDS, LEF, Liberty, netlist, SPEF and SDC of the top in build/handoff"
