#!/usr/bin/env python3
import collections
import os
import re
import sys

CORE_HZ = 1.12e9
MACRO_CELL = "fakeregfile_128x64"
MACRO_PINS = ("rclk", "wclk", "ren_in", "wen_in")
CLOCK_PORTS = ("clk_core", "clk_fabric")
HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
TOLERANCE_MW = 0.01

# Sign-off adds its power.macro_mw setting to every macro after the power is
# computed, so the adder is in sign-off's totals but not in the instance table.
MACRO_ADDER_MW = 1.2

# The DEF carries no pin directions; these are the ASAP7 output pin names.
OUTPUT_PINS = {"Y", "GCLK", "Q", "QN", "CON", "SN", "H", "L"}
CLOCK_PASS = re.compile(r"^(BUF|INV|HB|ICG)")
CLOCK_GATE = re.compile(r"^ICG")
SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL)")
PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)")
CELL_SUFFIX = re.compile(r"_ASAP7_75t_\w+$")

LANE = re.compile(r"^lane\[(\d+)\]\.u_lane\.")
NORTH = re.compile(r"^(u_ingress|u_occupancy|u_merge|u_grant_port|lane\[\d+\]\.(u_queue|u_grant_fifo))\.")
REGISTERS = re.compile(r"^u_regs\.")
AHB = re.compile(r"^(u_ahb_slave|u_bridge_core|u_core_reset_sync)\.")

CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
USE = re.compile(r"\+\s*USE\s+(\w+)")
ROUTING = re.compile(r"\+\s*(ROUTED|FIXED|COVER|NOSHIELD)\b")
ACTIVITY = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}\s*$')
TCL_ESCAPE = re.compile(r"\\(.)")


