#!/bin/bash
# Usage: SIM_ASSERT_BUILD=... check_insert_latency.sh OUT_DIR RTL_FILES...
set -u
if [ -z "${SIM_ASSERT_BUILD:-}" ] || [ $# -lt 2 ]; then
  echo "FAIL give SIM_ASSERT_BUILD, an output folder and the RTL files"
  exit 2
fi
out_dir=$1
shift
root=$(cd "$(dirname "$0")/.." && pwd)
mkdir -p "$out_dir"

# ASSERTION IN THE LANE
lane=$(printf '%s\n' "$@" | grep 'rca_lane\.sv$')
if [ -z "$lane" ] || ! grep -Eq '^\s*a_insert_latency:\s*assert property' "$lane"; then
  echo "FAIL the lane has no a_insert_latency assertion"
  exit 1
fi
echo "ok   a_insert_latency stands in $lane"

# BENCH WITH ASSERTIONS ON
# A probe bound into each lane counts the cycles in which the assertion's
# condition holds, so a run in which it judged nothing is caught.
$SIM_ASSERT_BUILD --binary --timing -j 3 -Wno-fatal -Wno-lint -Wno-style --top-module tb_ragusa_rca \
  -I"$root/rtl" --Mdir "$out_dir/obj" "$@" "$root/model/rca_model.sv" "$root/tb/tb_ragusa_rca.sv" \
  "$root/tests/insert_latency_probe.sv" > "$out_dir/build.log" 2>&1
if [ ! -x "$out_dir/obj/Vtb_ragusa_rca" ]; then
  grep -m 10 -i error "$out_dir/build.log"
  echo "FAIL the bench did not build, see $out_dir/build.log"
  exit 1
fi

status=0
(cd "$root" && "$out_dir/obj/Vtb_ragusa_rca" +test=workload +period_ns=0.8928) > "$out_dir/workload.log" 2>&1 || status=$?
misses=0
if grep -q 'Assertion failed' "$out_dir/workload.log"; then
  grep -m 3 'Assertion failed' "$out_dir/workload.log"
  misses=$((misses + 1))
fi
if [ "$status" -ne 0 ] || ! grep -q '^BENCH PASS' "$out_dir/workload.log" || grep -q 'BENCH FAIL' "$out_dir/workload.log"; then
  echo "FAIL the workload run ended with exit $status and no BENCH PASS"
  misses=$((misses + 1))
fi

lanes=$(grep -c '^LATENCY PROBE' "$out_dir/workload.log")
idle=$(grep '^LATENCY PROBE' "$out_dir/workload.log" | awk '$NF == 0' | wc -l)
judged=$(grep '^LATENCY PROBE' "$out_dir/workload.log" | awk '{sum += $NF} END {print sum + 0}')
if [ "$lanes" -eq 0 ] || [ "$idle" -ne 0 ]; then
  echo "FAIL the assertion judged no event in $idle of $lanes lanes"
  misses=$((misses + 1))
fi
echo "insert latency: $judged events judged by the assertion in $lanes lanes, $misses misses"
[ "$misses" -eq 0 ]
