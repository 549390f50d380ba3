#!/bin/bash
# Usage: run_steps.sh LOG_DIR NAME=TARGET...
set -u
log_dir=$1
shift
mkdir -p "$log_dir"

passed=0
failed=0
failures=""
for step in "$@"; do
  name=${step%%=*}
  target=${step#*=}
  start=$(date +%s)
  if make --no-print-directory $target > "$log_dir/$name.log" 2>&1; then
    result=pass
    passed=$((passed + 1))
  else
    result=FAIL
    failed=$((failed + 1))
    failures="$failures $name"
  fi
  printf '%-16s %-5s %5d s  %s\n' "$name" "$result" $(($(date +%s) - start)) "$log_dir/$name.log"
  grep -E '^(SIGNOFF |FAIL|ok |open |scan chains|SCAN SHIFT|FOUR STATE|equivalence|utilization|slvt|insert latency|routed design|spares taken|bridge hold|interval_loop|  on it|stepping [AB]:|register-file|(slow|fast) +(setup|hold)|PASS register|(func|shift) +(bank|wheel))' "$log_dir/$name.log" | grep -v '^ok ' | tail -6 | sed 's/^/    /'
done

echo "failed steps:${failures:- none}"
echo "steps: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
