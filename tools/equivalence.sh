#!/usr/bin/env bash
# Equivalence of a netlist with its RTL
set -euo pipefail

: "${EQ_DIR:?}" "${EQ_TOP:?}" "${EQ_RTL:?}" "${EQ_LIBS:?}" "${EQ_NETLIST:?}" "${EQ_STAGES:?}"
EQ_PARAMETERS=${EQ_PARAMETERS:-}
EQ_REMOVED_PORTS=${EQ_REMOVED_PORTS:-}
EQ_CONSTANTS=${EQ_CONSTANTS:-}
EQ_CLOCKS=${EQ_CLOCKS:-clk}
EQ_WALL=${EQ_WALL:-900}
EQ_THREADS=${EQ_THREADS:-6}

# Work in the real folder, with the inputs one folder below
root=$(pwd)
mkdir -p "$EQ_DIR"
work=$(realpath "$EQ_DIR")
rm -rf "$work/in"
mkdir -p "$work/in"
cp "$EQ_NETLIST" "$work/in/net.v"
cp -r "$EQ_STAGES" "$work/in/stages"

# Write the reference from the RTL
echo "equivalence: reference of $EQ_TOP"
options=()
for lib in $EQ_LIBS; do options+=(--lib "$lib"); done
for parameter in $EQ_PARAMETERS; do options+=(-G "$parameter"); done
for port in $EQ_REMOVED_PORTS; do options+=(--remove-port "$port"); done
sources=()
for file in $EQ_RTL; do sources+=("$root/$file"); done
gatesyn ref --top "$EQ_TOP" "${options[@]}" --findings "$work/in/ref.findings" \
    -o "$work/in/ref.v" "${sources[@]}"

# Write the job
list() { local out=""; for word in "$@"; do out+="'$word', "; done; echo "[${out%, }]"; }
constants=""
for constant in $EQ_CONSTANTS; do constants+="${constant%%=*}: ${constant#*=}, "; done
{
    echo "input_paths:"
    echo "  - ['in/ref.v', 'in/ref.v.boxes']"
    echo "  - ['in/net.v', 'in/ref.v.boxes']"
    echo "verilog_design1_top: '$EQ_TOP'"
    echo "verilog_design2_top: '$EQ_TOP'"
    echo "liberty_files: $(list $EQ_LIBS)"
    echo "mode: replace"
    echo "golden_x: dont_care"
    echo "coarse_cells: true"
    echo "clock: $(list $EQ_CLOCKS)"
    [ -n "$constants" ] && echo "constants: {${constants%, }}"
    echo "hints: ['in/stages']"
    echo "budget_wall_s: $EQ_WALL"
    echo "threads: $EQ_THREADS"
    echo "report_json: 'report.json'"
    echo "log_file: 'eq.log'"
} > "$work/job.yaml"

# Prove it; only exit 0 passes
echo "equivalence: checking $EQ_NETLIST"
cd "$work"
status=0
eqcheck --config job.yaml || status=$?
if [ "$status" -eq 0 ]; then
    echo "equivalence: PASS $EQ_TOP"
else
    echo "equivalence: FAIL $EQ_TOP (exit $status, log $work/eq.log)"
fi
exit "$status"
