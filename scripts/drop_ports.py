#!/usr/bin/env python3
import re
import sys


def main():
    if len(sys.argv) < 4:
        print("usage: drop_ports.py NETLIST COPY PORT...")
        return 2
    source, copy, ports = sys.argv[1], sys.argv[2], set(sys.argv[3:])
    text = open(source).read()

    header = re.search(r"\bmodule\s+\w+\s*\((.*?)\);", text, re.S)
    if not header:
        print(f"FAIL no module header in {source}")
        return 1
    names = [name.strip() for name in header.group(1).split(",")]
    missing = ports - set(names)
    if missing:
        print(f"FAIL ports not in the header: {' '.join(sorted(missing))}")
        return 1
    kept = ",\n    ".join(name for name in names if name not in ports)
    text = text[:header.start(1)] + kept + text[header.end(1):]

    for port in ports:
        declaration = re.compile(r"^(\s*)(?:output|input|inout)(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;", re.M)
        wire = re.compile(r"^\s*wire\s+(?:\[[^\]]*\]\s*)?" + re.escape(port) + r"\s*;", re.M)
        if not declaration.search(text):
            print(f"FAIL no declaration of {port}")
            return 1
        if wire.search(text):
            text = declaration.sub("", text, count=1)
        else:
            text = declaration.sub(lambda match: f"{match.group(1)}wire{match.group(2).replace('wire', '', 1)}{port};", text, count=1)

    with open(copy, "w") as handle:
        handle.write(text)
    print(f"{copy}: {len(ports)} ports made internal")
    return 0


if __name__ == "__main__":
    sys.exit(main())
