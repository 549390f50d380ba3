#!/bin/bash
# Landing checks: sign-off's source checks, the full-size flow through
# detailed routing with its own checks, early sign-off on the placed design
# and equivalence of the routed netlist.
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

# LAYOUT
step flow make finish def_3_place
step early signoff run signoff/ragusa_rca.toml --early build/flow/results/asap7/ragusa_rca/base/3_place.def --out build/signoff_early
step floorplan make check_3_place
step routed make check_routed
step equivalence make equivalence

echo "failed steps:${failures:- none}"
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
