#!/usr/bin/env python3
# Scan chain tracer for gate-level netlists

import argparse
import collections
import fnmatch
import re
import sys

TOKEN = re.compile(r"""
    (?P<skip>\s+|//[^\n]*|/\*.*?\*/|\(\*.*?\*\)|`[^\n]*)
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<mark>[()\[\]{},;:.=#])
""", re.VERBOSE | re.DOTALL)

PLAIN_NAME = re.compile(r"^[A-Za-z_][A-Za-z0-9_$]*$")
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L", "rd_out"}
STORAGE_CELL = re.compile(r"^(DFF|SDF|DHL|DLL)")
SCAN_CELL = re.compile(r"^SDF[HL]")
REPEATER_CELL = re.compile(r"^(BUF|HB|INV|CKINV)")
INVERTER_CELL = re.compile(r"^(INV|CKINV)")


class NetlistError(Exception):
    pass


class Module:
    def __init__(self, name, path):
        self.name = name
        self.path = path
        self.ports = {}
        self.ranges = {}
        self.assigns = []
        self.instances = []


class Instance:
    def __init__(self, cell, name):
        self.cell = cell
        self.name = name
        self.pins = {}
        self.spans = {}


def tokens(text):
    position = 0
    found = []
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            line = text.count("\n", 0, position) + 1
            raise NetlistError(f"unreadable text at line {line}: {text[position:position + 30]!r}")
        kind = match.lastgroup
        if kind != "skip":
            found.append((kind, match.group(kind), match.start(), match.end()))
        position = match.end()
    return found


def plain(name):
    if name.startswith("\\") and PLAIN_NAME.match(name[1:]):
        return name[1:]
    return name


def constant_bits(text):
    if "'" not in text:
        value = int(text)
        return [f"const{(value >> i) & 1}" for i in range(31, -1, -1)]
    size, rest = text.split("'")
    rest = rest.lstrip("sS")
    base, digits = rest[0].lower(), rest[1:].replace("_", "").lower()
    width = int(size) if size else 32
    if base == "b":
        bits = list(digits)
    elif base == "h":
        bits = [b for digit in digits for b in
                (list("xxxx") if digit in "xz?" else list(f"{int(digit, 16):04b}"))]
    elif base == "o":
        bits = [b for digit in digits for b in
                (list("xxx") if digit in "xz?" else list(f"{int(digit, 8):03b}"))]
    else:
        bits = list(f"{int(digits):b}")
    bits = (["0"] * width + bits)[-width:]
    return ["constx" if b in "xz?" else f"const{b}" for b in bits]


