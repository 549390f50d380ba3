#!/usr/bin/env python3
"""Functional patch of a routed netlist towards a new synthesis.

Usage: eco_patch.py LAYOUT.v NEW.v PATCH.json LIBERTY...

LAYOUT.v is the netlist of the routed database; NEW.v is the synthesis of
the changed RTL by the same script, so registers, macros and ports have the
same names in both. Both are simulated on the same random values of every
register, macro output and port (PATTERNS patterns, bit-parallel; a third
even, a third mostly 1 and a third mostly 0): a
register's output pin carries the value of its state, or its complement on
a QN pin. A net's signature is its value over all patterns.

An input pin of a register, clock gate or macro whose signature differs
between the netlists has changed. A register of the new netlist only is
added, and one of the layout only is removed. For each changed pin the
patch takes the new netlist's gates back from the pin, and stops at each net
whose signature, or its complement, some net of the layout has: that net
serves as it is (or through an inverter), unless the signature has fewer
than PATTERNS / 64 ones or zeros. Equal signatures over many random
patterns make equal functions very likely, not certain: the equivalence
check of the patched netlist against the changed RTL decides.

Scan pins are held as in functional mode (scan_en = 0) in both netlists.

The patch is a JSON object:
  changed: [[instance, pin, source], ...] where source names the net that
           the pin takes: "layout:NET", "new:NET" or "inverted:NET"
  added:   [{name, master, pins: {pin: source}}]
  removed: [instance, ...]
  gates:   [{name, master, pins: {pin: source}, outputs: [[pin, NET]]}]
           to create; "new:NET" is the output of another patch gate or of
           an added register
"""
import gzip
import json
import random
import re
import sys

import os

PATTERNS = int(os.environ.get("ECO_PATTERNS", "16384"))
SEED = int(os.environ.get("ECO_SEED", "20261224"))
MASK = (1 << PATTERNS) - 1
MIN_ONES = PATTERNS // 64
HELD = {"scan_en": 0, "scan_mode": 0}


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


def groups(text, keyword):
    """(name, body) for each 'keyword(name) { ... }' group, nested ones too."""
    for match in re.finditer(r"\b" + keyword + r"\s*\(\s*\"?([A-Za-z0-9_\[\]]+)\"?\s*\)\s*\{", text):
        depth = 1
        position = match.end()
        while depth and position < len(text):
            if text[position] == "{":
                depth += 1
            elif text[position] == "}":
                depth -= 1
            position += 1
        yield match.group(1), text[match.end():position - 1]


def flat(body):
    """A group's own attributes, without its nested groups."""
    previous = None
    while previous != body:
        previous = body
        body = re.sub(r"\{[^{}]*\}", "", body)
    return body


class Library:
    def __init__(self, paths):
        self.pins = {}        # cell -> {pin: direction}
        self.functions = {}   # cell -> {output pin: compiled function}
        self.sequential = set()
        for path in paths:
            text = read_text(path)
            for cell, body in groups(text, "cell"):
                pins = {}
                functions = {}
                for kind in ("pin", "bus"):
                    for pin, pin_body in groups(body, kind):
                        own = flat(pin_body)
                        direction = re.search(r"\bdirection\s*:\s*\"?(\w+)", own)
                        if direction:
                            pins[pin] = direction.group(1)
                        function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", own)
                        if function and direction and direction.group(1) == "output":
                            functions[pin] = function.group(1)
                self.pins[cell] = pins
                if re.search(r"\b(ff|latch|ff_bank|latch_bank|statetable)\s*\(", body) \
                        or "clock_gating_integrated_cell" in body or not functions:
                    self.sequential.add(cell)
                else:
                    self.functions[cell] = {pin: compile_function(expression) for pin, expression in functions.items()}

    def direction(self, cell, pin):
        pins = self.pins[cell]
        if pin in pins:
            return pins[pin]
        return pins.get(re.sub(r"\[\d+\]$", "", pin))


def compile_function(expression):
    text = expression.strip()
    if text == "0":
        return lambda v, M: 0
    if text == "1":
        return lambda v, M: M
    text = text.replace("!", " ~").replace("*", " & ").replace("+", " | ")
    text = re.sub(r"\b([A-Za-z_][A-Za-z0-9_]*)\b", r"v['\1']", text)
    return eval("lambda v, M: (" + text + ") & M")