class Failure(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


def base_cell(cell):
    return CELL_SUFFIX.sub("", cell)


# INPUTS

def read_table(path):
    rows = []
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header != HEADER:
            raise Failure(f"{path}:1: header is not {' '.join(HEADER)}")
        for number, line in enumerate(table, 2):
            fields = line.rstrip("\n").split("\t")
            try:
                if not line.endswith("\n") or len(fields) != 6:
                    raise ValueError
                internal, switching, leakage, total = (float(value) for value in fields[2:])
            except ValueError:
                raise Failure(f"{path}:{number}: cannot parse: {line.strip()[:100]}")

            # A row cut short in the last column still parses as a number.
            if abs(internal + switching + leakage - total) > 1e-6 * abs(total) + 1e-15:
                raise Failure(f"{path}:{number}: total_w is not the sum of its parts: {line.strip()[:100]}")
            rows.append((plain(fields[0]), fields[1], internal, switching, leakage, total))
    if not rows:
        raise Failure(f"{path}: no instances")
    return rows


def read_def(path):
    components = {}
    nets = {}
    clock_nets = set()
    section = None
    net = None
    routing = False
    with open(path) as layout:
        for line in layout:
            text = line.strip()
            if section is None:
                if text.startswith("COMPONENTS "):
                    section = "components"
                elif text.startswith("NETS "):
                    section = "nets"
                continue
            if text.startswith("END COMPONENTS") or text.startswith("END NETS"):
                section = None
                continue

            if section == "components":
                if text.startswith("- "):
                    fields = text.split()
                    components[plain(fields[1])] = fields[2]
                continue

            # net header
            if text.startswith("- "):
                fields = text.split(None, 2)
                net = plain(fields[1])
                nets[net] = []
                routing = False
                text = fields[2] if len(fields) > 2 else ""
            if net is None:
                continue
            if not routing:
                for instance, pin in CONNECTION.findall(text.partition("+")[0]):
                    nets[net].append((plain(instance), plain(pin)))
                use = USE.search(text)
                if use and use.group(1) == "CLOCK":
                    clock_nets.add(net)
                if ROUTING.search(text):
                    routing = True
            if line.rstrip().endswith(";"):
                net = None
    if not components or not nets:
        raise Failure(f"{path}: no COMPONENTS or NETS section")
    return components, nets, clock_nets


def read_activity(path, wanted):
    found = {}
    skipped = 0
    with open(path) as activity:
        for number, line in enumerate(activity, 1):
            if not line.startswith('set "::so::activity('):
                skipped += 1
                continue
            match = ACTIVITY.match(line)
            if not match:
                raise Failure(f"{path}:{number}: cannot parse: {line.strip()[:100]}")
            key = TCL_ESCAPE.sub(r"\1", match.group(1))
            if key in wanted:
                found[key] = (float(match.group(2)), float(match.group(3)))
    return found, skipped


# CLOCK NETWORK

def clock_network(components, nets, marked):
    outputs = collections.defaultdict(list)
    for net, connections in nets.items():
        for instance, pin in connections:
            if instance != "PIN" and pin in OUTPUT_PINS:
                outputs[instance].append(net)

    # trace from clock ports
    traced = set()
    pending = [net for net, connections in nets.items()
               if any(instance == "PIN" and pin in CLOCK_PORTS for instance, pin in connections)]
    while pending:
        net = pending.pop()
        if net in traced:
            continue
        traced.add(net)
        for instance, pin in nets[net]:
            cell = base_cell(components.get(instance, ""))
            if instance != "PIN" and pin not in OUTPUT_PINS and CLOCK_PASS.match(cell):
                pending.extend(outputs[instance])

    # drivers of clock nets
    cells = set()
    for net in marked | traced:
        for instance, pin in nets[net]:
            if instance != "PIN" and pin in OUTPUT_PINS and components.get(instance) != MACRO_CELL:
                cells.add(instance)
    cells.update(name for name, cell in components.items() if CLOCK_GATE.match(base_cell(cell)))
    return cells, traced


# CLASSIFICATION

def group_of(name, cell, clock_cells):
    if cell == MACRO_CELL:
        return "macro"
    if name in clock_cells:
        return "clock"
    if SEQUENTIAL.match(base_cell(cell)):
        return "sequential"
    return "combinational"


def unit_of(name, group):
    lane = LANE.match(name)
    if lane:
        part = "macro" if group == "macro" else "rest"
        return f"lane {lane.group(1)} {part}"
    if NORTH.match(name):
        return "north band"
    if REGISTERS.match(name):
        return "register block"
    if AHB.match(name):
        return "AHB front end"
    if group == "clock":
        return "clock tree"
    return "other"


# REGISTER FILE ACTIVITY

def macro_activity(components, nets, activity_path):
    # nets on macro pins
    names = sorted(name for name, cell in components.items() if cell == MACRO_CELL)
    pin_nets = {}
    for net, connections in nets.items():
        for instance, pin in connections:
            if pin in MACRO_PINS and components.get(instance) == MACRO_CELL:
                pin_nets[instance, pin] = net
    for name in names:
        for pin in MACRO_PINS:
            if (name, pin) not in pin_nets:
                raise Failure(f"macro {name} has no net on its pin {pin}")

    # driver of each net
    drivers = {}
    for net in set(pin_nets.values()):
        for instance, pin in nets[net]:
            if instance == "PIN":
                drivers[net] = pin
            elif pin in OUTPUT_PINS:
                drivers[net] = f"{instance}.{pin}"

    # Sign-off keys its activity by pin (instance.pin) and port, so a net is
    # looked up by its own name, then by the macro pin, then by its driver.
    wanted = set()
    for (name, pin), net in pin_nets.items():
        wanted.update((net, f"{name}.{pin}", drivers.get(net, "")))
    activity, skipped = read_activity(activity_path, wanted)

    # pin activity
    macros = []
    disagreements = 0
    for name in names:
        values = []
        for pin in MACRO_PINS:
            net = pin_nets[name, pin]
            keys = [key for key in (net, f"{name}.{pin}", drivers.get(net)) if key in activity]
            if not keys:
                raise Failure(f"net {net} on {name}.{pin} is not in {activity_path}")
            densities = [activity[key][0] for key in keys]
            if max(densities) - min(densities) > 0.01 * max(densities):
                disagreements += 1
            values.append(activity[keys[0]])
        macros.append((name, values, pin_nets[name, "rclk"], pin_nets[name, "wclk"]))
    return macros, len(activity), skipped, disagreements


# REPORT

class Sum:
    def __init__(self):
        self.cells = 0
        self.internal = self.switching = self.leakage = 0.0

    def add(self, internal, switching, leakage):
        self.cells += 1
        self.internal += internal * 1e3
        self.switching += switching * 1e3
        self.leakage += leakage * 1e3

    def merge(self, other):
        self.cells += other.cells
        self.internal += other.internal
        self.switching += other.switching
        self.leakage += other.leakage

    def parts(self):
        return self.internal + self.switching + self.leakage


def power_line(label, value, width=22):
    return (f"{label:<{width}} {value.cells:>7} {value.internal:>10.3f} {value.switching:>10.3f}"
            f" {value.leakage:>10.3f} {value.parts():>10.3f}")


def power_header(label, width=22):
    return f"{label:<{width}} {'cells':>7} {'internal':>10} {'switching':>10} {'leakage':>10} {'total':>10}"


def check_total(label, sums, table_total):
    difference = sum(value.parts() for value in sums) - table_total
    if abs(difference) > TOLERANCE_MW:
        print(f"FAIL {label} add up to {table_total + difference:.3f} mW, the table to {table_total:.3f} mW")
        sys.exit(1)
    print(f"ok   {label} add up to the table's total_w sum {table_total:.3f} mW (difference {difference:+.4f} mW)")


def main():
    if len(sys.argv) != 4:
        print("usage: power_breakdown.py INSTANCES_TSV DEF ACTIVITY_TCL")
        return 2
    table_path, def_path, activity_path = sys.argv[1:]
    for path in (table_path, def_path, activity_path):
        if not os.path.isfile(path):
            raise Failure(f"no file {path}")

    rows = read_table(table_path)
    components, nets, marked = read_def(def_path)

    # table against layout
    names = {row[0] for row in rows}
    missing = [name for name in components if name not in names]
    if missing:
        raise Failure(f"{len(missing)} DEF components are not in the table, first {missing[0]}")
    missing = [name for name in names if name not in components]
    if missing:
        raise Failure(f"{len(missing)} instances of the table are not in the DEF, first {missing[0]}")
    clock_cells, traced = clock_network(components, nets, marked)
    activity, used, skipped, disagreements = macro_activity(components, nets, activity_path)

    # sums per group and unit
    groups = {name: Sum() for name in ("macro", "clock", "sequential", "combinational")}
    units = collections.defaultdict(Sum)
    physical = Sum()
    clock_types = collections.Counter()
    other_patterns = collections.defaultdict(Sum)
    other_rows = []
    table_total = 0.0
    for name, cell, internal, switching, leakage, total in rows:
        table_total += total * 1e3
        group = group_of(name, cell, clock_cells)
        unit = unit_of(name, group)
        groups[group].add(internal, switching, leakage)
        units[unit].add(internal, switching, leakage)
        if PHYSICAL.match(base_cell(cell)):
            physical.add(internal, switching, leakage)
        if group == "clock":
            clock_types[base_cell(cell)] += 1
        if unit == "other":
            other_patterns[re.sub(r"\d+", "N", name)].add(internal, switching, leakage)
            other_rows.append((total * 1e3, name, base_cell(cell)))

    # POWER BY GROUP
    print("POWER BY GROUP (mW)")
    print(power_header("group"))
    for name, value in groups.items():
        print(power_line(name, value))
    everything = Sum()
    for value in groups.values():
        everything.merge(value)
    print(power_line("total", everything))
    check_total("groups", groups.values(), table_total)
    print()
    print(f"fill, decap and tap cells: {physical.cells}, {physical.parts():.6f} mW, counted in combinational")
    print(f"clock nets: {len(marked)} marked USE CLOCK in the DEF, {len(traced)} traced from "
          f"{' and '.join(CLOCK_PORTS)}, {len(marked ^ traced)} found one way only")
    print("clock cells by type: " + ", ".join(f"{cell} {count}" for cell, count in clock_types.most_common()))
    macros = groups["macro"]
    print(f"macro rows: {macros.cells} instances, {macros.parts() / max(macros.cells, 1):.4f} mW each on average")
    adder = macros.cells * MACRO_ADDER_MW
    print(f"with sign-off's {MACRO_ADDER_MW} mW per macro, which is not in the table: "
          f"{table_total:.3f} + {macros.cells} x {MACRO_ADDER_MW} = {table_total + adder:.3f} mW"
          f" in all, {macros.parts() + adder:.3f} mW in the macros")
    print()

    # POWER BY UNIT
    print("POWER BY UNIT (mW)")
    print(power_header("unit"))
    lanes = sorted({int(unit.split()[1]) for unit in units if unit.startswith("lane ")})
    for lane in lanes:
        whole = Sum()
        for part in ("macro", "rest"):
            value = units.get(f"lane {lane} {part}", Sum())
            whole.merge(value)
            print(power_line(f"lane {lane} {part}", value))
        print(power_line(f"lane {lane}", whole))
    for unit in ("north band", "register block", "AHB front end", "clock tree", "other"):
        print(power_line(unit, units.get(unit, Sum())))
    check_total("units", units.values(), table_total)

    # unassigned cells
    print()
    print(f"other: {units['other'].cells} cells outside every unit, by name pattern:")
    patterns = sorted(other_patterns.items(), key=lambda item: -item[1].parts())
    for pattern, value in patterns[:10]:
        print(power_line(f"  {pattern}", value, 34))
    if len(patterns) > 10:
        print(f"  and {len(patterns) - 10} more patterns")
    print("other, largest cells:")
    for power, name, cell in sorted(other_rows, reverse=True)[:10]:
        print(f"  {name:<32} {cell:<12} {power:.4f} mW")
    print()

    # REGISTER FILE ACTIVITY
    print("REGISTER FILE ACTIVITY PER CORE CYCLE")
    print(f"edges are rising edges, density / 2 / {CORE_HZ / 1e9:g} GHz; reads and writes are the ren_in and")
    print("wen_in duty, i.e. the share of cycles with the enable high")
    print(f"{'macro':<50} {'rclk':>6} {'wclk':>6} {'reads':>6} {'writes':>6}  rclk net / wclk net")
    per_lane = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    edges_total = 0.0
    transitions_total = 0.0
    for name, (rclk, wclk, ren, wen), read_net, write_net in activity:
        read_edges = rclk[0] / 2 / CORE_HZ
        write_edges = wclk[0] / 2 / CORE_HZ
        print(f"{name:<50} {read_edges:>6.3f} {write_edges:>6.3f} {ren[1]:>6.3f} {wen[1]:>6.3f}"
              f"  {read_net} / {write_net}")
        lane = LANE.match(name)
        totals = per_lane[f"lane {lane.group(1)}" if lane else "outside the lanes"]
        for index, value in enumerate((1, read_edges, write_edges, ren[1], wen[1])):
            totals[index] += value
        edges_total += read_edges + write_edges
        transitions_total += rclk[0] + wclk[0]

    # lane sums
    print()
    print(f"{'per lane, summed':<22} {'macros':>6} {'rclk':>8} {'wclk':>8} {'reads':>8} {'writes':>8}")
    for lane, (count, read_edges, write_edges, reads, writes) in sorted(per_lane.items()):
        print(f"{lane:<22} {count:>6} {read_edges:>8.3f} {write_edges:>8.3f} {reads:>8.3f} {writes:>8.3f}")
    accesses = sum(values[3] + values[4] for values in per_lane.values())
    print()
    print(f"clock-pin rising edges per cycle, all {len(activity)} macros: {edges_total:.3f}")
    print(f"reads and writes per cycle, all macros: {accesses:.3f}, "
          f"{edges_total / accesses if accesses else float('inf'):.2f} clock-pin edges per access")
    if transitions_total:
        print(f"macro internal power per clock-pin transition (rise or fall): "
              f"{macros.internal * 1e-3 / transitions_total * 1e12:.4f} pJ")
    print(f"activity file: {used} entries used, {skipped} lines other than activity settings skipped, "
          f"{disagreements} macro pins whose density differs from their net's driver by over 1%")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Failure as failure:
        print(f"FAIL {failure}")
        sys.exit(1)
    except OSError as error:
        print(f"FAIL {error}")
        sys.exit(1)
