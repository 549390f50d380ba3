#!/usr/bin/env python3
import re
import sys

OUTPUT_PINS = {"Y", "QN", "Q", "CON", "SN", "GCLK", "H", "L", "rdata_out"}
FLOP = re.compile(r"^(DFF|SDF|ASYNC_DFF)")
TIE = re.compile(r"^TIE")
DEPTH = 12


def split_nets(text):
    text = text.strip()
    if text.startswith("{"):
        return [item.strip() for item in text[1:-1].split(",")]
    return [text]


def parse(path):
    source = open(path).read()
    instances = []
    pattern = re.compile(r"^\s*(\S+)\s+(\\\S+|\S+)\s+\((.*?)\);", re.S | re.M)
    for match in pattern.finditer(source):
        cell, name, body = match.groups()
        if cell in ("module", "input", "output", "wire", "assign"):
            continue
        pins = {}
        for pin in re.finditer(r"\.(\w+)\((.*?)\)(?=\s*,\s*\.|\s*$)", body.strip(), re.S):
            pins[pin.group(1)] = split_nets(pin.group(2))
        instances.append((cell, name, pins))
    return instances


def main():
    if len(sys.argv) != 2:
        print("usage: check_spare_bit.py NETLIST")
        return 1
    instances = parse(sys.argv[1])
    driver = {}
    readers = {}
    for cell, name, pins in instances:
        for pin, nets in pins.items():
            for net in nets:
                if pin in OUTPUT_PINS:
                    driver[net] = (cell, name, pins)
                else:
                    readers.setdefault(net, 0)
                    readers[net] += 1

    banks = [entry for entry in instances if entry[0] == "fakeregfile_128x64" and "g_bank" in entry[1]]
    if not banks:
        print("FAIL no flow-state macro found")
        return 1

    misses = 0
    for cell, name, pins in banks:
        write_net = pins.get("wdata_in", [None])[0]
        read_net = pins.get("rdata_out", [None])[0]
        found_flop = False
        if write_net and not re.match(r"^\d+'", write_net):
            frontier = [write_net]
            seen = set()
            for _ in range(DEPTH):
                next_frontier = []
                for net in frontier:
                    if net in seen or net not in driver:
                        continue
                    seen.add(net)
                    source_cell, _, source_pins = driver[net]
                    if TIE.match(source_cell):
                        continue
                    if FLOP.match(source_cell):
                        found_flop = True
                        break
                    for pin, nets in source_pins.items():
                        if pin not in OUTPUT_PINS:
                            next_frontier.extend(nets)
                if found_flop:
                    break
                frontier = next_frontier
        read_used = read_net is not None and readers.get(read_net, 0) > 0
        if found_flop and read_used:
            print(f"ok   {name} bit 63 written from registers and read")
        else:
            misses += 1
            print(f"FAIL {name} bit 63 write from registers: {found_flop}, read: {read_used}")

    print(f"{len(banks) - misses} of {len(banks)} flow-state macros keep the raised bit")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
