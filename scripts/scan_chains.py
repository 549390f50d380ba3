#!/usr/bin/env python3
import re
import sys

CHAINS = 16
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L", "rdata_out"}
BUFFER = re.compile(r"^(BUF|HB)\w*x")
INVERTER = re.compile(r"^(CKINVDC|INV)x")
SCAN_FLOP = re.compile(r"^SDF")
INSTANCE = re.compile(r"^\s*([A-Za-z]\w*)\s+(\\\S+|[A-Za-z_]\w*)\s*\((.*?)\)\s*;", re.S | re.M)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+\s|\S+)\s*=\s*(\\\S+\s|[^;\s]+)\s*;", re.M)
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "reg"}


def net_name(text):
    return text.strip().lstrip("\\")


def read_netlist(path):
    loads = {}
    outputs = {}
    text = open(path).read()
    for match in INSTANCE.finditer(text):
        cell, name, body = match.groups()
        if cell in KEYWORDS:
            continue
        name = net_name(name)
        pins = {pin: net_name(net) for pin, net in PIN.findall(body)}
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                continue
            loads.setdefault(net, []).append((cell, name, pin))
        outputs[name] = pins
    for target, source in ASSIGN.findall(text):
        loads.setdefault(net_name(source), []).append(("assign", net_name(target), "A"))
        outputs[net_name(target)] = {"Y": net_name(target)}
    return loads, outputs


def next_stage(net, loads, outputs, scan_out):
    # Hold repair may have put buffers between a flop and the next scan input,
    # and these can share a net with functional loads, so the search runs
    # through buffers and inverters until it meets scan inputs or the port.
    found = []
    frontier = [(net, 0)]
    seen = set()
    while frontier:
        current, inversions = frontier.pop()
        if current in seen:
            continue
        seen.add(current)
        if current == scan_out:
            found.append((None, inversions))
        for cell, name, pin in loads.get(current, []):
            if SCAN_FLOP.match(cell) and pin == "SI":
                found.append((name, inversions))
            elif cell == "assign" or (BUFFER.match(cell) and pin == "A"):
                frontier.append((outputs[name]["Y"], inversions))
            elif INVERTER.match(cell) and pin == "A":
                frontier.append((outputs[name]["Y"], inversions + 1))
    return found


def trace(chain, loads, outputs):
    scan_out = f"scan_out[{chain}]"
    net = f"scan_in[{chain}]"
    flops = 0
    inversions = 0
    visited = set()
    while True:
        found = next_stage(net, loads, outputs, scan_out)
        if len(found) != 1:
            where = f"after {flops} flops" if flops else "at the scan input"
            reached = ", ".join(name or scan_out for name, _ in found) or "nothing"
            return None, inversions, f"{where} the chain reaches {reached}"
        name, extra = found[0]
        inversions += extra
        if name is None:
            return flops, inversions, ""
        if name in visited:
            return None, inversions, f"loops back to {name}"
        visited.add(name)
        flops += 1
        inversions += 1
        net = outputs[name].get("QN")
        if not net:
            return None, inversions, f"{name} has no QN net"


def stitch_lengths(path):
    lengths = {}
    for line in open(path, errors="replace"):
        match = re.search(r"Scan chain (\d+): (\d+) flops", line)
        if match:
            lengths[int(match.group(1))] = int(match.group(2))
    return lengths


def main():
    if len(sys.argv) != 4:
        print("usage: scan_chains.py NETLIST STITCH_LOG PLUSARGS")
        return 2
    netlist, stitch_log, plusargs = sys.argv[1:]
    loads, outputs = read_netlist(netlist)
    expected = stitch_lengths(stitch_log)
    misses = 0
    if sorted(expected) != list(range(CHAINS)):
        print(f"FAIL the stitch log names chains {sorted(expected)}, not 0 to {CHAINS - 1}")
        return 1

    lines = []
    for chain in range(CHAINS):
        length, inversions, problem = trace(chain, loads, outputs)
        if length is None:
            misses += 1
            print(f"FAIL chain {chain}: {problem}")
            inversions = expected[chain]
        elif length != expected[chain]:
            misses += 1
            print(f"FAIL chain {chain}: {length} flops in the netlist, {expected[chain]} stitched")
        else:
            print(f"ok   chain {chain}: {length} flops, {inversions % 2 and 'inverting' or 'not inverting'}")
        lines.append(f"+length{chain}={expected[chain]} +invert{chain}={inversions % 2}")

    with open(plusargs, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"scan chains: {CHAINS - misses} of {CHAINS} traced as stitched")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
