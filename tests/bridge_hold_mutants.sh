#!/bin/bash
# Usage: bridge_hold_mutants.sh OUT_DIR RTL_FILES...
# Writes two faulty copies of the RTL for the bridge hold check's own test:
# OUT_DIR/request, whose fabric side raises req at the address phase, one
# edge before it takes the write data; OUT_DIR/read, whose core side takes
# the read data in every cycle instead of at the access alone; and
# OUT_DIR/reset, whose core side performs accesses during a core reset, so
# that the read data can move while the fabric side's copy of ack is high.
# Each copy differs from the RTL in that one line, and the script fails when
# the line is not found exactly once.
set -euo pipefail
out_dir=$1
shift
rm -rf "$out_dir/request" "$out_dir/read" "$out_dir/reset"
for name in request read reset; do
  mkdir -p "$out_dir/$name/rtl"
  for f in "$@"; do cp "$f" "$out_dir/$name/rtl/"; done
done
change() {
  local name=$1 file=$2 from=$3 to=$4
  local copy="$out_dir/$name/rtl/$file"
  if [ "$(grep -cxF "$from" "$copy")" -ne 1 ]; then
    echo "FAIL $file: the line '$from' is not there exactly once"
    exit 1
  fi
  python3 -c 'import sys; p, a, b = sys.argv[1:]; s = open(p).read(); open(p, "w").write(s.replace(a + "\n", b + "\n"))' "$copy" "$from" "$to"
  echo "$name: $file: '$from' made '$to'"
}
change request rca_ahb_slave.sv "      capture <= take & supported;" "      capture <= take & supported; req <= take & supported;"
change read rca_bridge_core.sv "    if (access) begin" "    if (1'b1) begin"
change reset rca_bridge_core.sv "  assign access = req_sync & ~ack & running;" "  assign access = req_sync & ~ack;"
