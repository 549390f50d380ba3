#!/usr/bin/env python3
import re
import sys


# Each OLD=NEW gives the cell instance OLD the name NEW in place; nets keep
# their names.
def main():
    if len(sys.argv) < 3:
        print("usage: rename_cells.py NETLIST OLD=NEW...")
        return 2
    path = sys.argv[1]
    text = open(path).read()
    for pair in sys.argv[2:]:
        old, new = pair.split("=", 1)
        instance = re.compile(r"^(\s*\w+\s+)" + re.escape(old) + r"(\s*\()", re.M)
        if len(instance.findall(text)) != 1:
            print(f"FAIL {path} has {len(instance.findall(text))} instances named {old}, not one")
            return 1
        escaped = new if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", new) else "\\" + new + " "
        text = instance.sub(lambda match: match.group(1) + escaped + match.group(2), text)
        print(f"{path}: {old} named {new}")
    with open(path, "w") as handle:
        handle.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
