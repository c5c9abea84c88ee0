# SCAN FLUSH
# Every chain of a level's final netlist shifted in shift mode: the chains are traced from the
# netlist, a pattern longer than the longest chain goes into every scan input, and each scan
# output must give it back after exactly its chain's length. The top runs with the sector's
# netlist inside, so its chains 0 to 63 are flushed through the sectors.
# SCAN_FLUSH_BUILD names another build folder (the release build, say), whose final netlists and
# stitch logs are then read as they are. SIM and SCAN_FLUSH_SIM_OPTS come from the tools include;
# SCAN_FLUSH_SIM_OPTS may use SCAN_FLUSH_FILES.
SCAN_FLUSH_BUILD ?= build
SCAN_FLUSH_RISE ?= bx_bcr
SCAN_FLUSH_OUT ?= $(BUILD)/scan_flush
SCAN_FLUSH_CELLS := $(SCAN_FLUSH_OUT)/cells/stdcells.v $(SCAN_FLUSH_OUT)/cells/srams.v
SCAN_FLUSH_FILES = $(SCAN_FLUSH_OUT)/$(SCAN_FLUSH_LEVEL)/files.f

# Cell models from the kit's Liberty. read_liberty leaves out the clock gates, whose models are
# in scripts/scan_flush_cells.v. The SRAMs are shells with open outputs, since no chain passes
# through them.
$(SCAN_FLUSH_CELLS) &: scripts/scan_flush.mk
	@mkdir -p $(SCAN_FLUSH_OUT)/cells
	yosys -q -p "read_liberty -ignore_miss_func $(kit)/lib/sg13g2_stdcell_typ_1p20V_25C.lib; \
		write_verilog -noattr $(SCAN_FLUSH_OUT)/cells/stdcells.v" > $(SCAN_FLUSH_OUT)/cells/yosys.log 2>&1
	yosys -q -p "read_liberty -lib $(foreach sram,$(kit_srams),$(kit)/lib/$(sram)_typ_1p20V_25C.lib); \
		write_verilog -noattr -blackboxes $(SCAN_FLUSH_OUT)/cells/srams.v" >> $(SCAN_FLUSH_OUT)/cells/yosys.log 2>&1

# From the default build folder the final netlists are made first.
scan_flush_needs = $(if $(filter build,$(SCAN_FLUSH_BUILD)),build/$(1)/11_final.odb)

# $(call scan_flush_level,LEVEL,NETLISTS,OPTIONS)
define scan_flush_level
	@rm -rf $(SCAN_FLUSH_OUT)/$(1)
	@mkdir -p $(SCAN_FLUSH_OUT)/$(1)
	@python3 scripts/scan_flush.py prepare --level $(1) --top $(1) $(foreach netlist,$(2),--netlist $(netlist)) \
		--stitch-log $(SCAN_FLUSH_BUILD)/$(1)/logs/6_stitched.log --settings flow/$(1)/scan.tcl $(3) \
		--signoff signoff/$(1).toml --out $(SCAN_FLUSH_OUT)/$(1)
	@printf '%s\n' $(SCAN_FLUSH_OUT)/$(1)/scan_flush_tb.sv $(SCAN_FLUSH_CELLS) scripts/scan_flush_cells.v $(2) > $(SCAN_FLUSH_FILES)
	@/usr/bin/time -f "%e" -o $(SCAN_FLUSH_OUT)/$(1)/sim.time $(SIM) $(SCAN_FLUSH_SIM_OPTS) > $(SCAN_FLUSH_OUT)/$(1)/sim.log 2>&1; \
		status=$$?; python3 scripts/scan_flush.py check --out $(SCAN_FLUSH_OUT)/$(1) > $(SCAN_FLUSH_OUT)/$(1)/report.txt; \
		checked=$$?; cat $(SCAN_FLUSH_OUT)/$(1)/report.txt; echo "$(1): shift run took $$(tail -1 $(SCAN_FLUSH_OUT)/$(1)/sim.time) s"; \
		if [ $$status -ne 0 ]; then tail -5 $(SCAN_FLUSH_OUT)/$(1)/sim.log; echo "$(1): the simulator exited with $$status"; exit 1; fi; \
		exit $$checked
