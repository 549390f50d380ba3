#!/usr/bin/env python3
import json
import os
import subprocess
import sys

NAME = "ragusa_rca"


def pending_keys(path):
    keys = []
    if not os.path.exists(path):
        return keys
    for line in open(path):
        line = line.strip()
        if line and not line.startswith("#"):
            keys.append(line.split()[0])
    return keys


def listed(keys, check):
    for key in keys:
        parts = key.split(":")
        if len(parts) >= 2 and parts[0] in (NAME, "*") and parts[1] == check:
            return True
    return False


def metric(log_dir, stage, key):
    path = os.path.join(log_dir, stage + ".json")
    if not os.path.exists(path):
        raise SystemExit(f"FAIL missing metrics file {path}")
    data = json.load(open(path))
    if key not in data:
        raise SystemExit(f"FAIL no {key} in {path}")
    return float(data[key])


LAYOUT_CHECK = r"""
foreach lef $::env(LEFS) { read_lef $lef }
read_def $::env(DEF)
set block [ord::get_db_block]
set die [$block getDieArea]
set misses 0

# UNROUTED NETS
set unrouted 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} { continue }
  set terms [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
  if {$terms < 2} { continue }
  if {[$net getWire] eq "NULL"} {
    incr unrouted
    if {$unrouted <= 10} { puts "FAIL unrouted net [$net getName]" }
  }
}
puts "unrouted signal nets: $unrouted"
incr misses $unrouted

# MACROS
set boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} { continue }
  set box [$inst getBBox]
  if {![$inst isPlaced]} {
    puts "FAIL macro [$inst getName] not placed"
    incr misses
  }
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    puts "FAIL macro [$inst getName] outside the die"
    incr misses
  }
  foreach other $boxes {
    lassign $other name x0 y0 x1 y1
    if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
      puts "FAIL macro [$inst getName] overlaps $name"
      incr misses
    }
  }
  lappend boxes [list [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
puts "macros: [llength $boxes]"

# SUPPLY PINS
set open_supply 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ne "POWER" && $type ne "GROUND"} { continue }
    if {[$iterm getNet] eq "NULL"} {
      incr open_supply
      if {$open_supply <= 10} { puts "FAIL [$inst getName]/[[$iterm getMTerm] getName] has no supply net" }
    }
  }
}
puts "unconnected supply pins: $open_supply"
incr misses $open_supply
puts "layout misses: $misses"
if {$misses > 0} { exit 1 }
"""


def main():
    if len(sys.argv) < 5:
        print("usage: check_routed.py LOG_DIR DEF PENDING LEF...")
        return 1
    log_dir, def_file, pending_file = sys.argv[1:4]
    lefs = sys.argv[4:]
    keys = pending_keys(pending_file)
    misses = 0

    # ROUTER AND TIMING FIGURES
    figures = [
        ("routing", "router violations", metric(log_dir, "5_2_route", "detailedroute__route__drc_errors"), lambda v: v == 0),
        ("slack", "setup slack, ps", metric(log_dir, "6_report", "finish__timing__setup__ws"), lambda v: v >= 0),
        ("slack", "hold slack, ps", metric(log_dir, "6_report", "finish__timing__hold__ws"), lambda v: v >= 0),
    ]
    for check, label, value, good in figures:
        if good(value):
            print(f"ok   {label}: {value:g}")
        elif listed(keys, check):
            print(f"open {label}: {value:g} (listed as pending)")
        else:
            print(f"FAIL {label}: {value:g}, not listed as pending")
            misses += 1

    # LAYOUT
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "build", "check_routed.tcl")
    os.makedirs(os.path.dirname(script), exist_ok=True)
    with open(script, "w") as handle:
        handle.write(LAYOUT_CHECK)
    environment = dict(os.environ, DEF=def_file, LEFS=" ".join(lefs))
    result = subprocess.run(["openroad", "-exit", "-no_init", "-threads", "1", script],
                            env=environment, capture_output=True, text=True)
    for line in result.stdout.splitlines():
        if line.startswith(("FAIL", "unrouted", "macros", "unconnected", "layout")):
            print(line)
    if result.returncode != 0 or "layout misses: 0" not in result.stdout:
        print("FAIL layout check did not pass")
        misses += 1

    print(f"routed design: {misses} misses")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
