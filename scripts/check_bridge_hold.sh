#!/bin/bash
# Usage: SIM_BENCH=... SIM_BENCH_BINARY=... check_bridge_hold.sh OUT_DIR RTL_FILES...
# SIM_BENCH builds the bench from the files that follow it into
# SIM_BENCH_BINARY. The bench is built with tests/bridge_hold_probe.sv bound
# into both sides of the register bridge and runs every bench test. The check
# fails when a held bus changed while its handshake held it, when a run ends
# without BENCH PASS, when a probe's report is missing, or when a side of the
# bridge judged no handshake at all.
set -u
if [ -z "${SIM_BENCH:-}" ] || [ -z "${SIM_BENCH_BINARY:-}" ] || [ $# -lt 2 ]; then
  echo "FAIL give SIM_BENCH, SIM_BENCH_BINARY, an output folder and the RTL files"
  exit 2
fi
out_dir=$1
shift
root=$(cd "$(dirname "$0")/.." && pwd)
tests=${BRIDGE_HOLD_TESTS:-"workload hot one_lane backpressure wheel handles registers core_reset fabric_reset reset_sweep"}
mkdir -p "$out_dir"

rm -f "$SIM_BENCH_BINARY"
$SIM_BENCH "$@" "$root/model/rca_model.sv" "$root/tb/tb_ragusa_rca.sv" \
  "$root/tests/bridge_hold_probe.sv" > "$out_dir/build.log" 2>&1
if [ ! -x "$SIM_BENCH_BINARY" ]; then
  grep -m 10 -i error "$out_dir/build.log"
  echo "FAIL the bench did not build, see $out_dir/build.log"
  exit 1
fi

misses=0
failures=0
request_judged=0
read_judged=0
for test in $tests; do
  log="$out_dir/$test.log"
  status=0
  (cd "$root" && "$SIM_BENCH_BINARY" +test="$test" +period_ns=0.8928) > "$log" 2>&1 || status=$?
  if [ "$status" -ne 0 ] || ! grep -q '^BENCH PASS' "$log" || grep -q 'BENCH FAIL' "$log"; then
    echo "FAIL $test: the run ended with exit $status and no BENCH PASS"
    failures=$((failures + 1))
  fi
  # A probe reports at the end of the run, which a run stopped by the bench's
  # own failures never reaches; the first changes are printed as they happen.
  printed=$(grep -c '^BRIDGE HOLD MISS' "$log")
  if [ "$printed" -ne 0 ]; then
    grep -m 3 '^BRIDGE HOLD MISS' "$log"
  fi
  request=$(grep -E '^BRIDGE HOLD PROBE \S*u_request_hold [0-9]+ handshakes [0-9]+ misses$' "$log")
  read=$(grep -E '^BRIDGE HOLD PROBE \S*u_read_hold [0-9]+ handshakes [0-9]+ misses$' "$log")
  if [ "$(printf '%s' "$request" | grep -c .)" -ne 1 ] || [ "$(printf '%s' "$read" | grep -c .)" -ne 1 ]; then
    echo "FAIL $test: the log holds no single report of each probe"
    failures=$((failures + 1))
    if [ "$printed" -ne 0 ]; then
      echo "FAIL $test: at least $printed held bus changes printed"
      misses=$((misses + printed))
    fi
    continue
  fi
  run_misses=$(printf '%s\n%s\n' "$request" "$read" | awk '{sum += $(NF - 1)} END {print sum + 0}')
  request_judged=$((request_judged + $(printf '%s' "$request" | awk '{print $(NF - 3)}')))
  read_judged=$((read_judged + $(printf '%s' "$read" | awk '{print $(NF - 3)}')))
  counts="$(printf '%s' "$request" | awk '{print $(NF - 3)}') requests and $(printf '%s' "$read" | awk '{print $(NF - 3)}') acknowledges judged"
  if [ "$run_misses" -ne 0 ]; then
    echo "FAIL $test: $counts, $run_misses held bus changes"
    misses=$((misses + run_misses))
  else
    echo "ok   $test: $counts, 0 held bus changes"
  fi
done

if [ "$request_judged" -eq 0 ] || [ "$read_judged" -eq 0 ]; then
  echo "FAIL the probes judged $request_judged requests and $read_judged acknowledges"
  failures=$((failures + 1))
fi
echo "bridge hold: $request_judged requests and $read_judged acknowledges judged, $misses held bus changes, $failures other failures"
[ "$misses" -eq 0 ] && [ "$failures" -eq 0 ]