TOKEN = re.compile(r"\\\S+\s|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-F_xXzZ]+|\d+|[()\[\]{},.;:]")


def clean(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:].strip()
    if re.fullmatch(r"1'[bB]0", name):
        return "1'b0"
    if re.fullmatch(r"1'[bB]1", name):
        return "1'b1"
    return name


def split_concatenation(tokens):
    """The bits of '{a, b[3], \\c }' as names."""
    bits = []
    current = []
    for token in tokens:
        if token in ("{", "}"):
            continue
        if token == ",":
            bits.append("".join(current))
            current = []
        else:
            current.append(token.strip() if token.startswith("\\") else token)
    if current:
        bits.append("".join(current))
    return bits


def read_netlist(path):
    text = read_text(path)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"\(\*.*?\*\)", "", text, flags=re.S)
    ports = {}
    instances = {}
    statement = []
    for token in TOKEN.findall(text):
        statement.append(token)
        if token != ";":
            continue
        head = statement[0]
        if head in ("input", "output", "inout"):
            items = statement[1:-1]
            bits = None
            if items and items[0] == "[":
                msb, lsb = int(items[1]), int(items[3])
                bits = range(min(msb, lsb), max(msb, lsb) + 1)
                items = items[5:]
            for item in items:
                if item == ",":
                    continue
                name = clean(item)
                for port in ([name] if bits is None else [f"{name}[{bit}]" for bit in bits]):
                    ports[port] = head
        elif head == "assign":
            raise SystemExit(f"{path}: assign statements are not read")
        elif head not in ("module", "endmodule", "wire"):
            pins = {}
            index = 2
            while index < len(statement):
                if statement[index] == ".":
                    pin = statement[index + 1]
                    depth = 0
                    value = []
                    position = index + 2
                    while position < len(statement):
                        token = statement[position]
                        if token == "(":
                            depth += 1
                            if depth == 1:
                                position += 1
                                continue
                        elif token == ")":
                            depth -= 1
                            if depth == 0:
                                break
                        value.append(token)
                        position += 1
                    joined = "".join(token if not token.startswith("\\") else token.strip() + " " for token in value).strip()
                    if joined.startswith("{"):
                        # A bus pin joined from bits, most significant first.
                        bits = [clean(bit) for bit in split_concatenation(value)]
                        for offset, bit in enumerate(bits):
                            pins[f"{pin}[{len(bits) - 1 - offset}]"] = bit
                    else:
                        pins[pin] = clean(joined)
                    index = position + 1
                else:
                    index += 1
            instances[clean(statement[1])] = (head, pins)
        statement = []
    return ports, instances


class Design:
    def __init__(self, path, library, state):
        self.path = path
        self.library = library
        self.ports, self.instances = read_netlist(path)
        self.driver = {}
        self.loads = {}
        for name, (master, pins) in self.instances.items():
            if master not in library.pins:
                raise SystemExit(f"{path}: no Liberty for {master} ({name})")
            for pin, net in pins.items():
                direction = library.direction(master, pin)
                if direction is None:
                    raise SystemExit(f"{path}: {master} has no pin {pin}")
                if not net:
                    continue
                if direction == "output":
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        self.state = state
        self.values = {}

    def value(self, net):
        """Signature of a net, computed on demand."""
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            if current == "1'b0" or current == "":
                self.values[current] = 0
                stack.pop()
                continue
            if current == "1'b1":
                self.values[current] = MASK
                stack.pop()
                continue
            if current not in self.driver:
                port = current
                self.values[current] = (MASK if HELD[port] else 0) if port in HELD else self.state("port", port, "")
                stack.pop()
                continue
            instance, out_pin = self.driver[current]
            master, pins = self.instances[instance]
            if master in self.library.sequential:
                register = instance
                if out_pin in ("QN",):
                    self.values[current] = self.state("reg", register, "") ^ MASK
                elif out_pin in ("Q",):
                    self.values[current] = self.state("reg", register, "")
                else:
                    self.values[current] = self.state("pin", register, out_pin)
                stack.pop()
                continue
            inputs = {pin: pins[pin] for pin in pins if pin != out_pin and self.library.direction(master, pin) == "input"}
            missing = [input_net for input_net in inputs.values() if input_net not in self.values]
            if missing:
                stack.extend(missing)
                continue
            function = self.library.functions[master][out_pin]
            self.values[current] = function({pin: self.values[input_net] for pin, input_net in inputs.items()}, MASK)
            stack.pop()
        return self.values[net]


