#!/usr/bin/env bash
# Four-state reset check of the block in the simulator
#
# Flip-flops start unknown and only the reset may clear them. The SRAM models
# run in two states with all-0, all-1 and random contents, and every such run
# must give known control outputs, the same in every cycle. A last run leaves
# the memory contents unknown and reports where its outputs turn unknown.
set -uo pipefail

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

# Run the bench once; the name, the simulator's seed and its own options follow
simulate() {
  local name=$1 seed=$2
  shift 2
  (cd "$out" && poppy sim -f "$list" --top "$FOUR_STATE_TOP" --seed "$seed" "$@") > "$root/$out/$name.log" 2>&1
}

# Keep the per-cycle outputs of a run
trace() {
  grep "^trace " "$root/$out/$1.log" > "$root/$out/$1.trace" || true
}

# Two-state contents
runs="contents0 contents1"
for seed in $seeds; do
  runs="$runs seed$seed"
done
reference=""
alike=1
for name in $runs; do
  case $name in
    contents0) kind=0 seed=1 ;;
    contents1) kind=1 seed=1 ;;
    *) seed=${name#seed}; kind=random:$seed ;;
  esac
  echo "four_state: memories $kind"
  log="$root/$out/$name.log"
  if simulate "$name" "$seed" --two-state="$kind" $memories && grep -q "^FOUR-STATE PASS" "$log"; then
    grep "^four-state:" "$log" | tail -1
  else
    grep -E "unknown|FAIL|ERROR" "$log" | head -5 || true
    echo "four_state: memories $kind FAIL, see $log"
    status=1
  fi
  trace "$name"
  if [ ! -s "$root/$out/$name.trace" ]; then
    echo "four_state: memories $kind printed no trace"
    status=1
  elif [ -z "$reference" ]; then
    reference=$name
  elif ! cmp -s "$root/$out/$reference.trace" "$root/$out/$name.trace"; then
    echo "four_state: memories $kind give other outputs than $reference:"
    diff "$root/$out/$reference.trace" "$root/$out/$name.trace" | head -5
    alike=0
    status=1
  fi
done
if [ -n "$reference" ] && [ $alike -eq 1 ]; then
  echo "four_state: $(wc -l < "$root/$out/$reference.trace") cycles of lane credits and egress_valid alike in runs: $runs"
fi

# Unknown contents. The run ends with its summary line whatever it finds,
# and its assertion failures on unknown values are counted, not judged. Up to
# its first unknown output it must match the two-state runs. After that an if
# or case on an unknown condition takes one branch, so later known bits that
# differ are counted and reported but are no evidence either way.
echo "four_state: memories unknown"
log="$root/$out/unknown.log"
simulate unknown 1 +unknown_memories
if ! grep -qE "^FOUR-STATE (PASS|UNKNOWN)" "$log"; then
  grep -E "FAIL|ERROR" "$log" | head -5 || true
  echo "four_state: memories unknown did not finish, see $log"
  status=1
fi
grep "^four-state:" "$log" | tail -1
echo "four_state: memories unknown: $(grep -c "assertion failed" "$log") assertion failures on unknown values"
trace unknown
if [ -z "$reference" ] || [ ! -s "$root/$out/unknown.trace" ]; then
  echo "four_state: no trace to compare the unknown contents with"
  status=1
elif ! awk '
    # Compare each cycle bit by bit with the two-state reference
    NR == FNR { credit[$2] = $3; valid[$2] = $4; known++; next }
    {
      seen++
      if (!($2 in credit)) { print "four_state: cycle " $2 " missing from the reference"; bad++; next }
      line = $3 $4
      expect = credit[$2] valid[$2]
      unknown_here = 0
      differs = 0
      for (i = 1; i <= length(line); i++) {
        bit = substr(line, i, 1)
        if (bit == "x" || bit == "z") { unknown_here = 1; bits++ }
        else if (bit != substr(expect, i, 1)) { differs = 1 }
      }
      if (unknown_here) { cycles++; if (first == "") first = $2 }
      if (differs && first == "") {
        print "four_state: cycle " $2 " gives " line " with unknown contents, " expect " with known ones, before any unknown output"
        bad++
      } else if (differs) {
        later++
      }
    }
    END {
      if (seen != known) { print "four_state: " seen " cycles with unknown contents, " known " in the reference"; bad++ }
      if (cycles > 0) {
        printf "four_state: memories unknown: outputs as with known contents before cycle %d, then %d unknown bits in %d of %d cycles, and %d later cycles with a known bit that differs\n", first, bits, cycles, seen, later
      } else {
        printf "four_state: memories unknown: outputs as with known contents in all %d cycles\n", seen
      }
      exit bad > 0
    }' "$root/$out/$reference.trace" "$root/$out/unknown.trace"; then
  status=1
fi

if [ $status -eq 0 ]; then
  echo "four_state: PASS"
else
  echo "four_state: FAIL"
fi
exit $status
