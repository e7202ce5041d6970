#!/usr/bin/env bash
# Build each trim-rule variant with the case bench and run the load cases
# over a range of seeds; write one CSV row a run and a summary a variant.
#
# TRIM_VARIANTS_DIR  output folder (default build/trim_variants)
# TRIM_VARIANTS      variants (default: all of variants.py)
# TRIM_CASES         load cases (default load_sixty load_single_sixty)
# TRIM_SEEDS         seeds 1 to N (default 20)
# TRIM_JOBS          parallel runs (default 8)
# TRIM_DEPTH         DESC_DEPTH of the slices and the bench (default: as built)
set -uo pipefail

root=$(pwd)
out=${TRIM_VARIANTS_DIR:-build/trim_variants}
case $out in /*) ;; *) out=$root/$out ;; esac
here=$root/tests/trim_variants
variants=${TRIM_VARIANTS:-release cost_4 cells cells_384 cells_desc_56 cells_desc_56_384 priority_split_40 header_64 middle_half cell_watermark_8 low_cost_8 low_cost_8_384 low_cost_4_384 low_cost_8_384_cw8 guard_32 guard_32_384 guard_32_384_cw8 guard_16_384_cw8 cells_desc_48 cells_desc_40 cells_desc_48_384 cells_desc_40_384 cells_desc_32_384 ahead_low_single ahead_low_single_cells_desc_48 ahead_low_single_guard_32 ahead_low_single_guard_24 ahead_low_single_guard_32_384 no_fetch fetch_credits_1 fetch_credits_3 fetch_second_late fetch_no_limit}
cases=${TRIM_CASES:-load_sixty load_single_sixty}
seeds=${TRIM_SEEDS:-20}
jobs=${TRIM_JOBS:-8}
mkdir -p "$out"

models="tb/models/fakeram_256x128.sv tb/models/fakeram_256x64.sv tb/models/fakeram7_256x34.sv tb/models/fakeram7_256x256.sv tb/models/fakeregfile_64x64.sv tb/models/ICGx2_ASAP7_75t_R.sv"
files=$(python3 -c 'import json; print(" ".join(json.load(open("designs/era_top.json"))["files"]))')

# Build the variants three at a time, then run them
build_variant() {
  local name=$1 dir=$out/$1
  python3 "$here/variants.py" rtl "$dir/rtl" "$name" > "$dir.variant.log" 2>&1 || return 1
  mkdir -p "$dir/tb"
  cp tb/era_cases_pkg.sv tb/era_cases_tb.sv "$dir/tb/"
  if [ -n "${TRIM_DEPTH:-}" ]; then
    sed -i "s/parameter int DESC_DEPTH = 32/parameter int DESC_DEPTH = $TRIM_DEPTH/" "$dir/rtl/era_slice.sv"
    sed -i "s/localparam int DESC_DEPTH = 32;/localparam int DESC_DEPTH = $TRIM_DEPTH;/" "$dir/tb/era_cases_tb.sv"
    if ! grep -q "DESC_DEPTH = $TRIM_DEPTH" "$dir/rtl/era_slice.sv" || ! grep -q "DESC_DEPTH = $TRIM_DEPTH;" "$dir/tb/era_cases_tb.sv"; then
      echo "trim_variants: $name: DESC_DEPTH $TRIM_DEPTH not set" >> "$dir.variant.log"
      return 1
    fi
  fi
  # shellcheck disable=SC2001
  sources=$(echo "$files" | sed "s#rtl/#$dir/rtl/#g")
  # shellcheck disable=SC2086
  verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps --assert \
    --top-module era_cases_tb --Mdir "$dir/obj" -o sim $models $sources "$dir/tb/era_cases_pkg.sv" "$dir/tb/era_cases_tb.sv" \
    > "$dir.build.log" 2>&1
}

status=0
running=0
# TRIM_SUMMARY_ONLY=1 reads the logs of an earlier run again
[ "${TRIM_SUMMARY_ONLY:-0}" = 1 ] && variants_to_build="" || variants_to_build=$variants
for name in $variants_to_build; do
  rm -rf "${out:?}/$name"
  build_variant "$name" &
  running=$((running + 1))
  if [ $running -ge 3 ]; then
    wait -n || true
    running=$((running - 1))
  fi
done
wait
for name in $variants_to_build; do
  dir=$out/$name
  if [ ! -x "$dir/obj/sim" ]; then
    echo "trim_variants: $name: build FAILED, see $dir.variant.log and $dir.build.log"
    status=1
    continue
  fi
  for c in $cases; do
    for s in $(seq 1 "$seeds"); do echo "$c $s"; done
  done | xargs -P "$jobs" -n 2 sh -c '"$0"/obj/sim +case=$1 +seed=$2 +period_ns=0.941176 > "$0"/$1.$2.log 2>&1' "$dir"
done

csv=$out/runs.csv
echo "variant,case,seed,lowest_lane,egress,trimmed,bench,best_window,windows_below" > "$csv"
for name in $variants; do
  for c in $cases; do
    for s in $(seq 1 "$seeds"); do
      log=$out/$name/$c.$s.log
      line=$(grep -E "$c: seed $s, lowest lane" "$log" 2>/dev/null | tail -1)
      verdict=$(grep -E '^BENCH (PASS|FAIL)' "$log" 2>/dev/null | tail -1 | cut -d' ' -f2)
      if [ -z "$line" ] || [ -z "$verdict" ]; then
        echo "trim_variants: $name $c seed $s: no result in $log"
        status=1
        continue
      fi
      # Egress cells of the 1,000-cycle windows inside the measured window
      windows=$(grep -E "$c: last 1000 cycles" "$log" | sed -E 's/.*egress cells ([0-9]+).*/\1/' | head -12)
      best=$(echo "$windows" | sort -n | tail -1)
      below=$(echo "$windows" | awk '$1 < 750' | wc -l)
      echo "$line" | sed -E "s/.*lowest lane ([0-9.]+) .*egress ([0-9.]+) .*trimmed ([0-9.]+).*/$name,$c,$s,\1,\2,\3,$verdict,$best,$below/" >> "$csv"
    done
  done
done
python3 - "$csv" <<'PY'
import csv, sys
rows = list(csv.DictReader(open(sys.argv[1])))
groups = {}
for r in rows:
    groups.setdefault((r["variant"], r["case"]), []).append(r)
print(f"{'variant':20} {'case':18} {'runs':>4} {'lane min':>8} {'lane<1':>6} {'egress min':>10} {'egress max':>10} {'egr<0.75':>8} {'best 1k':>7}")
for (v, c), rs in groups.items():
    lanes = [float(r["lowest_lane"]) for r in rs]
    egress = [float(r["egress"]) for r in rs]
    best = max(int(r["best_window"]) for r in rs)
    print(f"{v:20} {c:18} {len(rs):4} {min(lanes):8.4f} {sum(l < 1.0 for l in lanes):6} {min(egress):10.4f} {max(egress):10.4f} {sum(e < 0.75 for e in egress):8} {best:7}")
PY
exit $status
