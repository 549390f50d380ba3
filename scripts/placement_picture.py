#!/usr/bin/env python3
import re
import struct
import sys
import zlib

# UNITS AND COLOURS
# Registers and named cells carry their unit in their names. Synthesized
# gates and the layout's buffers do not, so each takes the unit that most of
# the cells on its nets belong to.
UNITS = [
    (re.compile(r"^spare_"), "spare"),
    (re.compile(r"^lane\[0\]"), "lane0"),
    (re.compile(r"^lane\[1\]"), "lane1"),
    (re.compile(r"^lane\[2\]"), "lane2"),
    (re.compile(r"^lane\[3\]"), "lane3"),
    (re.compile(r"^(u_ingress|u_occupancy|u_grant_port|u_merge)"), "north"),
    (re.compile(r"^(u_regs|u_ahb_slave|u_bridge_core|u_core_reset_sync)"), "registers"),
]
COLOURS = {
    "lane0": (66, 110, 220),
    "lane1": (40, 160, 80),
    "lane2": (235, 140, 30),
    "lane3": (150, 80, 190),
    "north": (20, 170, 180),
    "registers": (200, 170, 20),
    "other": (175, 175, 175),
    "spare": (230, 20, 40),
    "macro": (70, 80, 95),
    "macro_edge": (25, 30, 40),
    "die": (0, 0, 0),
    "background": (255, 255, 255),
}
PHYSICAL = re.compile(r"^(TAP|PHY_EDGE|FILLER|DECAP)")
MAX_FANOUT = 32
PASSES = 8


def read_sizes(lefs):
    sizes = {}
    for path in lefs:
        macro = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
                    macro = None
    return sizes


def read_def(path):
    units_per_micron = 1000
    die = None
    components = {}
    nets = []
    section = None
    statement = ""
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if stripped.startswith("UNITS DISTANCE MICRONS"):
                units_per_micron = int(stripped.split()[3])
            elif stripped.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", stripped)]
                die = (numbers[0], numbers[1], numbers[2], numbers[3])
            elif stripped.startswith("COMPONENTS "):
                section = "components"
            elif stripped.startswith("NETS "):
                section = "nets"
            elif stripped.startswith("END COMPONENTS") or stripped.startswith("END NETS"):
                section = None
            elif section:
                statement += " " + stripped
                if not stripped.endswith(";"):
                    continue
                if section == "components":
                    match = re.match(r"\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", statement)
                    if match:
                        name, master, x, y, orient = match.groups()
                        components[name.replace("\\", "")] = (master, int(x), int(y), orient)
                else:
                    members = [name.replace("\\", "") for name, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement) if name != "PIN"]
                    if 1 < len(members) <= MAX_FANOUT:
                        nets.append(members)
                statement = ""
    return units_per_micron, die, components, nets


def label_cells(components, nets):
    labels = {}
    for name in components:
        for pattern, unit in UNITS:
            if pattern.match(name):
                labels[name] = unit
                break
    neighbours = {}
    for members in nets:
        for name in members:
            neighbours.setdefault(name, []).extend(member for member in members if member != name)
    for _ in range(PASSES):
        found = {}
        for name, near in neighbours.items():
            if name in labels or PHYSICAL.match(name):
                continue
            votes = {}
            for other in near:
                unit = labels.get(other)
                if unit and unit != "spare":
                    votes[unit] = votes.get(unit, 0) + 1
            if votes:
                found[name] = max(sorted(votes), key=lambda unit: votes[unit])
        if not found:
            break
        labels.update(found)
    return labels


def fill(pixels, width, height, box, colour):
    x1, y1, x2, y2 = box
    x1, x2 = max(0, x1), min(width, x2)
    y1, y2 = max(0, y1), min(height, y2)
    for y in range(y1, y2):
        row = pixels[y]
        for x in range(x1, x2):
            row[3 * x:3 * x + 3] = bytes(colour)


def write_png(path, pixels, width, height):
    raw = b"".join(b"\x00" + bytes(row) for row in pixels)

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xffffffff)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    if len(sys.argv) < 5:
        print("usage: placement_picture.py DEF PNG WIDTH LEF...")
        return 2
    def_path, png_path, width = sys.argv[1], sys.argv[2], int(sys.argv[3])
    sizes = read_sizes(sys.argv[4:])
    units_per_micron, die, components, nets = read_def(def_path)
    if die is None or not components:
        print(f"FAIL {def_path} has no die area or no placed components")
        return 1
    labels = label_cells(components, nets)

    margin = 4
    scale = (width - 2 * margin) / (die[2] - die[0])
    height = int((die[3] - die[1]) * scale) + 2 * margin
    pixels = [bytearray(bytes(COLOURS["background"]) * width) for _ in range(height)]

    def box(x, y, size):
        left = margin + int((x - die[0]) * scale)
        top = height - margin - int((y - die[1] + size[1]) * scale)
        right = margin + max(int((x - die[0] + size[0]) * scale), int((x - die[0]) * scale) + 1)
        bottom = height - margin - int((y - die[1]) * scale)
        return left, top, right, max(bottom, top + 1)

    fill(pixels, width, height, (margin - 2, margin - 2, width - margin + 2, height - margin + 2), COLOURS["die"])
    fill(pixels, width, height, (margin, margin, width - margin, height - margin), COLOURS["background"])

    counts = {}
    spares = []
    for name, (master, x, y, orient) in sorted(components.items()):
        if master not in sizes:
            print(f"FAIL no LEF size for {master}")
            return 1
        size = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            size = (size[1], size[0])
        size = (size[0] * units_per_micron, size[1] * units_per_micron)
        if master.startswith("fakeregfile"):
            edge = box(x, y, size)
            fill(pixels, width, height, edge, COLOURS["macro_edge"])
            fill(pixels, width, height, (edge[0] + 1, edge[1] + 1, edge[2] - 1, edge[3] - 1), COLOURS["macro"])
            counts["macro"] = counts.get("macro", 0) + 1
            continue
        if PHYSICAL.match(name) or master.startswith(("TAPCELL", "FILLER", "DECAP")):
            continue
        unit = labels.get(name, "other")
        if unit == "spare":
            if not master.startswith("TIE"):
                spares.append((x, y, size))
            continue
        counts[unit] = counts.get(unit, 0) + 1
        fill(pixels, width, height, box(x, y, size), COLOURS[unit])

    # Spares are marked over the cells, a few pixels wide at any scale.
    mark = max(2, width // 400)
    for x, y, size in spares:
        left, top, right, bottom = box(x, y, size)
        centre_x, centre_y = (left + right) // 2, (top + bottom) // 2
        fill(pixels, width, height, (centre_x - mark, centre_y - mark, centre_x + mark + 1, centre_y + mark + 1), COLOURS["spare"])
    counts["spare"] = len(spares)

    write_png(png_path, pixels, width, height)
    print(f"{png_path}: {width} x {height} px, " + ", ".join(f"{unit} {counts[unit]}" for unit in sorted(counts)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
