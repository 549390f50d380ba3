#!/bin/bash
# Usage: SIM_BENCH=... SIM_BENCH_BINARY=... check_bridge_reset_read.sh OUT_DIR RTL_FILES...
# SIM_BENCH builds tests/bridge_reset_read_tb.sv with the RTL files that
# follow into SIM_BENCH_BINARY, which sweeps a core reset's fall across a
# register read. The check passes only on the run's RESET READ PASS line, and
# fails when the bench does not build, the run ends otherwise, or its summary
# line is missing.
set -u
if [ -z "${SIM_BENCH:-}" ] || [ -z "${SIM_BENCH_BINARY:-}" ] || [ $# -lt 2 ]; then
  echo "FAIL give SIM_BENCH, SIM_BENCH_BINARY, an output folder and the RTL files"
  exit 2
fi
out_dir=$1
shift
root=$(cd "$(dirname "$0")/.." && pwd)
mkdir -p "$out_dir"
rm -f "$SIM_BENCH_BINARY"
$SIM_BENCH "$@" "$root/tests/bridge_reset_read_tb.sv" > "$out_dir/build.log" 2>&1
if [ ! -x "$SIM_BENCH_BINARY" ]; then
  grep -m 10 -i error "$out_dir/build.log"
  echo "FAIL the bench did not build, see $out_dir/build.log"
  exit 1
fi
status=0
"$SIM_BENCH_BINARY" > "$out_dir/run.log" 2>&1 || status=$?
grep -E '^(MISS|FAIL)' "$out_dir/run.log" | head -n 6
summary=$(grep -E '^reset read sweep: [0-9]+ reads, [0-9]+ OKAY with the value written, [0-9]+ ERROR, [0-9]+ wrong$' "$out_dir/run.log")
if [ -z "$summary" ]; then
  echo "FAIL the run (exit $status) printed no summary, see $out_dir/run.log"
  exit 1
fi
echo "$summary"
if [ "$status" -ne 0 ] || ! grep -qx 'RESET READ PASS' "$out_dir/run.log"; then
  echo "FAIL the run ended with exit $status and no RESET READ PASS"
  exit 1
fi
echo "ok   every read across the reset ended ERROR or OKAY with the value written"
