#!/usr/bin/env bash
# Bench runs at other descriptor queue depths
set -uo pipefail

root=$(pwd)
out=${BENCH_DEPTHS_DIR:-build/bench_depths}
case $out in
  /*) ;;
  *) out=$root/$out ;;
esac
design=${BENCH_DEPTHS_DESIGN:-designs/era_top.json}
depths=${BENCH_DEPTHS:-}
if [ -z "$depths" ]; then
  echo "bench_depths: no depth given in BENCH_DEPTHS"
  exit 1
fi
mkdir -p "$out"

# List the sources by absolute path, since the simulator runs in the output folder
list="$out/files.f"
: > "$list"
for file in ${BENCH_DEPTHS_MODELS:-} $(python3 -c "import json, sys; d = json.load(open(sys.argv[1])); print(' '.join(d['files'] + d['bench']['files']))" "$design") ${BENCH_DEPTHS_EXTRA:-}; do
  echo "$root/$file" >> "$list"
done

# Take the runs from the design's bench, one a line
mapfile -t runs < <(python3 -c "import json, sys; print('\n'.join(json.load(open(sys.argv[1]))['bench']['plusargs']))" "$design")
if [ ${#runs[@]} -eq 0 ]; then
  echo "bench_depths: no bench run in $design"
  exit 1
fi

tops=""
for top in ${BENCH_DEPTHS_TOPS:-era_tb}; do
  tops="$tops --top $top"
done

status=0
for depth in $depths; do
  passed=0
  for run in "${runs[@]}"; do
    name=$(echo "$run" | tr -d '+' | tr ' ' ',')
    log="$out/depth$depth.$name.log"
    (cd "$out" && poppy sim -f "$list" $tops -DERA_DESC_DEPTH="$depth" --seed 1 --two-state=random:1 \
      --threads 1 --build-threads 1 $run +period_ns=0.941176) > "$log" 2>&1
    if [ "$(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -1)" = "BENCH PASS" ] && ! grep -qE '^(ERROR|BENCH FAIL)' "$log"; then
      echo "bench_depths: depth $depth $name: pass"
      passed=$((passed + 1))
    else
      grep -E '^(ERROR|BENCH)' "$log" | head -3
      echo "bench_depths: depth $depth $name: FAIL, see $log"
      status=1
    fi
  done
  echo "bench_depths: depth $depth: $passed of ${#runs[@]} runs pass"
done

if [ $status -eq 0 ]; then
  echo "bench_depths: PASS"
else
  echo "bench_depths: FAIL"
fi
exit $status
