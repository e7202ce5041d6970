#!/usr/bin/env bash
# Four-state reset check of the block in the simulator
#
# Flip-flops start unknown and only the reset may clear them. The SRAM models
# run in two states with random contents, because a real memory powers up
# with some value in every bit, and the design must not depend on which.
set -euo pipefail

root=$(pwd)
out=${FOUR_STATE_DIR:-build/four_state}
seeds=${FOUR_STATE_SEEDS:-"1 2 3"}
mkdir -p "$out"

# List the sources by absolute path, since the simulator runs in the output folder
list="$root/$out/files.f"
: > "$list"
for file in $FOUR_STATE_FILES; do
  echo "$root/$file" >> "$list"
done

memories=""
for module in $FOUR_STATE_MEMORIES; do
  memories="$memories --two-state-module $module"
done

status=0
for seed in $seeds; do
  echo "four_state: seed $seed"
  log="$root/$out/seed$seed.log"
  if (cd "$out" && poppy sim -f "$list" --top "$FOUR_STATE_TOP" --seed "$seed" \
        --two-state=random:"$seed" $memories) > "$log" 2>&1 \
     && grep -q "^FOUR-STATE PASS" "$log"; then
    grep "^four-state:" "$log" | tail -1
  else
    grep -E "unknown|FAIL|ERROR" "$log" | head -5 || true
    echo "four_state: seed $seed FAIL, see $log"
    status=1
  fi
done
exit $status
