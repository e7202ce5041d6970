#!/usr/bin/env bash
# Scan shift simulation in the simulator
set -euo pipefail

root=$(pwd)
out=${SCAN_SHIFT_DIR:?SCAN_SHIFT_DIR is not set}
top=${SCAN_SHIFT_TOP:?SCAN_SHIFT_TOP is not set}
seed=${SCAN_SHIFT_SEED:-1}
threads=${SCAN_SHIFT_THREADS:-2}
mkdir -p "$out"
out=$(cd "$out" && pwd)

# Refuse to run without the traced chain table
if [ ! -f "$out/chains.svh" ]; then
  echo "scan_shift: FAIL: no chain table in $out"
  exit 1
fi

# List the sources by absolute path, since the simulator runs in the output folder
list="$out/files.f"
: > "$list"
for file in ${SCAN_SHIFT_FILES:?SCAN_SHIFT_FILES is not set}; do
  case $file in
    /*) echo "$file" >> "$list" ;;
    *) echo "$root/$file" >> "$list" ;;
  esac
done

# Simulate without the cells' specify blocks
# Their delays are all zero, so the run checks connection, clocking and
# polarity, and the shift timing is left to STA in shift mode.
echo "scan_shift: simulating $top, seed $seed, log in $out/sim.log"
start=$(date +%s)
set +e
(cd "$out" && poppy sim -f "$list" +incdir+"$out" -DSCAN_SHIFT_DUT="$top" \
    --top scan_shift_tb --seed "$seed" --timescale 1ns/1ps -nospecify \
    --threads "$threads" --build-threads "$threads") 2>&1 \
  | tee "$out/sim.log" | grep --line-buffered -E "^(scan_shift|SCAN-SHIFT)|rror"
status=${PIPESTATUS[0]}
set -e
echo "scan_shift: simulation took $(( $(date +%s) - start )) s"

if [ "$status" -ne 0 ] || ! grep -q "^SCAN-SHIFT PASS" "$out/sim.log"; then
  echo "scan_shift: FAIL, see $out/sim.log"
  exit 1
fi