class Parser:
    def __init__(self, path):
        self.path = path
        with open(path) as handle:
            self.text = handle.read()
        self.items = tokens(self.text)
        self.index = 0

    def peek(self, offset=0):
        if self.index + offset < len(self.items):
            return self.items[self.index + offset]
        return (None, None, len(self.text), len(self.text))

    def take(self, value=None):
        item = self.peek()
        if item[0] is None:
            raise NetlistError(f"{self.path}: unexpected end of file")
        if value is not None and item[1] != value:
            line = self.text.count("\n", 0, item[2]) + 1
            raise NetlistError(f"{self.path}:{line}: expected '{value}', found '{item[1]}'")
        self.index += 1
        return item

    def number(self):
        return int(self.take()[1])

    def skip_to(self, value):
        while self.take()[1] != value:
            pass

    def modules(self):
        found = []
        while self.peek()[0] is not None:
            kind, value, _, _ = self.take()
            if value == "module":
                found.append(self.module())
            elif value == "`timescale":
                continue
        return found

    def module(self):
        module = Module(plain(self.take()[1]), self.path)
        if self.peek()[1] == "#":
            self.take()
            self.balanced()
        if self.peek()[1] == "(":
            self.balanced()
        self.take(";")
        while True:
            kind, value, _, _ = self.peek()
            if value == "endmodule":
                self.take()
                return module
            if value in ("input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1"):
                self.declaration(module)
            elif value == "assign":
                self.assignment(module)
            elif kind in ("name", "escaped"):
                self.instance(module)
            else:
                line = self.text.count("\n", 0, self.peek()[2]) + 1
                raise NetlistError(f"{self.path}:{line}: unexpected '{value}' in module {module.name}")

    def balanced(self):
        self.take("(")
        depth = 1
        while depth:
            value = self.take()[1]
            if value == "(":
                depth += 1
            elif value == ")":
                depth -= 1

    def declaration(self, module):
        direction = self.take()[1]
        if self.peek()[1] in ("wire", "reg", "logic"):
            self.take()
        bounds = None
        if self.peek()[1] == "[":
            self.take()
            msb = self.number()
            self.take(":")
            lsb = self.number()
            self.take("]")
            bounds = (msb, lsb)
        while True:
            name = plain(self.take()[1])
            if bounds:
                module.ranges[name] = bounds
            if direction in ("input", "output", "inout"):
                module.ports[name] = direction
            if self.take()[1] == ";":
                return

    def assignment(self, module):
        self.take("assign")
        while True:
            left = self.expression(module)
            self.take("=")
            right = self.expression(module)
            module.assigns.append((left, right))
            if self.take()[1] == ";":
                return

    def instance(self, module):
        cell = plain(self.take()[1])
        if self.peek()[1] == "#":
            self.take()
            self.balanced()
        instance = Instance(cell, self.take()[1].lstrip("\\"))
        self.take("(")
        while self.peek()[1] != ")":
            self.take(".")
            pin = plain(self.take()[1])
            self.take("(")
            start = self.peek()[2]
            if self.peek()[1] == ")":
                bits = []
            else:
                bits = self.expression(module)
            end = self.peek()[2]
            self.take(")")
            instance.pins[pin] = bits
            instance.spans[pin] = (start, end)
            if self.peek()[1] == ",":
                self.take()
        self.take(")")
        self.take(";")
        module.instances.append(instance)

    def expression(self, module):
        kind, value, _, _ = self.peek()
        if value == "{":
            self.take()
            bits = []
            while True:
                bits += self.expression(module)
                if self.take()[1] == "}":
                    return bits
        if kind == "number":
            self.take()
            return constant_bits(value)
        name = plain(self.take()[1])
        if self.peek()[1] == "[":
            self.take()
            high = self.number()
            low = high
            if self.peek()[1] == ":":
                self.take()
                low = self.number()
            self.take("]")
        elif name in module.ranges:
            high, low = module.ranges[name]
        else:
            return [name]
        step = -1 if high >= low else 1
        return [f"{name}[{i}]" for i in range(high, low + step, step)]


class Nets:
    """Nets of one module, with assigns merged and loads listed."""

    def __init__(self, module, modules):
        self.parent = {}
        for left, right in module.assigns:
            if len(left) != len(right):
                raise NetlistError(f"{module.name}: assign of {len(right)} bits to {len(left)}")
            for a, b in zip(left, right):
                self.join(a, b)
        self.loads = {}
        self.drivers = {}
        for instance in module.instances:
            child = modules.get(instance.cell)
            for pin, bits in instance.pins.items():
                if child is not None:
                    output = child.ports.get(pin) == "output"
                    count = len(bits)
                    positions = [(pin, count - 1 - i) for i in range(count)]
                    if pin in child.ranges:
                        high, low = child.ranges[pin]
                        step = -1 if high >= low else 1
                        positions = [(pin, i) for i in range(high, low + step, step)]
                else:
                    output = pin in OUTPUT_PINS
                    positions = [(pin, None)] * len(bits)
                for bit, (pin_name, position) in zip(bits, positions):
                    key = self.root(bit)
                    table = self.drivers if output else self.loads
                    table.setdefault(key, []).append((instance, pin_name, position))
        self.port_bits = {}
        for name, direction in module.ports.items():
            if direction != "output":
                continue
            if name in module.ranges:
                high, low = module.ranges[name]
                step = -1 if high >= low else 1
                for i in range(high, low + step, step):
                    self.port_bits.setdefault(self.root(f"{name}[{i}]"), []).append((name, i))
            else:
                self.port_bits.setdefault(self.root(name), []).append((name, None))

    def root(self, net):
        path = []
        while self.parent.get(net, net) != net:
            path.append(net)
            net = self.parent[net]
        for step in path:
            self.parent[step] = net
        return net

    def join(self, a, b):
        a, b = self.root(a), self.root(b)
        if a != b:
            if a.startswith("const"):
                a, b = b, a
            self.parent[a] = b

    def output_net(self, instance, pin, position=None):
        bits = instance.pins.get(pin, [])
        if not bits:
            return None
        if position is None:
            return self.root(bits[0])
        return self.root(bits[len(bits) - 1 - position])

    def reached(self, net):
        """Scan loads that a net reaches through buffers and inverters."""
        found = []
        seen = set()
        queue = [(net, 0)]
        while queue:
            net, inversions = queue.pop(0)
            if net in seen:
                continue
            seen.add(net)
            for instance, pin, position in self.loads.get(net, []):
                if position is not None:
                    if pin == "scan_in":
                        found.append(("tile", instance, position, inversions))
                elif REPEATER_CELL.match(instance.cell) and pin == "A":
                    output = self.output_net(instance, "Y")
                    if output is not None:
                        step = 1 if INVERTER_CELL.match(instance.cell) else 0
                        queue.append((output, inversions + step))
                elif SCAN_CELL.match(instance.cell) and pin == "SI":
                    found.append(("flop", instance, None, inversions))
            for name, bit in self.port_bits.get(net, []):
                if name == "scan_out":
                    found.append(("port", None, bit, inversions))
        return found


