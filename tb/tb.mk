# TESTBENCH
TB_BUILD := $(BUILD)/tb
TB_TOP := matcher_tb
TB_RUNS := workload bcr align reset reset_sweep ring split latency backpressure busy overload random
# Sign-off's bench is full with the twelve runs above, so the busiest sector's rate at the default
# and the least LATENCY and the frames of lone triplets run in make bench alone, as does the first
# pair test of a lone search, which only the pair-test probe times.
TB_RUNS += rated_default_latency rated_least_latency lone_frame lone_first_test
# The busiest sector's load with strips anywhere in their position bins and every hit at a random
# hit cycle of its window, at EDGE_WINDOW 0 and 8 (+draws=N sets the number of draws).
TB_RUNS += spread_default_latency spread_least_latency spread_edge_default_latency spread_edge_least_latency
# The same at the least LATENCY and EDGE_WINDOW 0 to 3, every draw within four accesses a bunch of
# each u and v array.
TB_RUNS += spread_rate_least_latency
# The draws of that run that lost triplets on the RTL of e8347da at seeds 1 to 10, each
# run with the draws of its seed before it: draw 10 of seed 5, 15 of 6, 12 of 7 and 13 of 10.
TB_RUNS += spread_rate_seed5 spread_rate_seed6 spread_rate_seed7 spread_rate_seed10
TB_PLUSARGS_random := +test=random +seed=1
TB_PLUSARGS_spread_rate_seed5 := +test=spread_rate_least_latency +seed=5 +draws=11
TB_PLUSARGS_spread_rate_seed6 := +test=spread_rate_least_latency +seed=6 +draws=16
TB_PLUSARGS_spread_rate_seed7 := +test=spread_rate_least_latency +seed=7 +draws=13
TB_PLUSARGS_spread_rate_seed10 := +test=spread_rate_least_latency +seed=10 +draws=14
TB_PLUSARGS_latency := +test=latency +pair_probe
TB_PLUSARGS_lone_first_test := +test=lone_first_test +pair_probe
TB_PLUSARGS_reset := +test=reset +handshake_probe
SECTOR_TB_BUILD := $(BUILD)/tb-sector
SECTOR_TB_RUNS := markers lone rated spread spread_edge last_edges spread_least waited_writes mirrored_cases spread_order burst_least spread_least_seeds
PERIOD_NS ?= 7.35
TB_TIMEOUT ?= 120
# The bench's scenarios compile into one C++ function of about 17 MB, which took 25 minutes at the
# compiler's default optimization and under two at -O0, while every run still ends within seconds.
TB_OPTIMIZE := OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0

PDK_ROOT ?= /opt/pdk
KIT_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
	$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_256x48_c2_bm_bist.v \
	$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
	$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v

TB_RTL_LIST ?= rtl/matcher.f
# The probes reach into the design, so they stay out of the sign-off bench (designs/matcher.json).
TB_PROBES := tb/pair_accept_probe.sv tb/ring_handshake_probe.sv
TB_SOURCES = $(shell cat $(TB_RTL_LIST)) $(shell grep -v '^+' tb/matcher_tb.f) tb/matcher_scenarios.svh \
	tb/merge_ring_scenarios.svh $(TB_PROBES)

.PHONY: bench bench-build bench-sim

bench-build: $(TB_BUILD)/obj/V$(TB_TOP)

$(TB_BUILD)/obj/V$(TB_TOP): $(TB_SOURCES) $(TB_RTL_LIST) tb/matcher_tb.f tb/tb.mk
	@mkdir -p $(TB_BUILD)
	verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps +define+FUNCTIONAL \
		-MAKEFLAGS "$(TB_OPTIMIZE)" -f $(TB_RTL_LIST) $(KIT_MODELS) -f tb/matcher_tb.f $(TB_PROBES) --top-module $(TB_TOP) \
		-Mdir $(TB_BUILD)/obj -o V$(TB_TOP) > $(TB_BUILD)/build.log 2>&1 || (tail -30 $(TB_BUILD)/build.log; exit 1)

