#!/usr/bin/env python3
import argparse
import os
import re
import sys
from collections import Counter, defaultdict, deque

# UNITS BY NAME
# Registers, macros and the layout's own named cells carry their unit in their
# names. Synthesized gates and repair buffers do not: label_cells gives them
# the unit of the registers they feed.
LANE_PART = re.compile(r"^lane\[(\d+)\]\.(u_lane|u_queue|u_grant_fifo)\.")
BROADCAST = re.compile(r"^u_ingress\.lane_(event|valid)\[(\d+)\]")
NAMED = [
    (re.compile(r"^spare_"), "spares"),
    (re.compile(r"^(clockgate|clkbuf|clkload|register_clock_delay|sram_clk)"), "clock"),
    (re.compile(r"^u_ingress\."), "ingress"),
    (re.compile(r"^u_occupancy\."), "occupancy"),
    (re.compile(r"^u_merge\."), "merge"),
    (re.compile(r"^u_grant_port\."), "grant_port"),
    (re.compile(r"^u_regs\."), "registers"),
    (re.compile(r"^(u_ahb_slave|u_bridge_core|u_core_reset_sync)\."), "front_end"),
]
PART_UNIT = {"u_lane": "lane{}", "u_queue": "queue{}", "u_grant_fifo": "grant_fifo{}"}
LANE_PARTS = [
    (re.compile(r"^u_flags\."), "flags"),
    (re.compile(r"^u_wheel\.mask"), "mask"),
    (re.compile(r"^u_wheel\."), "wheel"),
    (re.compile(r"^g_bank\["), "banks"),
    (re.compile(r""), "pipeline"),
]
PHYSICAL_NAME = re.compile(r"^(TAP|PHY_EDGE|FILLER|DECAP)")
PHYSICAL_MASTER = re.compile(r"^(TAPCELL|FILLER|DECAP)")
MACRO_MASTER = re.compile(r"^fakeregfile")
SEQUENTIAL_MASTER = re.compile(r"^(SDF|DFF|DHL|DLL|ICG|fakeregfile)")
NORTH_UNITS = ("ingress", "broadcast", "queue", "grant_fifo", "occupancy", "merge", "grant_port", "registers")

# PORTS
PORT_UNITS = [
    (re.compile(r"^fb_"), "ingress"),
    (re.compile(r"^occ_level"), "occupancy"),
    (re.compile(r"^gnt_"), "grant_port"),
    (re.compile(r"^(ahb_|rst_)"), "front_end"),
]
SCAN_PORT = re.compile(r"^scan_(in|out|en)\b")
SCAN_PINS = ("SI", "SE")
NORTH_PIN_GROUPS = [
    (re.compile(r"^fb_valid\[(\d+)\]$"), lambda bit: f"feedback slot {bit}"),
    (re.compile(r"^fb_event\[(\d+)\]$"), lambda bit: f"feedback slot {bit // 48}"),
    (re.compile(r"^fb_ready$"), lambda bit: "fb_ready"),
    (re.compile(r"^occ_level\[(\d+)\]$"), lambda bit: "occupancy"),
    (re.compile(r"^gnt_valid\[(\d+)\]$"), lambda bit: f"grant slot {bit}"),
    (re.compile(r"^gnt_grant\[(\d+)\]$"), lambda bit: f"grant slot {bit // 32}"),
    (re.compile(r"^gnt_ready$"), lambda bit: "gnt_ready"),
]


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def lane_of(unit):
    match = re.match(r"^(lane|macros|queue|grant_fifo|broadcast)(\d+)$", unit)
    return int(match.group(2)) if match else None


def in_lane(unit):
    return re.match(r"^(lane|macros)\d+$", unit) is not None


def is_north(unit):
    return unit.rstrip("0123456789") in NORTH_UNITS


def majority(votes):
    return max(sorted(votes), key=lambda unit: votes[unit]) if votes else None


