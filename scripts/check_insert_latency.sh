#!/bin/bash
# Usage: SIM_ASSERT_BENCH=... SIM_ASSERT_BINARY=... SIM_ASSERT_MESSAGE=...
#        check_insert_latency.sh OUT_DIR RTL_FILES...
# SIM_ASSERT_BENCH builds the bench with assertions on from the files that
# follow it into SIM_ASSERT_BINARY, and a failed assertion prints a line that
# begins with SIM_ASSERT_MESSAGE.
set -u
if [ -z "${SIM_ASSERT_BENCH:-}" ] || [ -z "${SIM_ASSERT_BINARY:-}" ] || [ -z "${SIM_ASSERT_MESSAGE:-}" ] || [ $# -lt 2 ]; then
  echo "FAIL give SIM_ASSERT_BENCH, SIM_ASSERT_BINARY, SIM_ASSERT_MESSAGE, an output folder and the RTL files"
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
$SIM_ASSERT_BENCH "$@" "$root/model/rca_model.sv" "$root/tb/tb_ragusa_rca.sv" \
  "$root/tests/insert_latency_probe.sv" > "$out_dir/build.log" 2>&1
if [ ! -x "$SIM_ASSERT_BINARY" ]; then
  grep -m 10 -i error "$out_dir/build.log"
  echo "FAIL the bench did not build, see $out_dir/build.log"
  exit 1
fi

status=0
(cd "$root" && "$SIM_ASSERT_BINARY" +test=workload +period_ns=0.8928) > "$out_dir/workload.log" 2>&1 || status=$?
misses=0
if grep -q "$SIM_ASSERT_MESSAGE" "$out_dir/workload.log"; then
  grep -m 3 "$SIM_ASSERT_MESSAGE" "$out_dir/workload.log"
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
