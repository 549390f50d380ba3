#!/usr/bin/env python3
import re
import sys

INSTANCE = re.compile(r"^\s*([A-Za-z][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$.\[\]]*)\s*\((.*)\)\s*;\s*$", re.S)
PIN = re.compile(r"\.([A-Za-z0-9_]+)\s*\(\s*([^()]*?)\s*\)")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg"}


def instances(path):
    cells = {}
    with open(path) as netlist:
        text = netlist.read()
    for statement in text.split(";"):
        match = INSTANCE.match(statement + ";")
        if not match or match.group(1) in KEYWORDS:
            continue
        master, name, body = match.groups()
        name = name.lstrip("\\").strip()
        cells[name] = (master, {pin: net for pin, net in PIN.findall(body)})
    return cells


# A spare is a cell named spare_* other than a tie cell. The change takes it
# when any of its pins is on another net in B than in A.
def kind(master):
    return re.sub(r"_ASAP7_75t_[A-Z]+$", "", master)


def main():
    if len(sys.argv) != 5:
        print("usage: check_spares.py A_NETLIST B_NETLIST MAX_CELLS MAX_FLOPS")
        return 2
    path_a, path_b = sys.argv[1], sys.argv[2]
    max_cells, max_flops = int(sys.argv[3]), int(sys.argv[4])
    cells_a = instances(path_a)
    cells_b = instances(path_b)
    if not cells_a or not cells_b:
        print(f"FAIL no cells read from {path_a if not cells_a else path_b}")
        return 1

    spares = sorted(name for name, (master, _) in cells_a.items()
                    if name.startswith("spare_") and not master.startswith("TIE"))
    if not spares:
        print(f"FAIL {path_a} holds no spare cells")
        return 1
    missing = [name for name in spares if name not in cells_b]
    if missing:
        print(f"FAIL {len(missing)} spares of A are not in B, first {missing[0]}")
        return 1

    taken = {}
    for name in spares:
        master_a, pins_a = cells_a[name]
        master_b, pins_b = cells_b[name]
        if master_a != master_b or pins_a != pins_b:
            taken.setdefault(kind(master_a), []).append(name)
    others = sum(1 for name, (master, pins) in cells_a.items()
                 if not name.startswith("spare_") and name in cells_b and cells_b[name][1] != pins)

    count = sum(len(names) for names in taken.values())
    flops = sum(len(names) for cell, names in taken.items() if cell.startswith(("SDF", "DFF")))
    spare_kinds = {}
    for name in spares:
        spare_kinds[kind(cells_a[name][0])] = spare_kinds.get(kind(cells_a[name][0]), 0) + 1
    print(f"{'cell':<12} {'spares':>7} {'taken':>6}")
    for cell in sorted(spare_kinds):
        print(f"{cell:<12} {spare_kinds[cell]:>7} {len(taken.get(cell, [])):>6}")
    print(f"spares taken: {count} of {len(spares)} cells, {flops} flops (at most {max_cells} cells and {max_flops} flops)")
    print(f"other cells with a changed pin: {others}")
    if count > max_cells or flops > max_flops:
        print(f"FAIL the change takes {count} spare cells and {flops} flops")
        return 1
    if count == 0:
        print("FAIL the change takes no spare")
        return 1
    print("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
