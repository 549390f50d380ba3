#!/usr/bin/env python3
import fnmatch
import re
import sys

# Flops and macros hang on clock nets as sinks; every other cell there
# belongs to a clock tree (buffers, inverters, delay cells, clock gates).
SINK = re.compile(r"^(SDF|DFF|ASYNC|DHL|DLL)")
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
CONNECTION = re.compile(r"\(\s*(\S+)\s+\S+\s*\)")


def read_def(path):
    components = {}
    clocked = set()
    section = None
    statement = []
    with open(path, errors="replace") as handle:
        for line in handle:
            if line.startswith("COMPONENTS "):
                section = "components"
                continue
            if line.startswith("NETS "):
                section = "nets"
                continue
            if line.startswith("END "):
                section = None
                continue
            if section == "components":
                match = COMPONENT.match(line)
                if match:
                    name, master, _, x, y, orient = match.groups()
                    components[name] = (master, int(x), int(y), orient)
            elif section == "nets":
                statement.append(line)
                if line.rstrip().endswith(";"):
                    text = "".join(statement)
                    statement = []
                    if "+ USE CLOCK" in text:
                        head = text.split("+", 1)[0]
                        for inst in CONNECTION.findall(head):
                            if inst != "PIN":
                                clocked.add(inst)
    return components, clocked


def main():
    if len(sys.argv) != 4:
        print("usage: check_eco_frozen.py START.def FINAL.def MACRO_PATTERN")
        return 2
    start_path, final_path, macro_pattern = sys.argv[1:]
    start, start_clocked = read_def(start_path)
    final, final_clocked = read_def(final_path)

    groups = {"macros": set(), "clock tree cells": set()}
    for components, clocked in ((start, start_clocked), (final, final_clocked)):
        for name, (master, *_) in components.items():
            if fnmatch.fnmatch(master, macro_pattern):
                groups["macros"].add(name)
            elif name in clocked and not SINK.match(master):
                groups["clock tree cells"].add(name)

    failures = 0
    for group, names in groups.items():
        for name in sorted(names):
            before = start.get(name)
            after = final.get(name)
            if before is None or after is None:
                failures += 1
                print(f"FAIL {group[:-1]} {name} is only in the {'final' if before is None else 'start'} layout")
            elif before != after:
                failures += 1
                print(f"FAIL {group[:-1]} {name} moved from {before[1:]} to {after[1:]}")
        print(f"{group}: {len(names)} compared")
    print(f"frozen cells: {failures} changed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