# LEF
def read_lefs(paths):
    masters = {}
    for path in paths:
        macro = None
        macro_name = None
        pin = None
        pin_name = None
        in_port = False
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) >= 2:
                    macro_name = words[1]
                    macro = {"size": (0.0, 0.0), "pins": {}}
                    masters[macro_name] = macro
                elif macro is None:
                    continue
                elif words[0] == "SIZE" and pin is None and len(words) >= 4:
                    macro["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN" and len(words) >= 2:
                    pin_name = words[1]
                    pin = {"direction": "INPUT", "use": "SIGNAL", "rects": []}
                    macro["pins"][pin_name] = pin
                elif pin is not None and words[0] == "DIRECTION":
                    pin["direction"] = words[1]
                elif pin is not None and words[0] == "USE":
                    pin["use"] = words[1]
                elif pin is not None and words[0] == "PORT":
                    in_port = True
                elif pin is not None and in_port and words[0] == "RECT":
                    numbers = words[3:] if words[1:2] == ["MASK"] else words[1:]
                    x1, y1, x2, y2 = (float(value) for value in numbers[:4])
                    pin["rects"].append(((x1 + x2) / 2, (y1 + y2) / 2))
                elif words[0] == "END":
                    if len(words) == 1:
                        in_port = False
                    elif pin is not None and words[1] == pin_name:
                        pin = None
                        in_port = False
                    elif words[1] == macro_name:
                        macro = None

    for macro in masters.values():
        for pin in macro["pins"].values():
            rects = pin.pop("rects")
            if rects:
                pin["offset"] = (sum(x for x, _ in rects) / len(rects), sum(y for _, y in rects) / len(rects))
            else:
                pin["offset"] = (macro["size"][0] / 2, macro["size"][1] / 2)
    return masters


# DEF
def read_def(path):
    design = {"units": 1000, "die": None, "rows": [], "components": {}, "pins": {}, "nets": []}
    section = None
    statement = []
    skipping = False
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if section is None:
                if stripped.startswith("UNITS DISTANCE MICRONS"):
                    design["units"] = int(stripped.split()[3])
                elif stripped.startswith("DIEAREA"):
                    design["die"] = tuple(int(value) for value in re.findall(r"-?\d+", stripped)[:4])
                elif stripped.startswith("ROW "):
                    words = stripped.split()
                    design["rows"].append((int(words[3]), int(words[4]), int(words[7]), int(words[11])))
                elif stripped.startswith("COMPONENTS "):
                    section = "components"
                elif stripped.startswith("PINS "):
                    section = "pins"
                elif stripped.startswith("NETS "):
                    section = "nets"
                continue
            if stripped.startswith("END ") and not statement and not skipping:
                section = None
                continue

            # Routed nets run to thousands of lines: only the connections
            # before the first '+' are kept.
            if section == "nets":
                if skipping:
                    skipping = not stripped.endswith(";")
                    continue
                cut = stripped.find("+")
                if cut >= 0:
                    statement.append(stripped[:cut])
                    skipping = not stripped.endswith(";")
                else:
                    statement.append(stripped)
                    if not stripped.endswith(";"):
                        continue
                text = " ".join(statement)
                statement = []
                members = [(instance.replace("\\", ""), pin.replace("\\", ""))
                           for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", text)]
                design["nets"].append(members)
                continue

            statement.append(stripped)
            if not stripped.endswith(";"):
                continue
            text = " ".join(statement)
            statement = []
            if section == "components":
                match = re.match(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", text)
                if match:
                    name, master, x, y, orient = match.groups()
                    design["components"][name.replace("\\", "")] = (master, int(x), int(y), orient)
            elif section == "pins" and "+ SPECIAL" not in text:
                name = re.match(r"-\s+(\S+)", text)
                place = re.search(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
                direction = re.search(r"\+\s+DIRECTION\s+(\S+)", text)
                if name and place:
                    design["pins"][name.group(1).replace("\\", "")] = (
                        int(place.group(1)), int(place.group(2)), direction.group(1) if direction else "INPUT")
    return design


def place_offset(offset, size, orient):
    x, y = offset
    width, height = size
    return {
        "N": (x, y), "S": (width - x, height - y), "FN": (width - x, y), "FS": (x, height - y),
        "W": (height - y, x), "E": (y, width - x), "FW": (y, x), "FE": (height - y, width - x),
    }.get(orient, (x, y))


# LABELS
def name_unit(name, master, broadcast_width):
    match = LANE_PART.match(name)
    if match:
        lane, part = int(match.group(1)), match.group(2)
        if part == "u_lane" and MACRO_MASTER.match(master):
            return f"macros{lane}"
        return PART_UNIT[part].format(lane)
    match = BROADCAST.match(name)
    if match:
        index = int(match.group(2))
        return f"broadcast{index // (4 if match.group(1) == 'valid' else broadcast_width)}"
    for pattern, unit in NAMED:
        if pattern.match(name):
            return unit
    return None


def part_unit(name, master, broadcast_width):
    match = LANE_PART.match(name)
    if match and match.group(2) == "u_lane":
        rest = name[match.end():]
        return f"lane{match.group(1)}:" + next(part for pattern, part in LANE_PARTS if pattern.match(rest))
    return name_unit(name, master, broadcast_width)


def port_unit(name):
    for pattern, unit in PORT_UNITS:
        if pattern.match(name):
            return unit
    return None


def topological(free, fanin, free_set):
    indegree = Counter()
    fanout = defaultdict(list)
    for name in free:
        for driver, _ in fanin.get(name, []):
            if driver in free_set:
                indegree[name] += 1
                fanout[driver].append(name)
    ready = deque(name for name in free if indegree[name] == 0)
    order = []
    seen = set()
    while ready:
        name = ready.popleft()
        if name in seen:
            continue
        seen.add(name)
        order.append(name)
        for other in fanout[name]:
            indegree[other] -= 1
            if indegree[other] == 0:
                ready.append(other)
    order.extend(name for name in free if name not in seen)
    return order


def label_cells(cells, nets, masters, ports, lanes, scan_cells, namer=name_unit):
    # Each lane's broadcast register holds all four slots, so the flattened
    # bus splits evenly over the lanes.
    event_bits = [int(match.group(2)) for name in cells for match in [BROADCAST.match(name)]
                  if match and match.group(1) == "event"]
    broadcast_width = (max(event_bits) + 1) // lanes if event_bits else 1

    # NAMED CELLS
    units = {}
    for name, cell in cells.items():
        unit = namer(name, cell["master"], broadcast_width)
        if unit:
            units[name] = unit

    # DRIVERS AND LOADS
    sinks = defaultdict(list)
    fanin = defaultdict(list)
    neighbours = defaultdict(list)
    clock_nets = set()
    for index, members in enumerate(nets):
        driver = None
        loads = []
        clock = False
        for instance, pin in members:
            if instance == "PIN":
                if ports.get(pin, (0, 0, "INPUT"))[2] == "INPUT":
                    driver = ("PIN", pin)
                else:
                    loads.append(("PIN", pin))
                continue
            lef_pin = masters[cells[instance]["master"]]["pins"].get(pin, {})
            if lef_pin.get("use") == "CLOCK":
                clock = True
            if lef_pin.get("direction") == "OUTPUT":
                driver = (instance, pin)
            else:
                loads.append((instance, pin))
        if driver and units.get(driver[0]) == "clock":
            clock = True
        if clock:
            clock_nets.add(index)
            continue
        if driver is None:
            continue
        for load in loads:
            sinks[driver[0]].append(load)
            if load[0] != "PIN":
                fanin[load[0]].append(driver)
        named = [instance for instance, _ in members if instance != "PIN"]
        if len(named) <= 32:
            for instance in named:
                neighbours[instance].extend(other for other in named if other != instance)

    # A macro's inputs belong to its lane's logic, and a clock gate's enable
    # to the unit whose registers it gates.
    gate_domain = {}
    for name in cells:
        if units.get(name) == "clock":
            gate_domain[name] = majority(Counter(
                units[load] for load, _ in sinks.get(name, []) if units.get(load) not in (None, "clock", "spares")))

    def owner(name):
        unit = units.get(name)
        if unit is None or unit == "spares":
            return None
        if unit.startswith("macros"):
            return "lane" + unit[6:]
        if unit == "clock":
            return gate_domain.get(name)
        return unit

    free = [name for name in cells if name not in units and not cells[name]["physical"]]
    free_set = set(free)
    derived = {}

    # BACKWARD FROM THE LOADS
    pending = Counter()
    for name in free:
        for load, _ in sinks.get(name, []):
            if load in free_set:
                pending[name] += 1
    ready = deque(name for name in free if pending[name] == 0)
    waiting = set(free)
    while waiting:
        if not ready:
            least = min(pending[name] for name in waiting)
            ready.extend(sorted(name for name in waiting if pending[name] == least))
        name = ready.popleft()
        if name not in waiting:
            continue
        waiting.discard(name)
        votes = Counter()
        for load, pin in sinks.get(name, []):
            unit = port_unit(pin) if load == "PIN" else (owner(load) or derived.get(load))
            if unit:
                votes[unit] += 1
        if votes:
            derived[name] = majority(votes)
        for driver, _ in fanin.get(name, []):
            if driver in waiting:
                pending[driver] -= 1
                if pending[driver] == 0:
                    ready.append(driver)

    # FORWARD FROM THE SOURCES
    # Logic that takes nothing from the unit it feeds is a read side: the
    # register block's read mux ends in the bridge, a queue's head mux in its
    # lane. It goes to the unit it reads from. Logic fed by two or more grant
    # FIFOs is the merge, which has almost no registers of its own.
    sources = {}
    leaning = {}
    for name in topological(free, fanin, free_set):
        found = set()
        votes = Counter()
        for driver, pin in fanin.get(name, []):
            if driver == "PIN":
                unit = port_unit(pin)
                found.add(unit or "port")
                if unit:
                    votes[unit] += 1
            elif driver in free_set:
                found |= sources.get(driver, set())
                if leaning.get(driver):
                    votes[leaning[driver]] += 1
            else:
                unit = owner(driver)
                found.add(unit or "other")
                if unit:
                    votes[unit] += 1
        sources[name] = found
        leaning[name] = majority(votes)
    for name in free:
        found = sources.get(name, set()) - {"port", "other"}
        fifos = {unit for unit in found if unit.startswith("grant_fifo")}
        unit = derived.get(name)
        if len(found) == 1 and next(iter(found)).startswith(("queue", "grant_fifo")):
            derived[name] = next(iter(found))
        elif len(fifos) >= 2 and unit is not None and unit.startswith(("grant_port", "merge", "grant_fifo")):
            derived[name] = "merge"
        elif unit is not None and len(found) >= 2 and unit not in found and leaning.get(name):
            derived[name] = leaning[name]

    # UNDIRECTED FALLBACK
    for _ in range(8):
        guesses = {}
        for name in free:
            if name in derived:
                continue
            votes = Counter(owner(other) or derived.get(other) for other in neighbours.get(name, []))
            votes.pop(None, None)
            if votes:
                guesses[name] = majority(votes)
        if not guesses:
            break
        derived.update(guesses)

    units.update(derived)
    for name in free:
        units.setdefault(name, "scan" if name in scan_cells else "other")
    return units, clock_nets


# GEOMETRY
def percentile(values, fraction):
    ordered = sorted(values)
    return ordered[min(len(ordered) - 1, max(0, int(round(fraction * (len(ordered) - 1)))))]


def hpwl(points):
    xs = [x for x, _ in points]
    ys = [y for _, y in points]
    return (max(xs) - min(xs)) + (max(ys) - min(ys))


class Floorplan:
    def __init__(self, design, lanes, west_column, north_band):
        units = design["units"]
        rows = design["rows"]
        heights = sorted({y for _, y, _, _ in rows})
        row_height = min(upper - lower for lower, upper in zip(heights, heights[1:])) if len(heights) > 1 else 0
        self.core = (min(x for x, _, _, _ in rows) / units, heights[0] / units,
                     max(x + count * step for x, _, count, step in rows) / units, (heights[-1] + row_height) / units)
        self.lanes = lanes
        self.strip_first = self.core[0] + west_column
        self.strip_width = (self.core[2] - self.strip_first) / lanes
        self.band_bottom = self.core[3] - north_band

    def strip(self, lane):
        left = self.strip_first + lane * self.strip_width
        return left, left + self.strip_width

    def strip_of(self, x):
        if x < self.strip_first:
            return None
        return min(self.lanes - 1, int((x - self.strip_first) / self.strip_width))

    def strip_name(self, x):
        lane = self.strip_of(x)
        return "W" if lane is None else str(lane)

    def region(self, x, y):
        lane = self.strip_of(x)
        if lane is None:
            return "W"
        return f"{'N' if y >= self.band_bottom else 'S'}{lane}"

    def regions(self):
        return ["W"] + [f"N{lane}" for lane in range(self.lanes)] + [f"S{lane}" for lane in range(self.lanes)]

    def region_box(self, region):
        if region == "W":
            return self.core[0], self.core[1], self.strip_first, self.core[3]
        left, right = self.strip(int(region[1:]))
        if region[0] == "N":
            return left, self.band_bottom, right, self.core[3]
        return left, self.core[1], right, self.band_bottom


# REPORT
def unit_order(lanes):
    order = []
    for lane in range(lanes):
        order += [f"lane{lane}", f"macros{lane}"]
    order += ["ingress"] + [f"broadcast{lane}" for lane in range(lanes)]
    order += [f"queue{lane}" for lane in range(lanes)] + [f"grant_fifo{lane}" for lane in range(lanes)]
    order += ["occupancy", "merge", "grant_port", "registers", "front_end", "clock", "spares"]
    return order


def box_row(label, points, areas, width=12):
    xs = [x for x, _ in points]
    ys = [y for _, y in points]
    box = f"{min(xs):6.1f} {min(ys):6.1f} {max(xs):6.1f} {max(ys):6.1f}"
    box90 = f"{percentile(xs, 0.05):6.1f} {percentile(ys, 0.05):6.1f} {percentile(xs, 0.95):6.1f} {percentile(ys, 0.95):6.1f}"
    centroid = f"{sum(xs) / len(xs):6.1f} {sum(ys) / len(ys):6.1f}"
    return f"{label:<{width}} {len(points):>6} {sum(areas):>8.1f}  {box:<27} {box90:<27} {centroid}"


def main():
    # ARGUMENTS
    parser = argparse.ArgumentParser(description="Cells, boxes and wire length of each unit in a placed or routed DEF.")
    parser.add_argument("--west-column", type=float, default=16.0, help="west column width, um")
    parser.add_argument("--north-band", type=float, default=21.6, help="north band height, um")
    parser.add_argument("--crossings", type=int, default=10, help="lane to north band net groups shown per lane")
    parser.add_argument("def_path", metavar="DEF")
    parser.add_argument("lefs", metavar="LEF", nargs="+")
    arguments = parser.parse_args()

    for path in [arguments.def_path] + arguments.lefs:
        if not os.path.isfile(path):
            fail(f"no file {path}")
    masters = read_lefs(arguments.lefs)
    design = read_def(arguments.def_path)
    if design["die"] is None or not design["components"] or not design["rows"]:
        fail(f"{arguments.def_path} has no die area, rows or placed components")
    scale = design["units"]
    ports = design["pins"]

    # CELLS
    cells = {}
    for name, (master, x, y, orient) in design["components"].items():
        if master not in masters:
            fail(f"no LEF holds {master}")
        width, height = masters[master]["size"]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        cells[name] = {
            "master": master, "x": x / scale, "y": y / scale, "orient": orient,
            "centre": (x / scale + width / 2, y / scale + height / 2), "area": width * height,
            "physical": bool(PHYSICAL_NAME.match(name) or PHYSICAL_MASTER.match(master)),
        }
    lanes = 1 + max((int(match.group(1)) for name in cells for match in [LANE_PART.match(name)] if match), default=-1)
    if lanes == 0:
        fail(f"{arguments.def_path} has no lane[N] instance")

    # NETS WITHOUT SCAN
    # The chains are stitched by location after a first placement, so their
    # nets join neighbours of any unit; they are left out.
    nets = []
    scan_cells = set()
    for members in design["nets"]:
        kept = [(instance, pin) for instance, pin in members
                if (instance == "PIN" and pin in ports and not SCAN_PORT.match(pin))
                or (instance in cells and pin not in SCAN_PINS)]
        if len(kept) < len(members):
            scan_cells.update(instance for instance, _ in members)
        if len(kept) >= 2:
            nets.append(kept)

    units, clock_nets = label_cells(cells, nets, masters, ports, lanes, scan_cells)
    floorplan = Floorplan(design, lanes, arguments.west_column, arguments.north_band)
    order = unit_order(lanes)
    members = defaultdict(list)
    for name, cell in cells.items():
        if not cell["physical"]:
            members[units.get(name, "other")].append(name)
    for unit in order:
        if not members[unit]:
            fail(f"unit {unit} matches no cell in {arguments.def_path}")

    print(arguments.def_path)
    core = floorplan.core
    print(f"core {core[0]:.2f} {core[1]:.2f} {core[2]:.2f} {core[3]:.2f}, "
          f"west column x < {floorplan.strip_first:.2f}, north band y >= {floorplan.band_bottom:.2f}")
    for lane in range(lanes):
        left, right = floorplan.strip(lane)
        print(f"strip {lane}: x {left:.2f} to {right:.2f}")

    # UNIT TABLE
    header = f"{'cells':>6} {'area':>8}  {'box':<27} {'box90':<27} centroid"
    print()
    print("UNITS (um; box90 holds the central 90% of cells in x and in y; centres of cells)")
    print(f"{'unit':<12} {header}")
    for unit in order + [unit for unit in ("scan", "other") if members.get(unit)]:
        names = members[unit]
        print(box_row(unit, [cells[name]["centre"] for name in names], [cells[name]["area"] for name in names]))

    print()
    print("REGISTERS ONLY (named flops, clock gates and macros, whose unit is certain)")
    print(f"{'unit':<12} {header}")
    for unit in order:
        names = [name for name in members[unit] if SEQUENTIAL_MASTER.match(cells[name]["master"])]
        if names:
            print(box_row(unit, [cells[name]["centre"] for name in names], [cells[name]["area"] for name in names]))

    # LANE PARTS
    part_labels, _ = label_cells(cells, nets, masters, ports, lanes, scan_cells, part_unit)
    part_of = {}
    for lane in range(lanes):
        for name in members[f"lane{lane}"]:
            label = part_labels.get(name, "")
            part_of[name] = label.split(":")[1] if label.startswith(f"lane{lane}:") else "pipeline"
    parts = defaultdict(list)
    for name, part in part_of.items():
        parts[(lane_of(units[name]), part)].append(name)
    part_names = [part for _, part in LANE_PARTS]
    print()
    print("LANE PARTS (all cells; flops counted apart; own: % of the area in the lane's own strip, north band included)")
    print(f"{'lane part':<16} {'cells':>6} {'area':>8}  {'box':<27} {'box90':<27} {'centroid':<13} {'flops':>6}   own  where")
    for lane in range(lanes):
        for part in part_names:
            names = parts.get((lane, part))
            if not names:
                continue
            where = Counter()
            for name in names:
                where[floorplan.region(*cells[name]["centre"])] += cells[name]["area"]
            total = sum(where.values())
            own = sum(area for region, area in where.items() if region[1:] == str(lane))
            spread = ", ".join(f"{region} {100 * area / total:.0f}%" for region, area in where.most_common(3))
            flops = sum(1 for name in names if SEQUENTIAL_MASTER.match(cells[name]["master"]))
            row = box_row(f"{lane} {part}", [cells[name]["centre"] for name in names], [cells[name]["area"] for name in names], 16)
            print(f"{row} {flops:>6} {100 * own / total:5.1f}  {spread}")

    # AREA BY REGION
    regions = floorplan.regions()
    share = defaultdict(Counter)
    for unit in order:
        for name in members[unit]:
            cell = cells[name]
            share[unit][floorplan.region(*cell["centre"])] += cell["area"]
    print()
    print("AREA BY REGION (% of the unit's area; W west column, Nk north band over strip k, Sk strip k under it)")
    print(f"{'unit':<12} " + " ".join(f"{region:>5}" for region in regions))
    for unit in order:
        total = sum(share[unit].values()) or 1.0
        print(f"{unit:<12} " + " ".join(f"{100 * share[unit][region] / total:5.1f}" for region in regions))

    # REGION FILL
    macro_area = Counter()
    for lane in range(lanes):
        for name in members[f"macros{lane}"]:
            macro_area[floorplan.region(*cells[name]["centre"])] += cells[name]["area"]
    print()
    print("REGION FILL (um2 of cells over the region's area less its macros; lanes split into own and other lanes)")
    print(f"{'region':<6} {'free':>7} {'cells':>7} {'fill':>6}  largest")
    for region in regions:
        x1, y1, x2, y2 = floorplan.region_box(region)
        free = (x2 - x1) * (y2 - y1) - macro_area[region]
        content = Counter()
        for unit in order:
            if unit.startswith("macros"):
                continue
            key = unit
            if unit.startswith("lane"):
                key = "own lane" if region[1:] == unit[4:] else "other lanes"
            content[key] += share[unit][region]
        used = sum(content.values())
        largest = ", ".join(f"{unit} {area:.0f}" for unit, area in content.most_common(5) if area >= 1)
        print(f"{region:<6} {free:>7.0f} {used:>7.0f} {100 * used / free:>5.1f}%  {largest}")

    # MACRO COLUMNS
    print()
    print("MACRO COLUMNS (x of each column's west edge, orientation, strip)")
    for lane in range(lanes):
        columns = sorted({(cells[name]["x"], cells[name]["orient"]) for name in members[f"macros{lane}"]})
        strips = sorted({floorplan.strip_name(cells[name]["centre"][0]) for name in members[f"macros{lane}"]})
        listed = ", ".join(f"{x:.2f} {orient}" for x, orient in columns)
        print(f"lane {lane}: {listed}; strip {', '.join(map(str, strips))}")

    # NORTH PINS
    live = set()
    for members in design["nets"]:
        if any(instance != "PIN" for instance, _ in members):
            live.update(pin for instance, pin in members if instance == "PIN")
    groups = defaultdict(list)
    for name, (x, y, _) in ports.items():
        for pattern, group in NORTH_PIN_GROUPS:
            match = pattern.match(name)
            if match:
                groups[group(int(match.group(1)) if match.groups() else 0)].append((x / scale, name in live))
                break
    print()
    print("NORTH PINS (x range of all pins and of the live ones, strips)")
    print(f"{'group':<16} {'pins':>5} {'all':>17} {'live':>5} {'live x':>17}  strips")
    for group, pins in sorted(groups.items(), key=lambda item: min(item[1])):
        xs = [x for x, _ in pins]
        live_xs = [x for x, alive in pins if alive] or [float("nan")]
        strips = sorted({floorplan.strip_name(x) for x in xs})
        print(f"{group:<16} {len(xs):>5} {min(xs):7.2f} to {max(xs):6.2f} {sum(alive for _, alive in pins):>5} "
              f"{min(live_xs):7.2f} to {max(live_xs):6.2f}  {', '.join(map(str, strips))}")

    # KEPT IN STRIP
    # Each lane's cells, and its broadcast register, queue and grant FIFO,
    # move straight east or west to the nearest point of the lane's own strip.
    # Cells pile up on the strip's edge and rows are ignored, so the saving it
    # shows is an upper bound.
    moved = {}
    for name, cell in cells.items():
        unit = units.get(name, "")
        lane = lane_of(unit)
        if lane is None or unit.startswith("macros"):
            continue
        left, right = floorplan.strip(lane)
        x = cell["centre"][0]
        if x < left or x > right:
            moved[name] = min(max(x, left + 0.5), right - 0.5) - x

    def pin_position(instance, pin, shifts):
        if instance == "PIN":
            x, y, _ = ports[pin]
            return x / scale, y / scale
        cell = cells[instance]
        lef = masters[cell["master"]]
        offset = lef["pins"].get(pin, {}).get("offset", (lef["size"][0] / 2, lef["size"][1] / 2))
        x, y = place_offset(offset, lef["size"], cell["orient"])
        return cell["x"] + x + shifts.get(instance, 0.0), cell["y"] + y

    # LANE NETS
    kinds = defaultdict(lambda: [0, 0.0, 0.0])
    crossings = defaultdict(lambda: [0, 0.0, 0.0])
    part_nets = defaultdict(lambda: [0, 0.0])
    for index, pins in enumerate(nets):
        if index in clock_nets:
            continue
        now = hpwl([pin_position(instance, pin, {}) for instance, pin in pins])
        kept = hpwl([pin_position(instance, pin, moved) for instance, pin in pins])
        touched = {"port" if instance == "PIN" else units.get(instance, "other") for instance, _ in pins}
        keys = ["all signal nets"]
        lanes_touched = {lane_of(unit) for unit in touched if in_lane(unit)}
        if len(lanes_touched) > 1:
            keys.append("shared by lanes")
        elif lanes_touched:
            lane = lanes_touched.pop()
            others = {unit for unit in touched if not in_lane(unit)}
            if not others:
                keys.append(f"lane {lane} internal")
                touched_parts = "+".join(sorted({part_of.get(instance) or part_labels[instance].split(":")[1]
                                                 for instance, _ in pins}))
                part_net = part_nets[(touched_parts, lane)]
                part_net[0] += 1
                part_net[1] += now
            elif all(is_north(unit) for unit in others):
                keys.append(f"lane {lane} to north band")
                driver = next((units.get(instance, "other") for instance, pin in pins if instance != "PIN"
                               and masters[cells[instance]["master"]]["pins"].get(pin, {}).get("direction") == "OUTPUT"), "?")
                loads = sorted(touched - {driver})
                signal = f"{driver} -> {'+'.join(loads)}"
                crossing = crossings[(lane, signal)]
                crossing[0] += 1
                crossing[1] += now
                crossing[2] += kept
            else:
                keys.append(f"lane {lane} to other units")
        for key in keys:
            kind = kinds[key]
            kind[0] += 1
            kind[1] += now
            kind[2] += kept

    print()
    print("LANE NETS (HPWL um now, and with each lane's cells moved into its strip; clock and scan nets left out)")
    print(f"{'nets':<26} {'count':>6} {'now':>10} {'in strip':>10} {'change':>8}")
    for key in sorted(kinds, key=lambda key: (key == "all signal nets", key)):
        count, now, kept = kinds[key]
        print(f"{key:<26} {count:>6} {now:>10.0f} {kept:>10.0f} {100 * (kept - now) / max(now, 1e-9):>7.1f}%")
    moved_count = Counter(units[name] for name in moved)
    print("cells moved: " + ", ".join(f"{unit} {moved_count[unit]}" for unit in order if moved_count[unit]))

    # REFERENCE LANE
    # The lanes are one netlist four times over, so the lane that stays most
    # in its strip is the yardstick for the others.
    own_share = {}
    for lane in range(lanes):
        total = sum(share[f"lane{lane}"].values()) or 1.0
        own_share[lane] = sum(area for region, area in share[f"lane{lane}"].items() if region[1:] == str(lane)) / total
    reference = max(range(lanes), key=lambda lane: own_share[lane])
    base = kinds[f"lane {reference} internal"][1]
    print()
    print(f"LANE INTERNAL WIRE AGAINST LANE {reference} ({100 * own_share[reference]:.1f}% of its area in its strip)")
    print(f"{'lane':<5} {'own strip':>9} {'internal':>10} {'excess':>8} {'%':>6}")
    for lane in range(lanes):
        now = kinds[f"lane {lane} internal"][1]
        print(f"{lane:<5} {100 * own_share[lane]:>8.1f}% {now:>10.0f} {now - base:>8.0f} {100 * (now - base) / max(base, 1e-9):>5.1f}%")

    print()
    print("LANE INTERNAL NETS BY THE PARTS THEY JOIN (HPWL um; nets in brackets)")
    keys = sorted({key for key, _ in part_nets}, key=lambda key: -sum(part_nets[(key, lane)][1] for lane in range(lanes)))
    print(f"{'parts':<28} " + " ".join(f"{'lane ' + str(lane):>16}" for lane in range(lanes)))
    for key in keys:
        cells_text = " ".join(f"{part_nets[(key, lane)][1]:>8.0f} ({part_nets[(key, lane)][0]:>5})" for lane in range(lanes))
        print(f"{key:<28} {cells_text}")

    print()
    print("LANE TO NORTH BAND NETS (driver unit -> load units, largest HPWL first)")
    print(f"{'lane':<5} {'signal':<44} {'count':>6} {'now':>9} {'in strip':>9}")
    for lane in range(lanes):
        rows = sorted(((key, value) for key, value in crossings.items() if key[0] == lane), key=lambda item: -item[1][1])
        for (_, signal), (count, now, kept) in rows[:arguments.crossings]:
            print(f"{lane:<5} {signal:<44} {count:>6} {now:>9.0f} {kept:>9.0f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