endef

.PHONY: scan-flush scan-flush-sector scan-flush-matcher scan-flush-selftest
scan-flush-sector: SCAN_FLUSH_LEVEL := sector
scan-flush-sector: $(call scan_flush_needs,sector) $(SCAN_FLUSH_CELLS)
	$(call scan_flush_level,sector,$(SCAN_FLUSH_BUILD)/sector/11_final.v)

scan-flush-matcher: SCAN_FLUSH_LEVEL := matcher
scan-flush-matcher: $(call scan_flush_needs,sector) $(call scan_flush_needs,matcher) $(SCAN_FLUSH_CELLS)
	$(call scan_flush_level,matcher,$(SCAN_FLUSH_BUILD)/matcher/11_final.v $(SCAN_FLUSH_BUILD)/sector/11_final.v,\
		--block-stitch-log $(SCAN_FLUSH_BUILD)/sector/logs/6_stitched.log $(if $(SCAN_FLUSH_RISE),--rise $(SCAN_FLUSH_RISE)))

scan-flush:
	@status=0; \
	$(MAKE) --no-print-directory scan-flush-sector || status=1; \
	$(MAKE) --no-print-directory scan-flush-matcher || status=1; \
	if [ $$status -eq 0 ]; then echo "SCAN FLUSH PASS"; else echo "SCAN FLUSH FAIL"; exit 1; fi

# Each case in tests/cases/scan_flush_faults.py on a copy of the sector's netlist, on which the flush
# must fail with the chains named. Then the top's set-up without its bx_bcr rise, which leaves the
# clock root unaligned, so the release flops are 0 when the shift starts.
SCAN_FLUSH_FAULTS := rewired_scan_data:5,6 scan_enable_low:9 unparsed_statement:
scan-flush-selftest: $(call scan_flush_needs,sector) $(call scan_flush_needs,matcher)
	@status=0; for fault in $(SCAN_FLUSH_FAULTS); do \
		case=$${fault%%:*}; chains=$${fault#*:}; copy=$(SCAN_FLUSH_OUT)/selftest/$$case; \
		python3 tests/cases/scan_flush_faults.py $(SCAN_FLUSH_BUILD) $$copy/build $$case || { status=1; continue; }; \
		if $(MAKE) --no-print-directory scan-flush-sector SCAN_FLUSH_BUILD=$$copy/build SCAN_FLUSH_OUT=$$copy > $$copy/flush.txt 2>&1; then \
			echo "the scan flush passed the case $$case"; status=1; continue; fi; \
		failed=$$(grep -E '^sector +chain .* FAIL' $$copy/flush.txt | awk '{print $$3}' | paste -sd, -); \
		if [ -z "$$chains" ] && grep -q '^SCAN FLUSH sector FAIL: .*unparsed' $$copy/flush.txt; then \
			echo "$$case: $$(grep '^SCAN FLUSH sector FAIL' $$copy/flush.txt)"; \
		elif [ -n "$$chains" ] && [ "$$failed" = "$$chains" ]; then \
			grep -E '^sector +chain .* FAIL' $$copy/flush.txt | sed "s/^/$$case: /"; \
		else echo "the scan flush failed the case $$case on chains '$$failed', not '$$chains'"; status=1; fi; \
	done; \
	copy=$(SCAN_FLUSH_OUT)/selftest/no_alignment; mkdir -p $$copy; \
	if $(MAKE) --no-print-directory scan-flush-matcher SCAN_FLUSH_RISE= SCAN_FLUSH_OUT=$$copy > $$copy/flush.txt 2>&1; then \
		echo "the scan flush passed the case no_alignment"; status=1; \
	elif grep -q '^matcher .*released.* is 0 at the start of the shift' $$copy/flush.txt; then \
		grep '^matcher .* at the start of the shift' $$copy/flush.txt | sed "s/^/no_alignment: /"; \
	else echo "the scan flush failed the case no_alignment, but not on the release flops"; status=1; fi; \
	if [ $$status -eq 0 ]; then echo "The scan flush fails on every case of tests/cases/scan_flush_faults.py and on the top without alignment, as it must."; fi; exit $$status
