#!/bin/bash
# Proves a mutated copy of a unit equal to the design, as sequential equivalence after a reset with
# registers matched freely, so that a register that the mutant changes may have no partner.
# Only exit 0 passes: 1 is a difference, 2 no answer, anything else a run that failed.
set -euo pipefail
top=$1
golden_list=$2
candidate_list=$3
work=$4
clocks=$5
resets=$6
reset_cycles=$7
constants=$8
libs=$9
threads=${10}
params=${11:-}

# The checker refuses paths through links and inputs in its own folder.
mkdir -p "$work"
work=$(realpath "$work")
rm -rf "$work/in" "$work/report.json" "$work/job.yaml" "$work/eqcheck.log"
mkdir -p "$work/in"

lib_flags=()
IFS=, read -r -a lib_files <<< "$libs"
for lib in "${lib_files[@]}"; do lib_flags+=(--lib "$(realpath "$lib")"); done
param_flags=()
IFS=, read -r -a param_words <<< "$params"
for word in "${param_words[@]}"; do param_flags+=(-G "$word"); done

# REFERENCE AND MUTATED NETLIST
mapfile -t golden < <(grep -v '^\s*\(#\|$\)' "$golden_list")
mapfile -t candidate < <(grep -v '^\s*\(#\|$\)' "$candidate_list")
# A design that does not elaborate is a run that failed, never a difference.
gatesyn ref --top "$top" "${lib_flags[@]}" "${param_flags[@]}" --findings "$work/in/ref.findings" \
    -o "$work/in/ref.v" "${golden[@]}" > "$work/ref.log" 2>&1 \
    || { grep -m 3 ERROR "$work/ref.log"; echo "the reference did not synthesize: $work/ref.log"; exit 3; }
gatesyn --top "$top" "${lib_flags[@]}" "${param_flags[@]}" --same-polarity --registers keep \
    --mem-max-bits 20000 --threads "$threads" -o "$work/in/net.v" "${candidate[@]}" > "$work/synth.log" 2>&1 \
    || { grep -m 3 ERROR "$work/synth.log"; echo "the mutated copy did not synthesize: $work/synth.log"; exit 3; }

# An x of the reference lets any value pass only where the reference itself leaves it open.
golden_x=free
if grep -q '^\(x\|undriven\|full_case\|parallel_case\) ' "$work/in/ref.findings"; then
    golden_x=dont_care
fi

# JOB
{
    echo "input_paths:"
    echo "  - ['in/ref.v', 'in/ref.v.boxes']"
    echo "  - ['in/net.v', 'in/ref.v.boxes']"
    echo "verilog_design1_top: '$top'"
    echo "verilog_design2_top: '$top'"
    echo "liberty_files: [$(for lib in "${lib_files[@]}"; do printf "'%s', " "$(realpath "$lib")"; done | sed 's/, $//')]"
    echo "mode: reset"
    echo "registers: free"
    echo "reset: {$resets}"
    echo "reset_cycles: $reset_cycles"
    echo "golden_x: $golden_x"
    echo "coarse_cells: true"
    echo "clock: [$(echo $clocks | sed 's/ /, /g')]"
    echo "control_rule: off"
    echo "crossings: best_effort"
    if [ -n "$constants" ]; then echo "constants: {$constants}"; fi
    echo "threads: $threads"
    echo "budget_wall_s: 1200"
    echo "report_json: 'report.json'"
} > "$work/job.yaml"

cd "$work"
status=0
eqcheck --config job.yaml > eqcheck.log 2>&1 || status=$?
grep -E 'Verdict|Found difference' eqcheck.log | sed 's/^\[[^]]*\] \[[^]]*\] \[[^]]*\] //'
exit $status
