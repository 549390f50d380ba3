#!/usr/bin/env python3
import re
import sys

CELL = re.compile(r"^\s*(\w+_ASAP7_75t_(L|SL|R))\s+\S", re.M)


def main():
    if len(sys.argv) != 3:
        print("usage: check_slvt.py NETLIST MAX_PERCENT")
        return 2
    netlist, limit = sys.argv[1], float(sys.argv[2])
    counts = {"L": 0, "SL": 0, "R": 0}
    for match in CELL.finditer(open(netlist).read()):
        counts[match.group(2)] += 1
    total = sum(counts.values())
    if total == 0:
        print(f"FAIL no standard cells found in {netlist}")
        return 1

    share = 100.0 * counts["SL"] / total
    print(f"standard cells: {total} (LVT {counts['L']}, SLVT {counts['SL']}, RVT {counts['R']})")
    verdict = "ok  " if share <= limit else "FAIL"
    print(f"{verdict} slvt share {share:.2f}% against at most {limit:g}%")
    return 0 if share <= limit else 1


if __name__ == "__main__":
    sys.exit(main())