# Every run from the project's root, as sign-off runs them; the last line of
# each log, ahead of the simulator's closing report, must be BENCH PASS.
$(TB_BUILD)/run-%.log: $(TB_BUILD)/obj/V$(TB_TOP)
	@/usr/bin/time -f "%e" -o $(TB_BUILD)/run-$*.time timeout $(TB_TIMEOUT) $(TB_BUILD)/obj/V$(TB_TOP) \
		$(or $(TB_PLUSARGS_$*),+test=$*) +period_ns=$(PERIOD_NS) > $@.part 2>&1; mv $@.part $@

BENCH_LOGS = $(addprefix $(TB_BUILD)/run-,$(addsuffix .log,$(TB_RUNS))) \
	$(addprefix $(SECTOR_TB_BUILD)/run-,$(addsuffix .log,$(SECTOR_TB_RUNS)))

bench: $(BENCH_LOGS)
	@status=0; for log in $(BENCH_LOGS); do \
		run=$$(basename $$log .log); run=$${run#run-}; \
		case $$log in $(SECTOR_TB_BUILD)/*) run=sector:$$run;; esac; \
		result=$$(grep -E '^BENCH (PASS|FAIL)' $$log | tail -1); \
		last=$$(grep -v '^- ' $$log | tail -1); \
		case "$$last" in "BENCH PASS") ;; *) status=1;; esac; \
		printf "%-21s %6ss  %s\n" $$run "$$(tail -1 $${log%.log}.time)" "$${result:-no verdict}"; \
		grep '^FIGURE' $$log | sed 's/^/               /'; \
		done; rm -f $(BENCH_LOGS); \
		$(MAKE) --no-print-directory sector-width-check || status=1; exit $$status

# SECTOR BENCH
# The sector alone at its ports, for what the top cannot show: end markers
# behind a long trip_ready hold, and lone x hits and the busiest sector's
# rate at the least LATENCY.
SECTOR_KIT_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
	$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
	$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v

.PHONY: sector-bench-build sector-width-check

sector-bench-build: $(SECTOR_TB_BUILD)/obj/Vsector_tb

$(SECTOR_TB_BUILD)/obj/Vsector_tb: $(shell cat rtl/sector.f) rtl/sector.f tb/sector_tb.sv tb/tb.mk
	@mkdir -p $(SECTOR_TB_BUILD)
	verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps +define+FUNCTIONAL \
		-MAKEFLAGS "$(TB_OPTIMIZE)" -f rtl/sector.f $(SECTOR_KIT_MODELS) tb/sector_tb.sv --top-module sector_tb \
		-Mdir $(SECTOR_TB_BUILD)/obj -o Vsector_tb > $(SECTOR_TB_BUILD)/build.log 2>&1 || (tail -30 $(SECTOR_TB_BUILD)/build.log; exit 1)

$(SECTOR_TB_BUILD)/run-%.log: $(SECTOR_TB_BUILD)/obj/Vsector_tb
	@/usr/bin/time -f "%e" -o $(SECTOR_TB_BUILD)/run-$*.time timeout $(TB_TIMEOUT) $(SECTOR_TB_BUILD)/obj/Vsector_tb \
		+test=$* +period_ns=$(PERIOD_NS) > $@.part 2>&1; mv $@.part $@

# Width 16 is the one width offered, so the sector must elaborate at its
# default and a build asking for width 8 must stop at elaboration.
SECTOR_WIDTH_REFUSED := 8

sector-width-check:
	@mkdir -p $(SECTOR_TB_BUILD)
	@verilator --lint-only -Wno-fatal -Wno-lint -Wno-style +define+FUNCTIONAL -f rtl/sector.f $(SECTOR_KIT_MODELS) \
		--top-module sector > $(SECTOR_TB_BUILD)/width-default.log 2>&1 \
		|| (tail -10 $(SECTOR_TB_BUILD)/width-default.log; echo "sector width   FAIL: no elaboration at the default width"; exit 1)
	@if verilator --lint-only -Wno-fatal -Wno-lint -Wno-style +define+FUNCTIONAL -f rtl/sector.f $(SECTOR_KIT_MODELS) \
		-GSEARCH_WIDTH=$(SECTOR_WIDTH_REFUSED) --top-module sector > $(SECTOR_TB_BUILD)/width-$(SECTOR_WIDTH_REFUSED).log 2>&1; \
		then echo "sector width   FAIL: SEARCH_WIDTH $(SECTOR_WIDTH_REFUSED) elaborates"; exit 1; fi
	@grep -q sector_search_width_must_be_16 $(SECTOR_TB_BUILD)/width-$(SECTOR_WIDTH_REFUSED).log \
		|| { tail -5 $(SECTOR_TB_BUILD)/width-$(SECTOR_WIDTH_REFUSED).log; \
		echo "sector width   FAIL: SEARCH_WIDTH $(SECTOR_WIDTH_REFUSED) stopped, but not at the width check"; exit 1; }
	@echo "sector width   PASS: SEARCH_WIDTH $(SECTOR_WIDTH_REFUSED) refused at elaboration"

# SEEDS
# Sign-off runs busy and reset at their default seed, and make bench runs the busiest sector's rate
# at its own, at the top and in the sector alone. These runs repeat them at seeds 1 to 10.
SEED_RUNS := busy reset rated_default_latency rated_least_latency
SECTOR_SEED_RUNS := rated
SEEDS := 1 2 3 4 5 6 7 8 9 10

.PHONY: bench-seeds
bench-seeds: $(TB_BUILD)/obj/V$(TB_TOP) $(SECTOR_TB_BUILD)/obj/Vsector_tb
	@status=0; for run in $(SEED_RUNS) $(addprefix sector:,$(SECTOR_SEED_RUNS)); do for seed in $(SEEDS); do \
		case $$run in \
		sector:*) log=$(SECTOR_TB_BUILD)/seed-$${run#sector:}-$$seed.log; bench=$(SECTOR_TB_BUILD)/obj/Vsector_tb;; \
		*) log=$(TB_BUILD)/seed-$$run-$$seed.log; bench=$(TB_BUILD)/obj/V$(TB_TOP);; \
		esac; \
		timeout $(TB_TIMEOUT) $$bench +test=$${run#sector:} +seed=$$seed +period_ns=$(PERIOD_NS) > $$log 2>&1; \
		last=$$(grep -v '^- ' $$log | tail -1); \
		case "$$last" in "BENCH PASS") ;; *) status=1;; esac; \
		printf "%-21s seed %-3s %s\n" $$run $$seed "$$last"; \
		done; done; exit $$status

# Four-state run: no control output may be unknown after reset. SIM and
# TB_SIM_OPTS come from the tools include; TB_SIM_OPTS may use TB_SIM_FILES
# and TB_TOP.
TB_SIM_FILES := $(TB_BUILD)/sim.f

$(TB_SIM_FILES): $(TB_RTL_LIST) tb/matcher_tb.f tb/tb.mk
	@mkdir -p $(TB_BUILD)
	@{ echo "+define+FUNCTIONAL"; cat $(TB_RTL_LIST); for model in $(KIT_MODELS); do echo $$model; done; \
		cat tb/matcher_tb.f; } > $@

# The simulator goes on past a failed assertion in the design and still prints the bench's
# verdict, so its exit status is checked as well.
bench-sim: $(TB_SIM_FILES)
	@mkdir -p $(TB_BUILD)
	@$(SIM) $(TB_SIM_OPTS) +test=smoke +period_ns=$(PERIOD_NS) > $(TB_BUILD)/sim.log 2> $(TB_BUILD)/sim.err; status=$$?; \
		cat $(TB_BUILD)/sim.log; cat $(TB_BUILD)/sim.err >&2; \
		if [ $$status -ne 0 ]; then echo "bench-sim: the simulator exited with $$status"; exit 1; fi; \
		test "$$(tail -1 $(TB_BUILD)/sim.log)" = "BENCH PASS"

# GATE-LEVEL BCR RUN
# The bcr run with +frames on the top's final netlist and the sectors' netlist, with the kit's
# cell and SRAM models. SIM and TB_GATE_SIM_OPTS come from the tools include.
GATE_TOP_NETLIST ?= $(BUILD)/matcher/11_final.v
GATE_SECTOR_NETLIST ?= $(BUILD)/sector/11_final.v
TB_GATE_BUILD := $(BUILD)/tb-gates
TB_GATE_FILES := $(TB_GATE_BUILD)/gates.f

.PHONY: bcr-gates
bcr-gates: $(GATE_TOP_NETLIST) $(GATE_SECTOR_NETLIST) tb/matcher_tb.f tb/tb.mk
	@mkdir -p $(TB_GATE_BUILD)
	@{ echo "+define+FUNCTIONAL"; echo $(GATE_TOP_NETLIST); echo $(GATE_SECTOR_NETLIST); \
		for model in $(KIT_MODELS); do echo $$model; done; cat tb/matcher_tb.f; } > $(TB_GATE_FILES)
	$(SIM) $(TB_GATE_SIM_OPTS) +test=bcr +frames +period_ns=$(PERIOD_NS) > $(TB_GATE_BUILD)/bcr.log 2> $(TB_GATE_BUILD)/bcr.warnings; \
		status=$$?; grep -E '^(FRAMES|BENCH)' $(TB_GATE_BUILD)/bcr.log; \
		test $$status -eq 0 && test "$$(tail -1 $(TB_GATE_BUILD)/bcr.log)" = "BENCH PASS"

# MUTANT PROOFS
# Survivors of the mutant check that no output can show, each proved equal to the design on a
# mutated copy under build/mutant_proofs. The proofs expected to differ are mutants that the bench
# catches, so each run also shows that the check can fail. PROOFS picks some by name.
PROOF_THREADS ?= 4
PROOFS ?=

.PHONY: mutant-proofs
mutant-proofs:
	PROVE_MUTANT="$(PROVE_MUTANT)" PROOF_THREADS=$(PROOF_THREADS) python3 scripts/mutant_proof.py $(PROOFS)

# BUSIEST SECTOR'S LOAD
# The rated run at the least LATENCY with a probe in the sector of cfg_sector 1 that counts the
# arrays' slots, the tester's steps, the builder's picks and the cycles from the edge that lets a
# search's work on c + 1 start to its end (tb/sector_load_probe.sv); scripts/load_summary.py sums
# them over LOAD_SEEDS. Outside the bench's pass or fail: it measures.
LOAD_BUILD := $(BUILD)/tb-load
LOAD_SEEDS := 1 2 3 4

.PHONY: bench-load
$(LOAD_BUILD)/obj/V$(TB_TOP): $(TB_SOURCES) $(TB_RTL_LIST) tb/matcher_tb.f tb/sector_load_probe.sv tb/tb.mk
	@mkdir -p $(LOAD_BUILD)
	verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps +define+FUNCTIONAL \
		-MAKEFLAGS "$(TB_OPTIMIZE)" -f $(TB_RTL_LIST) $(KIT_MODELS) -f tb/matcher_tb.f $(TB_PROBES) tb/sector_load_probe.sv \
		--top-module $(TB_TOP) -Mdir $(LOAD_BUILD)/obj -o V$(TB_TOP) > $(LOAD_BUILD)/build.log 2>&1 \
		|| (tail -30 $(LOAD_BUILD)/build.log; exit 1)

bench-load: $(LOAD_BUILD)/obj/V$(TB_TOP) scripts/load_summary.py
	@for seed in $(LOAD_SEEDS); do \
		timeout $(TB_TIMEOUT) $(LOAD_BUILD)/obj/V$(TB_TOP) +test=rated_least_latency +seed=$$seed +period_ns=$(PERIOD_NS) \
			> $(LOAD_BUILD)/seed-$$seed.log 2>&1 || { echo "bench-load: seed $$seed did not finish"; exit 1; }; \
		done
	python3 scripts/load_summary.py $(addprefix $(LOAD_BUILD)/seed-,$(addsuffix .log,$(LOAD_SEEDS)))
