# LAYOUT FLOW
# Stages run in order, each from the database of the one before. A stage is redone when the
# content of its inputs or its command changes: its stamp under build/LEVEL/stamps holds their
# hashes and is rewritten only when they differ.

FLOW_STAGES := synth floorplan scan grid global stitch place cts global_route route shift eco final gds
FLOW_COMMON := flow/common.tcl flow/flow.mk tools/tools.mk tools/repair_price.tcl

# RTL files from designs/LEVEL.json, else from the RTL's own list rtl/LEVEL.f
design_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1) 2>/dev/null)
list_files = $(shell grep -v '^\s*\(#\|$$\)' $(1) 2>/dev/null)
SECTOR_RTL ?= $(or $(call design_files,designs/sector.json),$(call list_files,rtl/sector.f))
MATCHER_RTL ?= $(or $(call design_files,designs/matcher.json),$(call list_files,rtl/matcher.f))

.PHONY: FORCE
FORCE:
.DELETE_ON_ERROR:

# $(call stamp,COMMAND,FILES)
define stamp
	@mkdir -p $(@D)
	@{ echo "$(strip $(1))"; sha256sum $(2); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$@: inputs changed"; fi
endef

# Views of a hardened block: its abstract and one Liberty file per corner
block_lef = build/$(1)/views/$(1).lef
block_lib = build/$(1)/views/$(1)_$(2).lib
block_views = $(foreach block,$(1),$(call block_lef,$(block)) $(foreach corner,slow typ fast,$(call block_lib,$(block),$(corner))))

# $(call level_rules,LEVEL,RTL_FILES,BLOCKS,CLOCKS)
# BLOCKS are the hardened blocks inside LEVEL, black boxes to synthesis and macros to layout.
define level_rules
$(1)_sdc := constraints/$(1)_flow.sdc
$(1)_blackboxes := $(subst $(space),$(comma),$(strip $(3)))
$(1)_macro_libs := $(subst $(space),$(comma),$(strip $(foreach block,$(3),$(call block_lib,$(block),slow))))
$(1)_env := LEVEL=$(1) RESULTS=build/$(1) FLOW_SDC=constraints/$(1)_flow.sdc \
	BLOCK_LEFS="$(foreach block,$(3),$(call block_lef,$(block)))" BLOCK_LIBS="$(foreach block,$(3),$(call block_lib,$(block),@corner@))"
$(1)_settings = $$(wildcard flow/$(1)/*.tcl)
$(1)_views := $(call block_views,$(3))

build/$(1)/rtl.f: FORCE
	@test -n "$(strip $(2))" || { echo "no RTL files for $(1): designs/$(1).json is missing or empty"; exit 1; }
	@mkdir -p $$(@D)
	@printf '%s\n' $(2) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

# SYNTHESIS
build/$(1)/stamps/synth: build/$(1)/rtl.f $(2) $$($(1)_sdc) tools/synth.tcl $$(call block_views,$(3)) FORCE
	$$(call stamp,$$(call synthesize,$(1),rtl.f,sdc,netlist,stages,report,$$($(1)_blackboxes),$$($(1)_macro_libs)),build/$(1)/rtl.f $(2) $$($(1)_sdc) tools/synth.tcl $$(call block_views,$(3)))
build/$(1)/1_synth.v: build/$(1)/stamps/synth
	@mkdir -p build/$(1)/reports build/$(1)/logs
	rm -rf build/$(1)/synth_stages
	$$(call synthesize,$(1),build/$(1)/rtl.f,$$($(1)_sdc),$$@,build/$(1)/synth_stages,build/$(1)/reports/synth.rpt,$$($(1)_blackboxes),$$($(1)_macro_libs)) \
		2> build/$(1)/logs/1_synth.log || { tail -20 build/$(1)/logs/1_synth.log; exit 1; }
	@grep -h "FLOW-040" build/$(1)/logs/1_synth.log || true

# LAYOUT STAGES
$$(eval $$(call stage_rules,$(1),floorplan,2_floorplan,1_synth.v,floorplan.tcl,$$($(1)_settings)))
$$(eval $$(call stage_rules,$(1),scan,3_scan,2_floorplan.odb,scan_replace.tcl,))
$$(eval $$(call stage_rules,$(1),grid,4_grid,3_scan.odb,pdn.tcl,flow/$(1)/grid.tcl))
$$(eval $$(call stage_rules,$(1),global,5_global,4_grid.odb,global_place.tcl,flow/$(1)/place.tcl flow/$(1)/layers.tcl))
$$(eval $$(call stage_rules,$(1),stitch,6_stitched,5_global.odb,scan_stitch.tcl,flow/$(1)/scan.tcl))
$$(eval $$(call stage_rules,$(1),place,7_placed,6_stitched.odb,place.tcl,flow/$(1)/place.tcl flow/$(1)/repair.tcl flow/$(1)/layers.tcl))
$$(eval $$(call stage_rules,$(1),cts,8_cts,7_placed.odb,cts.tcl,flow/$(1)/cts.tcl flow/$(1)/repair.tcl flow/$(1)/layers.tcl $(TREE_OPTIONS)))
$$(eval $$(call stage_rules,$(1),global_route,9_global_route,8_cts.odb,global_route.tcl,flow/$(1)/route.tcl flow/$(1)/repair.tcl flow/$(1)/layers.tcl))
$$(eval $$(call stage_rules,$(1),route,10_routed,9_global_route.odb,detail_route.tcl,flow/$(1)/layers.tcl flow/$(1)/repair.tcl $(ROUTED_REPAIR)))
$$(eval $$(call stage_rules,$(1),shift,10_shift,10_routed.odb,shift_repair.tcl,constraints/$(1)_shift.sdc flow/$(1)/repair.tcl flow/$(1)/layers.tcl $(ROUTED_REPAIR)))
$$(eval $$(call stage_rules,$(1),eco,10_eco,10_shift.odb,eco.tcl,flow/extract.tcl constraints/$(1)_func.sdc flow/$(1)/repair.tcl flow/$(1)/cts.tcl flow/$(1)/layers.tcl $(ROUTED_REPAIR)))
$$(eval $$(call stage_rules,$(1),final,11_final,10_eco.odb,finish.tcl,flow/$(1)/layers.tcl))

# GDS
# The DEF's cells take their layout from the kit's GDS files and those of the hardened blocks.
$(1)_gds_inputs := build/$(1)/11_final.def flow/gds.py $(foreach block,$(3),build/$(block)/11_final.gds $(call block_lef,$(block)))
build/$(1)/stamps/gds: build/$(1)/11_final.odb $$($(1)_gds_inputs) FORCE
	$$(call stamp,gds,$$($(1)_gds_inputs))
build/$(1)/11_final.gds: build/$(1)/stamps/gds
	klayout -zz -r flow/gds.py -rd def=build/$(1)/11_final.def -rd top=$(1) -rd out=$$@ \
		-rd lefs="$(kit_lefs) $(foreach block,$(3),$(call block_lef,$(block)))" \
		-rd cells="$(kit_gds) $(foreach block,$(3),build/$(block)/11_final.gds)" \
		-rd layer_map=$(kit)/sg13g2.map -rd blocks="$(3)" > build/$(1)/logs/12_gds.log 2>&1 || { tail -5 build/$(1)/logs/12_gds.log; exit 1; }
	@tail -1 build/$(1)/logs/12_gds.log

# VIEWS FOR THE LEVEL ABOVE
# Each corner's timing view is written in a session of its own, from the final layout. The
# abstract's obstructions are cut back to the layer's spacing around every pin, since the level
# above must reach the pins and keeps that spacing to them anyway.
$(1)_view_spefs := $$(sort $$(foreach corner,slow typ fast,$$(call view_spef,$(1),$$(corner))))
build/$(1)/stamps/views: build/$(1)/11_final.odb flow/views.tcl flow/clear_pins.py $$($(1)_sdc) $$(filter build/signoff/%,$$($(1)_view_spefs)) $(FLOW_COMMON) FORCE
	$$(call stamp,$$($(1)_env) views,build/$(1)/11_final.odb $$($(1)_view_spefs) flow/views.tcl flow/clear_pins.py $$($(1)_sdc) $(FLOW_COMMON))
$$(call block_views,$(1)) &: build/$(1)/stamps/views
	@mkdir -p build/$(1)/views build/$(1)/logs
	$$(foreach corner,slow typ fast,$$($(1)_env) VIEW_CORNER=$$(corner) VIEW_SPEF=$$(call view_spef,$(1),$$(corner)) \
		$$(call place_and_route,flow/views.tcl,build/$(1)/logs/views_$$(corner).log) > /dev/null &&) true
	python3 flow/clear_pins.py $$(kit)/lef/sg13g2_tech.lef build/$(1)/views/$(1)_bloated.lef $$(call block_lef,$(1)) \
		> build/$(1)/logs/views_pins.log
	@cat build/$(1)/logs/views_pins.log

build/$(1)/stamps/timing: build/$(1)/7_placed.odb flow/report_timing.tcl $$($(1)_sdc) $(FLOW_COMMON) FORCE
	$$(call stamp,$$($(1)_env) report_timing,build/$(1)/7_placed.odb flow/report_timing.tcl $$($(1)_sdc) $(FLOW_COMMON))
build/$(1)/reports/timing_summary.txt: build/$(1)/stamps/timing
	$$($(1)_env) $$(call place_and_route,flow/report_timing.tcl,build/$(1)/logs/8_timing.log) > /dev/null

# EQUIVALENCE OF THE PLACED NETLIST
build/$(1)/stamps/equiv: build/$(1)/7_placed.odb build/$(1)/1_synth.v tools/equivalence.sh FORCE
	$$(call stamp,equivalence $(4),build/$(1)/7_placed.v build/$(1)/rtl.f $(2) tools/equivalence.sh)
build/$(1)/equiv/passed: build/$(1)/stamps/equiv
	rm -f $$@
	$$(call prove_equal,$(1),build/$(1)/rtl.f,build/$(1)/7_placed.v,build/$(1)/synth_stages,build/$(1)/equiv,$(4),$$($(1)_blackboxes),$$($(1)_macro_libs)) \
		> build/$(1)/logs/9_equiv.log 2>&1 || { tail -5 build/$(1)/logs/9_equiv.log; echo "$(1): the placed netlist is not proved equal to the RTL"; exit 1; }
	@tail -1 build/$(1)/logs/9_equiv.log
	touch $$@

# FLOORPLAN AND SCAN CHECK
build/$(1)/reports/floorplan_check.txt: build/$(1)/7_placed.odb flow/check_floorplan.tcl $$($(1)_settings)
	@mkdir -p build/$(1)/reports
	@$$($(1)_env) CHECK_DB=build/$(1)/7_placed.odb $$(call place_and_route,flow/check_floorplan.tcl,build/$(1)/logs/10_check.log) > /dev/null; \
		status=$$$$?; grep -E '^(ok|FAIL|Floorplan)' build/$(1)/logs/10_check.log > $$@.new; cat $$@.new; \
		if [ $$$$status -ne 0 ]; then rm -f $$@.new; exit 1; fi
	@mv $$@.new $$@

.PHONY: $(1)-synth $(1)-floorplan $(1)-scan $(1)-grid $(1)-global $(1)-stitch $(1)-place $(1)-timing $(1)-views $(1)-equiv $(1)-check
.PHONY: $(1)-cts $(1)-global-route $(1)-route $(1)-final $(1)-gds
$(1)-synth: build/$(1)/1_synth.v
$(1)-floorplan: build/$(1)/2_floorplan.odb
$(1)-scan: build/$(1)/3_scan.odb
$(1)-grid: build/$(1)/4_grid.odb
$(1)-global: build/$(1)/5_global.odb
$(1)-stitch: build/$(1)/6_stitched.odb
$(1)-place $(1)-timing: build/$(1)/reports/timing_summary.txt
	@echo "$(1) at placement, slow corner:"
	@cat $$<
$(1)-cts: build/$(1)/8_cts.odb
$(1)-global-route: build/$(1)/9_global_route.odb
$(1)-route: build/$(1)/10_routed.odb
$(1)-final: build/$(1)/11_final.odb
	@cat build/$(1)/reports/final_timing.txt
$(1)-gds: build/$(1)/11_final.gds
$(1)-views: $$(call block_views,$(1))
$(1)-equiv: build/$(1)/equiv/passed
$(1)-check: build/$(1)/reports/floorplan_check.txt
endef

# $(call stage_rules,LEVEL,STAGE,OUTPUT,INPUT,SCRIPT,SETTINGS)
define stage_rules
build/$(1)/stamps/$(2): build/$(1)/$(4) flow/$(5) $(6) $$($(1)_sdc) $$($(1)_views) $(FLOW_COMMON) FORCE
	$$(call stamp,$$($(1)_env) $(5),build/$(1)/$(4) flow/$(5) $(6) $$($(1)_sdc) $$($(1)_views) $(FLOW_COMMON))
build/$(1)/$(3).odb: build/$(1)/stamps/$(2)
	@mkdir -p build/$(1)/logs
	$$($(1)_env) $$(call place_and_route,flow/$(5),build/$(1)/logs/$(3).log) > /dev/null \
		|| { grep -h "ERROR\|Error" build/$(1)/logs/$(3).log | tail -5; exit 1; }
endef

comma := ,
space := $(subst ,, )

kit := $(FLOW_HOME)/platforms/ihp-sg13g2
kit_srams := RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist
kit_lefs := $(kit)/lef/sg13g2_tech.lef $(kit)/lef/sg13g2_stdcell.lef $(foreach sram,$(kit_srams),$(kit)/lef/$(sram).lef)
kit_gds := $(kit)/gds/sg13g2_stdcell.gds $(foreach sram,$(kit_srams),$(kit)/gds/$(sram).gds)

# Parasitics of a level's timing views. The sector's are the ECO stage's last extraction, made as
# sign-off extracts, since the top's sign-off times the sectors by these views. The top's views go
# to the chip's owner, so they are timed on sign-off's own extraction of each corner, which moved
# the top's port paths by up to 0.42 ns against the flow's (slow corner, commit 10b11c6).
SIGNOFF_CORNERS := slow:slow_1p08V_125C typ:typ_1p20V_25C fast:fast_1p32V_m40C
signoff_corner = $(patsubst $(1):%,%,$(filter $(1):%,$(SIGNOFF_CORNERS)))
view_spef = $(if $(filter matcher,$(1)),build/signoff/matcher/parasitics/$(call signoff_corner,$(2)).spef,build/$(1)/eco/final_$(2).spef)

build/signoff/matcher/parasitics/%.spef:
	@echo "$@ is missing: the top's views take sign-off's parasitics, so run make signoff first"; exit 1

$(eval $(call level_rules,sector,$(SECTOR_RTL),,clk_core clk_hit clk_bx))
$(eval $(call level_rules,matcher,$(MATCHER_RTL),sector,clk_core clk_ring))

# CHECK OF THE CHECK
# The floorplan check must fail on a sector with a turned array and a port on the wrong edge.
.PHONY: check-floorplan-selftest
check-floorplan-selftest: build/sector/7_placed.odb
	@mkdir -p build/sector/reports
	@if $(sector_env) CHECK_DB=build/sector/7_placed.odb CHECK_EDIT=tests/cases/floorplan_turned_array.tcl \
		$(call place_and_route,flow/check_floorplan.tcl,build/sector/logs/check_selftest.log) > /dev/null; \
		then echo "the floorplan check passed tests/cases/floorplan_turned_array.tcl"; exit 1; fi
	@grep -E '^(ok|FAIL|Floorplan)' build/sector/logs/check_selftest.log > build/sector/reports/floorplan_selftest.txt
	@grep "^FAIL" build/sector/reports/floorplan_selftest.txt
	@grep -q "u_\(writer_\)\?u.*pins face top" build/sector/reports/floorplan_selftest.txt
	@grep -q "port trip_valid is on the left edge" build/sector/reports/floorplan_selftest.txt
	@echo "The floorplan check fails on tests/cases/floorplan_turned_array.tcl, as it must."

# CI
# Sector synthesis to placement, its equivalence with the RTL and the floorplan check.
.PHONY: ci-flow
ci-flow:
	$(MAKE) --no-print-directory sector-place
	$(MAKE) --no-print-directory sector-equiv
	$(MAKE) --no-print-directory sector-check
	$(MAKE) --no-print-directory check-floorplan-selftest

# SIGN-OFF
# Both levels from their sources to GDS, the sign-off command on each, then the project's own
# checks on the final layouts. Every step runs, and the target fails at the end if one did.
FLAT_SPEF_CORNERS := slow:slow_1p08V_125C fast:fast_1p32V_m40C
PROJECT_CHECKS := crossing-skew clock-skew flat-timing utilization tm2-spacing clock-slew strip-usage scan-flush

.PHONY: signoff signoff-sector signoff-matcher project-checks $(PROJECT_CHECKS)
signoff:
	@status=0; \
	$(MAKE) --no-print-directory signoff-sector || status=1; \
	$(MAKE) --no-print-directory signoff-matcher || status=1; \
	$(MAKE) --no-print-directory project-checks || status=1; \
	exit $$status

# SIGNOFF_ARGS passes options to the sign-off command, such as --record at a release point.
SIGNOFF_ARGS ?=

signoff-sector:
	$(MAKE) --no-print-directory sector-gds sector-views
	signoff run signoff/sector.toml -j $(THREADS) $(SIGNOFF_ARGS)

signoff-matcher:
	$(MAKE) --no-print-directory matcher-gds
	signoff run signoff/matcher.toml -j $(THREADS) $(SIGNOFF_ARGS)

project-checks:
	@status=0; for check in $(PROJECT_CHECKS); do \
		$(MAKE) --no-print-directory $$check || status=1; done; exit $$status

# Flat sessions read the netlists and parasitics that sign-off extracted from each level. FLAT_BUILD
# may name another build folder whose layouts are to be checked; it is only read.
FLAT_BUILD ?= build
flat_env = FLAT_CORNER=$(1) FLAT_MODE=$(2) FLAT_TOP_NETLIST=$(FLAT_BUILD)/signoff/matcher/layout/final.v \
	FLAT_BLOCK_NETLIST=$(FLAT_BUILD)/signoff/sector/layout/final.v \
	FLAT_TOP_SPEF=$(FLAT_BUILD)/signoff/matcher/parasitics/$(3).spef FLAT_BLOCK_SPEF=$(FLAT_BUILD)/signoff/sector/parasitics/$(3).spef

# $(call flat_check,SCRIPT,MODES,REPORT,EXTRA_ENV[,CORNERS])
define flat_check
	@mkdir -p build/checks
	@rm -f build/checks/$(3).txt; status=0; \
	for mode in $(2); do for pair in $(or $(5),$(FLAT_SPEF_CORNERS)); do \
		corner=$${pair%%:*}; spef=$${pair#*:}; \
		$(call flat_env,$$corner,$$mode,$$spef) $(4) $(call place_and_route,scripts/$(1),build/checks/$(3)_$${mode}_$${corner}.log) \
			> build/checks/$(3).out 2>&1 || status=1; \
		grep -E '^(ok|FAIL|skipped|func|shift|clock|clk_|crossing|worst)' build/checks/$(3).out | tee -a build/checks/$(3).txt; \
	done; done; exit $$status
endef

# Every crossing pair of a corner is listed in build/checks/crossing_pairs_CORNER.txt.
crossing-skew:
	$(call flat_check,crossing_skew.tcl,func,crossing_skew,CROSSING_PAIRS=build/checks/crossing_pairs)

clock-skew:
	$(call flat_check,clock_skew.tcl,func shift,clock_skew,)

flat-timing:
	$(call flat_check,flat_timing.tcl,func shift,flat_timing,)

# $(call level_check,SCRIPT,LEVELS,MODES,REPORT,EXTRA_ENV,CORNERS)
# Each level alone under its own constraints, from the netlist and parasitics that its sign-off
# extracted; the top reads the sector's timing view of the same corner.
define level_check
	@mkdir -p build/checks
	@rm -f build/checks/$(4).txt; status=0; \
	for level in $(2); do for mode in $(3); do for pair in $(6); do \
		corner=$${pair%%:*}; spef=$${pair#*:}; \
		blocks=""; if [ $$level = matcher ]; then blocks=$(FLAT_BUILD)/sector/views/sector_$$corner.lib; fi; \
		LEVEL_NAME=$$level FLAT_CORNER=$$corner FLAT_MODE=$$mode LEVEL_NETLIST=$(FLAT_BUILD)/signoff/$$level/layout/final.v \
			LEVEL_SPEF=$(FLAT_BUILD)/signoff/$$level/parasitics/$$spef.spef LEVEL_BLOCK_LIBS="$$blocks" $(5) \
			$(call place_and_route,scripts/$(1),build/checks/$(4)_$${level}_$${mode}_$${corner}.log) \
			> build/checks/$(4).out 2>&1 || status=1; \
		grep -E '^(ok|FAIL|skipped|func|shift|clock)' build/checks/$(4).out | tee -a build/checks/$(4).txt; \
	done; done; done; exit $$status
endef

# The slew limit binds at the slow corner; the typical one is read as well, where sign-off holds
# register clock pins to 150 ps. The clock network is read flat and each level alone, where a
# sector's clock ports have the driver that its constraints give them.
SLEW_CORNERS := slow:slow_1p08V_125C typ:typ_1p20V_25C fast:fast_1p32V_m40C
.PHONY: clock-slew-flat clock-slew-levels
clock-slew:
	@status=0; \
	$(MAKE) --no-print-directory clock-slew-flat || status=1; \
	$(MAKE) --no-print-directory clock-slew-levels || status=1; \
	exit $$status
clock-slew-flat:
	$(call flat_check,clock_slew.tcl,func shift,clock_slew,,$(SLEW_CORNERS))
clock-slew-levels:
	$(call level_check,clock_slew.tcl,sector matcher,func shift,clock_slew_levels,,$(SLEW_CORNERS))

# The floorplan checks print only when they run, so the figures are read from their reports.
utilization: sector-check matcher-check
	@for level in sector matcher; do \
		grep -E '^(ok|FAIL) +utilization' build/$$level/reports/floorplan_check.txt \
			|| { echo "FAIL utilization: no figure in build/$$level/reports/floorplan_check.txt"; exit 1; }; done

tm2-spacing:
	@mkdir -p build/checks
	python3 scripts/tm2_spacing.py build/matcher/11_final.gds matcher > build/checks/tm2_spacing.txt; \
		status=$$?; cat build/checks/tm2_spacing.txt; exit $$status

# The top's east corridor and strip, in four bands from south to north, and the west strip's
# middle, in um from the fixed outline. The merge, derandomizer and output logic stand in the
# east strip, whose routes were the closest to capacity.
STRIP_BOXES := east_corridor=2591.52,11.34,2633.28,3519.18 east_south=2633.28,11.34,2810.40,888 \
	east_middle_south=2633.28,888,2810.40,1765 east_middle_north=2633.28,1765,2810.40,2642 \
	east_north=2633.28,2642,2810.40,3519.18 west_middle=10.08,888,213.60,2642
STRIP_LIMIT ?= 85
strip-usage: build/matcher/11_final.odb
	@mkdir -p build/checks
	python3 scripts/strip_usage.py build/matcher/11_final.def --lef $(kit)/lef/sg13g2_tech.lef \
		$(foreach box,$(STRIP_BOXES),--box $(box)) --limit $(STRIP_LIMIT) > build/checks/strip_usage.txt; \
		status=$$?; cat build/checks/strip_usage.txt; exit $$status

# CHECKS OF THE CHECKS
# Each project check must fail on an input that breaks its rule. Where the design itself still
# misses, the case must fail in the line that it breaks.
.PHONY: project-checks-selftest
project-checks-selftest:
	@status=0; \
	$(MAKE) --no-print-directory crossing-skew-bad > /dev/null 2>&1; \
	if [ "$$(grep -c '^crossing pairs .* FAIL' build/checks/crossing_skew_bad.txt)" = 2 ]; \
		then echo "crossing-skew fails on tests/cases/crossing_late_hit.sdc at both corners, as it must"; \
		else echo "crossing-skew passed the pairs of a late clk_hit at a corner"; status=1; fi; \
	$(MAKE) --no-print-directory clock-skew-bad > /dev/null 2>&1; \
	if [ "$$(grep -c '^clk_scan  *shift .* FAIL' build/checks/clock_skew_bad.txt)" = 2 ]; \
		then echo "clock-skew fails on tests/cases/skew_late_sector.sdc at both corners, as it must"; \
		else echo "clock-skew passed clk_scan with sector 1 clocked 5 ns late at a corner"; status=1; fi; \
	$(MAKE) --no-print-directory flat-timing-bad > /dev/null 2>&1; \
	if grep -q '^func  slow  setup WNS *-[1-9][0-9]*\.[0-9]* ns.*FAIL' build/checks/flat_timing_bad.txt; \
		then echo "flat-timing fails on tests/cases/flat_tight_uncertainty.sdc, as it must"; \
		else echo "flat-timing passed 3 ns of uncertainty"; status=1; fi; \
	if $(MAKE) --no-print-directory clock-slew-bad > /dev/null 2>&1; then echo "clock-slew passed a 50 ps limit"; status=1; \
		else echo "clock-slew fails on tests/cases/clock_slew_limit.sdc, as it must"; fi; \
	if $(MAKE) --no-print-directory clock-slew-levels-bad > /dev/null 2>&1; then echo "clock-slew passed a 50 ps limit on the top alone"; status=1; \
		else echo "clock-slew fails on the top alone under tests/cases/clock_slew_limit.sdc, as it must"; fi; \
	if $(MAKE) --no-print-directory tm2-spacing-bad > /dev/null 2>&1; then echo "tm2-spacing passed straps 3 um apart"; status=1; \
		else echo "tm2-spacing fails on tests/cases/tm2_wide_straps.py, as it must"; fi; \
	if $(MAKE) --no-print-directory utilization-bad > /dev/null 2>&1; then echo "utilization passed half the rows"; status=1; \
		else echo "utilization fails on tests/cases/floorplan_half_rows.tcl, as it must"; fi; \
	if $(MAKE) --no-print-directory strip-usage STRIP_LIMIT=20 > /dev/null 2>&1; then echo "strip-usage passed a limit of 20%"; status=1; \
		else echo "strip-usage fails at a limit of 20%, as it must"; fi; \
	exit $$status

.PHONY: crossing-skew-bad clock-skew-bad flat-timing-bad clock-slew-bad clock-slew-levels-bad tm2-spacing-bad utilization-bad
crossing-skew-bad:
	$(call flat_check,crossing_skew.tcl,func,crossing_skew_bad,FLAT_SDC=tests/cases/crossing_late_hit.sdc CROSSING_PAIRS=build/checks/crossing_pairs_bad)
clock-skew-bad:
	$(call flat_check,clock_skew.tcl,shift,clock_skew_bad,FLAT_SDC=tests/cases/skew_late_sector.sdc)
flat-timing-bad:
	$(call flat_check,flat_timing.tcl,func,flat_timing_bad,FLAT_SDC=tests/cases/flat_tight_uncertainty.sdc)
clock-slew-bad:
	$(call flat_check,clock_slew.tcl,func,clock_slew_bad,FLAT_SDC=tests/cases/clock_slew_limit.sdc)
clock-slew-levels-bad:
	$(call level_check,clock_slew.tcl,matcher,func,clock_slew_levels_bad,FLAT_SDC=tests/cases/clock_slew_limit.sdc,slow:slow_1p08V_125C)
tm2-spacing-bad:
	@mkdir -p build/checks
	python3 tests/cases/tm2_wide_straps.py build/checks/tm2_case.gds
	python3 scripts/tm2_spacing.py build/checks/tm2_case.gds tm2_case
utilization-bad: build/sector/7_placed.odb
	@$(sector_env) CHECK_DB=build/sector/7_placed.odb CHECK_EDIT=tests/cases/floorplan_half_rows.tcl \
		$(call place_and_route,flow/check_floorplan.tcl,build/sector/logs/check_half_rows.log) > /dev/null; \
		status=$$?; grep -E '^(ok|FAIL) +utilization' build/sector/logs/check_half_rows.log; exit $$status

# SIZES
# The sector at each search width, and both levels by unit, from the RTL of the checkout. The top's
# synthesis reads the sector's slow timing view from SIZES_VIEWS, which may name another build
# folder; it is only read. A width that the sector's own check refuses is listed as not built.
SIZES := build/sizes
SIZES_WIDTHS := 16 32
SIZES_VIEWS ?= build
sizes_libs := $(kit)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(foreach sram,$(kit_srams),$(kit)/lib/$(sram)_slow_1p08V_125C.lib)

.PHONY: sizes
sizes: build/sector/rtl.f build/matcher/rtl.f scripts/unit_sizes.py
	@mkdir -p $(SIZES)
	@for width in $(SIZES_WIDTHS); do \
		rm -f $(SIZES)/sector_w$$width.v; \
		$(call synthesize,sector,build/sector/rtl.f,$(sector_sdc),$(SIZES)/sector_w$$width.v,$(SIZES)/stages_w$$width,$(SIZES)/sector_w$$width.rpt,,,SEARCH_WIDTH=$$width) \
			> /dev/null 2> $(SIZES)/sector_w$$width.log && continue; \
		rm -f $(SIZES)/sector_w$$width.v; \
		grep -q sector_search_width_must_be_16 $(SIZES)/sector_w$$width.log || { tail -5 $(SIZES)/sector_w$$width.log; exit 1; }; \
		echo "sector at width $$width: not built, the RTL refuses the width at elaboration"; \
	done
	$(call synthesize,matcher,build/matcher/rtl.f,$(matcher_sdc),$(SIZES)/matcher.v,$(SIZES)/stages_matcher,$(SIZES)/matcher.rpt,sector,$(SIZES_VIEWS)/sector/views/sector_slow.lib) \
		> /dev/null 2> $(SIZES)/matcher.log
	$(call synthesize,sector,build/sector/rtl.f,$(sector_sdc),$(SIZES)/sector_units.v,$(SIZES)/stages_sector_units,$(SIZES)/sector_units.rpt,,,,units) \
		> /dev/null 2> $(SIZES)/sector_units.log
	$(call synthesize,matcher,build/matcher/rtl.f,$(matcher_sdc),$(SIZES)/matcher_units.v,$(SIZES)/stages_matcher_units,$(SIZES)/matcher_units.rpt,sector,$(SIZES_VIEWS)/sector/views/sector_slow.lib,,units) \
		> /dev/null 2> $(SIZES)/matcher_units.log
	@{ echo "Sector by search width, flat"; echo; \
		python3 scripts/unit_sizes.py $(foreach width,$(SIZES_WIDTHS),"SEARCH_WIDTH $(width)=$(SIZES)/sector_w$(width).v") --top sector --liberty $(sizes_libs); \
		echo; echo "Top without its sectors, flat"; echo; \
		python3 scripts/unit_sizes.py "matcher=$(SIZES)/matcher.v" --top matcher --liberty $(sizes_libs); \
		echo; echo "Sector by unit, modules apart"; echo; \
		python3 scripts/unit_sizes.py "sector=$(SIZES)/sector_units.v" --top sector --units --liberty $(sizes_libs); \
		echo; echo "Top by unit, modules apart"; echo; \
		python3 scripts/unit_sizes.py "matcher=$(SIZES)/matcher_units.v" --top matcher --units --liberty $(sizes_libs); \
	} > $(SIZES)/sizes.txt
	@cat $(SIZES)/sizes.txt

# PICTURES
# The final layouts, drawn by OpenROAD from their DEF, since the router's databases are its own,
# and cut to 64 colours where ImageMagick is installed.
.PHONY: pictures
pictures: build/sector/11_final.odb build/matcher/11_final.odb
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=build/sector/11_final.def PICTURE_LEFS="$(kit_lefs)" \
		PICTURE_PNG=doc/sector.png openroad -no_splash -exit flow/picture.tcl > build/sector/logs/picture.log 2>&1
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=build/matcher/11_final.def \
		PICTURE_LEFS="$(kit_lefs) $(call block_lef,sector)" \
		PICTURE_PNG=doc/matcher.png openroad -no_splash -exit flow/picture.tcl > build/matcher/logs/picture.log 2>&1
	if command -v convert > /dev/null; then for picture in doc/sector.png doc/matcher.png; do \
		convert $$picture -colors 64 $$picture; done; fi
