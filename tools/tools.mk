# Tool commands for the flow. Runs repeat exactly only at a fixed thread count, so it is pinned.
THREADS := 8

SYNTH := gatesyn
PNR := laypnr -exit -no_splash -threads $(THREADS)
SIM := poppy
EQUIV := eqcheck

# laypnr's options for the clock tree, added to each level's tree plan by the clock tree stage.
export TREE_OPTIONS := tools/clock_tree.tcl

# laypnr's own repair on extracted wires, which routes and extracts again after each round. The
# routing stage sources it.
export ROUTED_REPAIR := tools/routed_repair.tcl

# laypnr's price of period in cell area for the placement, tree and global-route repairs.
export REPAIR_PRICE := tools/repair_price.tcl

# $(call synthesize,TOP,FILE_LIST,SDC,NETLIST,STAGES_DIR,REPORT,BLACKBOXES,MACRO_LIBS[,PARAMS[,HIERARCHY]])
# BLACKBOXES, MACRO_LIBS and PARAMS (NAME=VALUE) are comma-separated and may be empty. HIERARCHY
# "units" keeps the modules for counts by unit. The command is unchanged without the last two, so
# that stamps of earlier builds still match.
synthesize = $(SYNTH) tools/synth.tcl top=$(1) files=$(2) sdc=$(3) netlist=$(4) stages=$(5) \
	report=$(6) threads=$(THREADS) blackboxes=$(7) macro_libs=$(8)$(if $(9), params=$(9))$(if $(10), hierarchy=$(10))

# $(call place_and_route,SCRIPT,LOG)
place_and_route = $(PNR) -log $(2) $(1)

# $(call prove_equal,TOP,FILE_LIST,NETLIST,STAGES_DIR,WORK_DIR,CLOCKS,BLACKBOXES,MACRO_LIBS)
# CLOCKS are space-separated, BLACKBOXES and MACRO_LIBS comma-separated.
prove_equal = tools/equivalence.sh $(1) $(2) $(3) $(4) $(5) '$(6)' '$(7)' '$(8)' $(THREADS)

# The four tools come with the machine; a check that cannot find one fails.
.PHONY: tools-present
tools-present:
	@status=0; for tool in $(firstword $(SYNTH)) $(firstword $(PNR)) $(firstword $(SIM)) $(firstword $(EQUIV)); do \
		command -v $$tool > /dev/null || { echo "missing tool: $$tool"; status=1; }; done; exit $$status

# Four-state bench run (tb/tb.mk): options of the simulator
TB_SIM_OPTS = sim -f $(TB_SIM_FILES) --top $(TB_TOP) --seed 1

# Gate-level bcr run (tb/tb.mk): the netlists run from X on the kit's cell models, without their
# specify blocks
TB_GATE_SIM_OPTS = sim -f $(TB_GATE_FILES) --top $(TB_TOP) --seed 1 -nospecify --threads 3

# Equivalence of a mutated RTL copy with the design (scripts/mutant_proof.py)
PROVE_MUTANT := tools/mutant_equivalence.sh

# Scan flush (scripts/scan_flush.mk): the final netlists on cell models from the kit's Liberty, in
# four states, so that a flop left unknown by the shift shows at its chain's output
SCAN_FLUSH_SIM_OPTS = sim -f $(SCAN_FLUSH_FILES) --top scan_flush_tb --seed 1 --threads 1 --build-threads 2
