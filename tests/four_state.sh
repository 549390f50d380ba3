#!/usr/bin/env bash
set -euo pipefail

if [ -z "${SIM_FOUR_STATE:-}" ] || [ -z "${SIM_FILES_FLAG:-}" ] || [ -z "${SIM_TOP_FLAG:-}" ]; then
  echo "four_state: SIM_FOUR_STATE, SIM_FILES_FLAG and SIM_TOP_FLAG must be set" >&2
  exit 2
fi
if [ $# -lt 2 ]; then
  echo "four_state: give an output folder and the design's files (RTL, or a netlist with its cell and macro models)" >&2
  exit 2
fi

out_dir=$1
shift
root=$(cd "$(dirname "$0")/.." && pwd)
mkdir -p "$out_dir"

printf '%s\n' "$@" "$root/tests/four_state_tb.sv" > "$out_dir/files.f"

status=0
$SIM_FOUR_STATE $SIM_FILES_FLAG "$out_dir/files.f" $SIM_TOP_FLAG four_state_tb > "$out_dir/run.log" 2>&1 || status=$?

grep -E 'FOUR STATE|four-state run' "$out_dir/run.log" || true
if [ "$status" -ne 0 ] || ! grep -q '^FOUR STATE PASS' "$out_dir/run.log"; then
  echo "four_state: FAIL (exit $status), see $out_dir/run.log"
  exit 1
fi
echo "four_state: PASS"