def storage_flops(module):
    return [i for i in module.instances if STORAGE_CELL.match(i.cell)]


def trace(module, modules, summaries, allowed):
    """Follow every scan_in bit of a module to its scan_out bit."""
    nets = Nets(module, modules)
    width = module.ranges.get("scan_in")
    if "scan_in" not in module.ports or width is None:
        raise NetlistError(f"{module.name} has no scan_in bus")
    high, low = width
    chains = []
    on_chain = set()
    used_tile_chains = set()
    for bit in range(min(high, low), max(high, low) + 1):
        net = nets.root(f"scan_in[{bit}]")
        length = 0
        parity = 0
        order = []
        fault = None
        while fault is None:
            found = nets.reached(net)
            if len(found) != 1:
                fault = (f"stops after {length} flops" if not found
                         else f"forks after {length} flops into {len(found)} loads")
                break
            kind, instance, position, inversions = found[0]
            parity += inversions
            if kind == "port":
                if position != bit:
                    fault = f"ends at scan_out[{position}]"
                break
            if kind == "flop":
                if instance.name in on_chain:
                    fault = f"meets {instance.name} a second time"
                    break
                on_chain.add(instance.name)
                order.append(instance)
                length += 1
                parity += 1
                net = nets.output_net(instance, "QN")
                if net is None:
                    fault = f"stops at the unconnected output of {instance.name}"
                continue
            summary = summaries.get(instance.cell)
            key = (instance.name, position)
            if summary is None:
                fault = f"enters {instance.name} ({instance.cell}), which was not traced"
            elif key in used_tile_chains:
                fault = f"enters chain {position} of {instance.name} a second time"
            elif summary["chains"][position]["fault"]:
                fault = f"enters chain {position} of {instance.name}, which is broken"
            if fault:
                break
            used_tile_chains.add(key)
            inner = summary["chains"][position]
            length += inner["length"]
            parity += inner["parity"]
            net = nets.output_net(instance, "scan_out", position)
            if net is None:
                fault = f"stops at scan_out[{position}] of {instance.name}"
        chains.append({"bit": bit, "length": length, "parity": parity % 2,
                       "order": order, "fault": fault})

    # Count storage cells that no chain reaches
    flops = storage_flops(module)
    kept = [f.name for f in flops if f.name not in on_chain and
            any(fnmatch.fnmatchcase(f.name, pattern) for pattern in allowed)]
    off = [f.name for f in flops if f.name not in on_chain and f.name not in kept]
    total = len(flops)
    off_count = len(off)
    kept_count = len(kept)
    kept_by_pattern = collections.Counter(
        next(pattern for pattern in allowed if fnmatch.fnmatchcase(name, pattern)) for name in kept)
    for instance in module.instances:
        summary = summaries.get(instance.cell)
        if summary is None:
            continue
        total += summary["flops"]
        off_count += summary["off"]
        kept_count += summary["kept_count"]
        kept_by_pattern.update(summary["kept_by_pattern"])
        for inner in summary["chains"]:
            if (instance.name, inner["bit"]) not in used_tile_chains:
                off_count += inner["length"]
    return {"chains": chains, "flops": total, "off": off_count, "off_names": off,
            "kept": kept, "kept_count": kept_count,
            "kept_by_pattern": kept_by_pattern, "nets": nets}


