#!/usr/bin/env python3
"""Fan-in cones of named registers in a mapped netlist

Reads a flat netlist of kit cells, walks back from the D pins of the
registers whose names match the given patterns to register outputs and
ports, and writes the cone's cells and connections as Tcl lists that the
layout's ECO stage reads. Nets inside the cone are named by the netlist;
nets at its edge are named by the register or port that drives them.
"""

import argparse
import re
import sys


# Read the output pins of every macro in the LEF files
def output_pins(lef_files):
    outputs = {}
    for path in lef_files:
        macro = None
        pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    outputs.setdefault(macro, set())
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin and words[1] == "OUTPUT":
                    outputs[macro].add(pin)
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return outputs


# Parse instances, their pins and the module's ports
def parse_netlist(path):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    ports = {}
    for direction, width, names in re.findall(r"\b(input|output|inout)\s+(\[\d+:\d+\])?\s*([^;]+);", text):
        for name in names.split(","):
            name = name.strip()
            if width:
                high, low = map(int, width[1:-1].split(":"))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[f"{name}[{bit}]"] = direction
            else:
                ports[name] = direction
    if re.search(r"\bassign\b", text):
        sys.exit("eco_cone: the netlist has assign statements, which this script does not read")
    identifier = r"(?:\\\S+|[A-Za-z_][A-Za-z0-9_$]*)"
    instance_pattern = re.compile(r"^\s*(" + identifier + r")\s+(" + identifier + r")\s*\((.*?)\);", re.S | re.M)
    pin_pattern = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")
    instances = {}
    for master, name, body in instance_pattern.findall(text):
        if master in ("module", "input", "output", "wire", "inout"):
            continue
        pins = {}
        for pin, net in pin_pattern.findall(body):
            net = net.strip()
            if net.startswith("\\"):
                net = net[1:]
            net = net.replace(" ", "")
            pins[pin] = net
        instances[name.lstrip("\\")] = (master, pins)
    return ports, instances


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--registers", nargs="+", required=True, help="regular expressions of register names")
    parser.add_argument("--sequential", default=r"^(DFF|SDF|ICG|DHL|DLL|ASYNC|fakeram)")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    outputs = output_pins(arguments.lef)
    ports, instances = parse_netlist(arguments.netlist)
    sequential = re.compile(arguments.sequential)
    print(f"eco_cone: {len(instances)} instances, {len(ports)} port bits in {arguments.netlist}")

    # Find the driver of each net
    drivers = {}
    for name, (master, pins) in instances.items():
        if master not in outputs:
            sys.exit(f"eco_cone: no LEF macro {master} for {name}")
        for pin, net in pins.items():
            if pin in outputs[master]:
                if net in drivers:
                    sys.exit(f"eco_cone: net {net} has two drivers")
                drivers[net] = (name, pin)

    # Pick the endpoint registers
    patterns = [re.compile(pattern) for pattern in arguments.registers]
    endpoints = sorted(name for name, (master, _) in instances.items()
                       if sequential.match(master) and any(p.fullmatch(name) for p in patterns))
    if len(endpoints) == 0:
        sys.exit("eco_cone: no register matches the patterns")
    for pattern in patterns:
        if not any(pattern.fullmatch(name) for name in endpoints):
            sys.exit(f"eco_cone: no register matches {pattern.pattern}")
    print(f"eco_cone: {len(endpoints)} endpoint registers")

    # Walk back from the D pins to registers and ports
    cone = set()
    boundary = {}
    pending = [instances[name][1]["D"] for name in endpoints]
    seen = set()
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        if net in ports and ports[net] == "input":
            boundary[net] = ("port", net, "")
            continue
        if net not in drivers:
            sys.exit(f"eco_cone: net {net} has no driver")
        driver, pin = drivers[net]
        master, pins = instances[driver]
        if sequential.match(master):
            boundary[net] = ("register", driver, pin)
            continue
        cone.add(driver)
        for input_pin, input_net in pins.items():
            if input_pin not in outputs[master]:
                pending.append(input_net)

    # Write the cone as Tcl lists
    def braced(word):
        return "{" + word + "}"

    cone_nets = set()
    with open(arguments.out, "w") as out:
        out.write(f"# Cone of {len(endpoints)} registers in {arguments.netlist}, written by scripts/eco_cone.py\n")
        out.write("set cone_cells {\n")
        for name in sorted(cone):
            out.write(f"  {{{braced(name)} {instances[name][0]}}}\n")
        out.write("}\n")
        out.write("set cone_pins {\n")
        for name in sorted(cone):
            master, pins = instances[name]
            for pin, net in sorted(pins.items()):
                if net in boundary:
                    kind, source, source_pin = boundary[net]
                    out.write(f"  {{{braced(name)} {pin} {kind} {braced(source)} {braced(source_pin)}}}\n")
                else:
                    cone_nets.add(net)
                    out.write(f"  {{{braced(name)} {pin} net {braced(net)} {{}}}}\n")
        out.write("}\n")
        out.write("set cone_endpoints {\n")
        for name in endpoints:
            net = instances[name][1]["D"]
            if net in boundary:
                kind, source, source_pin = boundary[net]
                out.write(f"  {{{braced(name)} D {kind} {braced(source)} {braced(source_pin)}}}\n")
            else:
                out.write(f"  {{{braced(name)} D net {braced(net)} {{}}}}\n")
        out.write("}\n")

    registers = sorted({source for kind, source, _ in boundary.values() if kind == "register"})
    print(f"eco_cone: {len(cone)} cells, {len(cone_nets)} nets inside, "
          f"{len(boundary)} edge nets from {len(registers)} registers")
    for register in registers:
        print(f"  edge register {register}")


if __name__ == "__main__":
    main()
