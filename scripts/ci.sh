#!/bin/bash
set -u
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=""

step() {
  local name=$1
  shift
  echo "== $name"
  if "$@"; then
    passed=$((passed + 1))
    echo "== $name: pass"
  else
    failed=$((failed + 1))
    failures="$failures $name"
    echo "== $name: FAIL"
  fi
}

# SOURCES AND BENCH
step signoff_function signoff run signoff/ragusa_rca.toml --only lock,design,bench,mutants,coverage --out build/signoff_ci

# STEPPING B
# The patch is applied to a copy of the frozen sources, so a change to rtl/,
# tb/ or model/ that breaks it fails here. make eco_bench prints one line a
# run and exits 0 whatever the runs found, so the lines are counted.
stepping_b_bench() {
  local output runs passing
  output=$(make eco_bench 2>&1) || { echo "$output" | tail -n 20; return 1; }
  echo "$output" | grep -E '^[a-z0-9_]+: '
  runs=$(echo "$output" | grep -cE '^[a-z0-9_]+: ')
  passing=$(echo "$output" | grep -E '^[a-z0-9_]+: ' | grep -c ' BENCH PASS ')
  echo "stepping B bench: $passing of $runs runs pass"
  [ "$runs" -gt 0 ] && [ "$passing" -eq "$runs" ] && echo "$output" | grep -qE '^raise_hold: .* BENCH PASS '
}
step eco_bench stepping_b_bench

# THREE LANES
# The bench built at three lanes, the least lane count, runs its traffic
# tests; each must end in BENCH PASS.
step lanes3 make lanes3

# OWN CHECK ON A BAD INPUT
# The spare count must fail a change that takes one spare too many.
step spare_count_test make check_spares_test

# BRIDGE HOLD
# The bridge's held buses stay still while their handshake holds them, and
# the check fails on a faulty copy of each side of the bridge.
step bridge_hold make check_bridge_hold
step bridge_hold_test make check_bridge_hold_test

# BRIDGE READ ACROSS A CORE RESET
# A read across the start of a core reset ends ERROR or OKAY with the value
# read, and the check fails on the core side that performs accesses during a
# core reset.
step bridge_reset_read make check_bridge_reset_read
step bridge_reset_read_test make check_bridge_reset_read_test

# LAYOUT
step flow make finish def_3_place
step early signoff run signoff/ragusa_rca.toml --early build/flow/results/asap7/ragusa_rca/base/3_place.def --out build/signoff_early
step floorplan make check_3_place
step routed make check_routed
step sram_gates make check_sram_gates
step equivalence make equivalence

echo "failed steps:${failures:- none}"
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