def biased(seed):
    """Random values for one leaf: a third of the patterns even, a third
    mostly 1 and a third mostly 0, so that gates which need many inputs at
    one value (an enable under several conditions) also switch."""
    part = PATTERNS // 3
    rest = PATTERNS - 2 * part
    even = seed.getrandbits(rest)
    mostly_one = seed.getrandbits(part) | seed.getrandbits(part) | seed.getrandbits(part)
    mostly_zero = seed.getrandbits(part) & seed.getrandbits(part) & seed.getrandbits(part)
    return even | (mostly_one << rest) | (mostly_zero << (rest + part))


def main():
    layout_path, new_path, patch_path = sys.argv[1:4]
    library = Library(sys.argv[4:])
    seed = random.Random(SEED)
    values = {}

    def state(kind, name, pin):
        key = (kind, name, pin)
        if key not in values:
            values[key] = biased(seed)
        return values[key]

    layout = Design(layout_path, library, state)
    new = Design(new_path, library, state)

    def endpoints(design):
        result = []
        for name, (master, pins) in design.instances.items():
            if master not in library.sequential:
                continue
            for pin, net in pins.items():
                if library.direction(master, pin) == "input" and pin not in ("SE", "SI"):
                    result.append((name, pin, net))
        return result

    layout_registers = {name for name, (master, _) in layout.instances.items() if master in library.sequential}
    new_registers = {name for name, (master, _) in new.instances.items() if master in library.sequential}
    added = sorted(new_registers - layout_registers)
    removed = sorted(layout_registers - new_registers)

    changed = []
    for name, pin, net in endpoints(new):
        if name not in layout_registers:
            continue
        layout_net = layout.instances[name][1].get(pin)
        if pin in ("CLK", "wclk", "rclk"):
            continue
        if layout_net is None or layout.value(layout_net) != new.value(net):
            changed.append((name, pin, net))
    for name in added:
        master, pins = new.instances[name]
        for pin, net in pins.items():
            if library.direction(master, pin) == "input" and pin not in ("CLK",):
                changed.append((name, pin, net))

    # Nets of the layout that still drive an unchanged input, an output
    # port or a clock after the change. The rest feed only changed inputs
    # and go with them, so the patch copies the new netlist's gates there,
    # which synthesis built for the new function as a whole.
    changed_pins = {(name, pin) for name, pin, _ in changed}
    kept = set()
    pending = []
    for name, (master, pins) in layout.instances.items():
        for pin, net in pins.items():
            if not net or library.direction(master, pin) != "input":
                continue
            if master in library.sequential:
                if (name, pin) not in changed_pins:
                    pending.append(net)
    pending.extend(port for port, direction in layout.ports.items() if direction == "output")
    while pending:
        net = pending.pop()
        if net in kept:
            continue
        kept.add(net)
        if net not in layout.driver:
            continue
        instance, _ = layout.driver[net]
        master, pins = layout.instances[instance]
        if master in library.sequential:
            continue
        for pin, input_net in pins.items():
            if input_net and library.direction(master, pin) == "input":
                pending.append(input_net)

    # Index of the kept nets of the layout by signature. Clock nets are left
    # out.
    index = {}
    for net in layout.driver:
        instance, pin = layout.driver[net]
        master = layout.instances[instance][0]
        # Register and macro outputs stay whatever they drive.
        if net not in kept and master not in library.sequential:
            continue
        if master in library.sequential and pin not in ("Q", "QN") and not master.startswith("fakeregfile"):
            continue
        signature = layout.value(net)
        if signature not in index:
            index[signature] = net


    gates = []
    made = {}
    added_outputs = {}
    for name in added:
        master, pins = new.instances[name]
        for pin, net in pins.items():
            if library.direction(master, pin) == "output" and net:
                added_outputs[net] = name

    def source(net):
        """The patch's name for a net of the new netlist."""
        if net in made:
            return made[net]
        if net in added_outputs:
            made[net] = "new:" + net
            return made[net]
        signature = new.value(net)
        ones = bin(signature).count("1")
        # A net that is nearly constant over the patterns tells too little:
        # many functions share its signature, so its gate is copied instead.
        if min(ones, PATTERNS - ones) >= MIN_ONES:
            if signature in index:
                made[net] = "layout:" + index[signature]
                return made[net]
            if signature ^ MASK in index:
                made[net] = "inverted:" + index[signature ^ MASK]
                return made[net]
        if net not in new.driver or new.instances[new.driver[net][0]][0] in library.sequential:
            raise SystemExit(f"no net of the layout carries {net}, a leaf of the new netlist")
        instance, out_pin = new.driver[net]
        master, pins = new.instances[instance]
        # Every output of the gate (a full adder has two) becomes a net of
        # the patch at once, so the gate is made only once.
        outputs = {pin: pin_net for pin, pin_net in pins.items()
                   if library.direction(master, pin) == "output" and pin_net}
        for pin_net in outputs.values():
            made[pin_net] = "new:" + pin_net
        connections = {}
        for pin, input_net in pins.items():
            if pin in outputs or library.direction(master, pin) == "output":
                continue
            connections[pin] = source(input_net)
        gates.append({"name": instance, "master": master, "pins": connections,
                      "outputs": sorted(outputs.items())})
        return made[net]

    patch_changed = [[name, pin, source(net)] for name, pin, net in changed]
    patch_added = []
    for name in added:
        master, pins = new.instances[name]
        connections = {}
        for pin, net in pins.items():
            if library.direction(master, pin) == "output":
                connections[pin] = "new:" + net
            elif pin == "CLK":
                connections[pin] = "clock:" + net
            else:
                connections[pin] = made.get(net) or source(net)
        patch_added.append({"name": name, "master": master, "pins": connections})

    with open(patch_path, "w") as handle:
        json.dump({"changed": patch_changed, "added": patch_added, "removed": removed, "gates": gates},
                  handle, indent=1)
    # The same patch as Tcl lists, for the layout script.
    def braced(text):
        return "{" + text + "}"
    with open(re.sub(r"\.json$", "", patch_path) + ".tcl", "w") as handle:
        handle.write("# Written by scripts/eco_patch.py; see that script for the format.\n")
        handle.write("set eco_gates {\n")
        for gate in gates:
            pins = " ".join(braced(pin) + " " + braced(value) for pin, value in sorted(gate["pins"].items()))
            outputs = " ".join(braced(pin) + " " + braced(net) for pin, net in gate["outputs"])
            handle.write("  " + braced(" ".join([braced(gate["name"]), gate["master"], braced(pins),
                                                  braced(outputs)])) + "\n")
        handle.write("}\nset eco_added {\n")
        for register in patch_added:
            pins = " ".join(braced(pin) + " " + braced(value) for pin, value in sorted(register["pins"].items()))
            handle.write("  " + braced(" ".join([braced(register["name"]), register["master"], braced(pins)])) + "\n")
        handle.write("}\nset eco_changed {\n")
        for name, pin, value in patch_changed:
            handle.write("  " + braced(" ".join([braced(name), pin, braced(value)])) + "\n")
        handle.write("}\nset eco_removed {" + " ".join(braced(name) for name in removed) + "}\n")

    print(f"patterns: {PATTERNS}, seed {SEED}; layout nets with a signature: {len(index)}")
    print(f"changed input pins: {len(changed)} on {len({name for name, _, _ in changed})} registers and macros")
    print(f"registers: {len(added)} added, {len(removed)} removed")
    print(f"gates to create: {len(gates)}; nets taken from the layout: "
          f"{sum(1 for value in made.values() if value.startswith('layout:'))}, inverted: "
          f"{sum(1 for value in made.values() if value.startswith('inverted:'))}")
    for name, pin, net in changed[:60]:
        print(f"  {name}/{pin} <- {made[net]}")
    if len(changed) > 60:
        print(f"  and {len(changed) - 60} more")
    for name in removed[:20]:
        print(f"  removed {name}")


if __name__ == "__main__":
    main()