def break_copy(module, chains, kind, path):
    """Write a copy of the netlist with one chain cut."""
    chain = next((c for c in chains if len(c["order"]) >= 20), None)
    if chain is None:
        raise NetlistError("no chain of 20 flops or more to break")
    with open(module.path) as handle:
        text = handle.read()
    first, second = chain["order"][9], chain["order"][19]
    edits = []
    if kind == "swap":
        start_a, end_a = first.spans["SI"]
        start_b, end_b = second.spans["SI"]
        edits.append((start_a, end_a, text[start_b:end_b]))
        edits.append((start_b, end_b, text[start_a:end_a]))
        note = f"SI of {first.name} and {second.name} swapped on chain {chain['bit']}"
    else:
        start, end = first.spans["SI"]
        edits.append((start, end, "1'b0"))
        note = f"SI of {first.name} tied low on chain {chain['bit']}"
    for start, end, value in sorted(edits, reverse=True):
        text = text[:start] + value + text[end:]
    with open(path, "w") as handle:
        handle.write(f"// Scan test copy of {module.path}: {note}\n")
        handle.write(text)
    return note


def main():
    parser = argparse.ArgumentParser(description="Trace the scan chains of a gate-level netlist")
    parser.add_argument("--top", required=True, help="module whose chains are traced")
    parser.add_argument("--netlist", action="append", required=True, help="netlist file, repeated for a hierarchy")
    parser.add_argument("--allow", action="append", default=[], help="instance pattern allowed off the chains, at every level")
    parser.add_argument("--lengths", required=True, help="file written with chain, length and polarity")
    parser.add_argument("--break", dest="break_kind", choices=["swap", "tie"], help="also write a copy with one chain cut")
    parser.add_argument("--broken-copy", help="file for the cut copy")
    arguments = parser.parse_args()

    # Read every netlist
    modules = {}
    for path in arguments.netlist:
        print(f"reading {path}", flush=True)
        for module in Parser(path).modules():
            if module.name in modules:
                raise NetlistError(f"module {module.name} is defined twice")
            modules[module.name] = module
    if arguments.top not in modules:
        raise NetlistError(f"no module {arguments.top} in {' '.join(arguments.netlist)}")

    # Trace the modules below the top first
    summaries = {}
    top = modules[arguments.top]
    below = {i.cell for i in top.instances if i.cell in modules}
    for name in sorted(below):
        result = trace(modules[name], modules, {}, arguments.allow)
        summaries[name] = result
        count = sum(1 for i in top.instances if i.cell == name)
        print(f"{name}: {result['flops']} flops, {result['off']} off the chains, "
              f"{result['kept_count']} allowed off, {count} instances")
        for chain in result["chains"]:
            state = chain["fault"] or "complete"
            print(f"  {name} chain {chain['bit']}: {chain['length']} flops, "
                  f"{'inverting' if chain['parity'] else 'non-inverting'}, {state}")
    result = trace(top, modules, summaries, arguments.allow)

    # Report the chains of the top
    faults = 0
    print(f"{top.name}: {len(result['chains'])} chains")
    for chain in result["chains"]:
        state = chain["fault"] or "complete"
        if chain["fault"]:
            faults += 1
        print(f"  chain {chain['bit']}: {chain['length']} flops, "
              f"{'inverting' if chain['parity'] else 'non-inverting'}, {state}", flush=True)
    print(f"flops: {result['flops']}, on the chains: {result['flops'] - result['off'] - result['kept_count']}, "
          f"allowed off: {result['kept_count']}, off the chains: {result['off']}")
    for pattern, count in sorted(result["kept_by_pattern"].items()):
        print(f"  outside the chains as allowed: {count} flops named {pattern}")
    for name in result["kept"]:
        print(f"  allowed off the chains: {name}")
    for name in result["off_names"][:10]:
        print(f"  off the chains: {name}")

    # Write the lengths for the bench
    with open(arguments.lengths, "w") as handle:
        for chain in result["chains"]:
            handle.write(f"{chain['bit']} {chain['length']} {chain['parity']}\n")

    if arguments.break_kind:
        if not arguments.broken_copy:
            raise NetlistError("--break needs --broken-copy")
        own = [c for c in result["chains"] if c["order"]]
        print(f"broken copy {arguments.broken_copy}: "
              f"{break_copy(top, own, arguments.break_kind, arguments.broken_copy)}")

    if faults or result["off"]:
        print(f"TRACE FAIL: {faults} broken chains, {result['off']} flops off the chains")
        return 1
    print(f"TRACE PASS: {len(result['chains'])} chains, {result['flops'] - result['off'] - result['kept_count']} flops")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (NetlistError, OSError) as error:
        print(f"scan_chains: {error}")
        print("TRACE FAIL")
        sys.exit(1)
