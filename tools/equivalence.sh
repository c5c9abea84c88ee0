#!/bin/bash
# Proves a placed netlist equal to the RTL in functional mode: scan enable held low and the scan
# outputs taken off both designs.
set -euo pipefail
top=$1
file_list=$2
netlist=$3
stages=$4
work=$5
clocks=$6
blackboxes=$7
macro_libs=$8
threads=$9

views=$FLOW_HOME/platforms/ihp-sg13g2/lib
libs=("$views/sg13g2_stdcell_slow_1p08V_125C.lib"
      "$views/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib"
      "$views/RM_IHPSG13_1P_256x48_c2_bm_bist_slow_1p08V_125C.lib")
IFS=, read -r -a extra_libs <<< "$macro_libs"
for lib in "${extra_libs[@]}"; do libs+=("$(realpath "$lib")"); done

# The checker refuses paths through links and inputs in its own folder.
mkdir -p "$work"
work=$(realpath "$work")
rm -rf "$work/in" "$work/report.json" "$work/job.yaml"
mkdir -p "$work/in"
cp -r "$(realpath "$stages")" "$work/in/stages"

# REFERENCE
box_flags=()
IFS=, read -r -a boxes <<< "$blackboxes"
for box in "${boxes[@]}"; do box_flags+=(--blackbox "$box"); done
lib_flags=()
for lib in "${libs[@]}"; do lib_flags+=(--lib "$lib"); done
mapfile -t sources < <(grep -v '^\s*\(#\|$\)' "$file_list")
gatesyn ref --top "$top" "${lib_flags[@]}" "${box_flags[@]}" --remove-port scan_out \
    --findings "$work/in/ref.findings" -o "$work/in/ref.v" "${sources[@]}"

# CANDIDATE
python3 - "$(realpath "$netlist")" "$work/in/net.v" <<'PYTHON'
import re, sys
text = open(sys.argv[1]).read()
header_end = text.index(';')
header = re.sub(r',\s*scan_out\b|\bscan_out\s*,', '', text[:header_end])
body = re.sub(r'\boutput\s+(\[[^\]]*\]\s*)?scan_out\s*;', lambda m: 'wire ' + (m.group(1) or '') + 'scan_out;', text[header_end:])
if 'scan_out' in header or body == text[header_end:]:
    sys.exit('cannot take scan_out off the netlist')
open(sys.argv[2], 'w').write(header + body)
PYTHON

# JOB
# Where the RTL leaves a value open, any value of the netlist passes there.
golden_x=free
if grep -q '^\(x\|undriven\|full_case\|parallel_case\) ' "$work/in/ref.findings"; then
    golden_x=dont_care
fi
{
    echo "input_paths:"
    echo "  - ['in/ref.v', 'in/ref.v.boxes']"
    echo "  - ['in/net.v', 'in/ref.v.boxes']"
    echo "verilog_design1_top: '$top'"
    echo "verilog_design2_top: '$top'"
    echo "liberty_files: [$(printf "'%s', " "${libs[@]}" | sed 's/, $//')]"
    echo "mode: replace"
    echo "golden_x: $golden_x"
    echo "coarse_cells: true"
    echo "clock: [$(echo $clocks | sed 's/ /, /g')]"
    echo "control_rule: off"
    echo "constants: {scan_en: 0, scan_mode: 0}"
    echo "hints: ['in/stages']"
    echo "threads: $threads"
    echo "budget_wall_s: 900"
    echo "report_json: 'report.json'"
} > "$work/job.yaml"

cd "$work"
eqcheck --config job.yaml
