#!/usr/bin/env python3
# Leakage split of the idle power check

import argparse
import collections
import fnmatch
import io
import re
import sys

WINDOWS = ("viterbi", "turbo", "idle")
LEVELS = ("fec_tile", "fec_array")
NUMBER = r"[-+]?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?"
INSTANCE_LINE = re.compile(r"^\s*({0})\s+({0})\s+({0})\s+({0})\s+(\S+)$".format(NUMBER))
INSTANCE_HEADER = (re.compile(r"^\s*Internal\s+Switching\s+Leakage\s+Total$"),
                   re.compile(r"^\s*Power\s+Power\s+Power\s+Power \(Watts\)$"),
                   re.compile(r"^-+$"))
THRESHOLD = re.compile(r"_ASAP7_75t_(R|L|SL)$")
FLAVOURS = ("R", "L", "SL")
CLASSES = ("registers", "clock tree", "hold", "tie", "spares", "fill, tap, decap", "combinational")
RELATIVE_TOLERANCE = 1e-5


class Failure(Exception):
    pass


def fail(message):
    raise Failure(message)


def read_lines(path):
    try:
        with open(path) as handle:
            return handle.read().splitlines()
    except OSError as error:
        fail(f"missing input {path} ({error.strerror})")


# Read one level's figures: scope, window, group and three powers in W
def read_figures(path):
    figures = collections.defaultdict(dict)
    scopes = []
    for number, line in enumerate(read_lines(path), 1):
        fields = line.split()
        if len(fields) != 6 or fields[1] not in WINDOWS:
            fail(f"unparsed line {path}:{number}: {line}")
        try:
            values = [float(value) for value in fields[3:]]
        except ValueError:
            fail(f"unparsed line {path}:{number}: {line}")
        scope, window, group = fields[:3]
        if scope not in scopes:
            scopes.append(scope)
        figures[scope, window][group] = values
    if not scopes:
        fail(f"no figures in {path}")
    return scopes, figures


# Read the per-instance power report of one window: name to leakage in W
def read_instances(path):
    lines = read_lines(path)
    leakage = {}
    for number, line in enumerate(lines, 1):
        if number <= len(INSTANCE_HEADER):
            if not INSTANCE_HEADER[number - 1].match(line):
                fail(f"unparsed header line {path}:{number}: {line}")
            continue
        if not line.strip():
            continue
        match = INSTANCE_LINE.match(line)
        if not match:
            fail(f"unparsed line {path}:{number}: {line}")
        name = re.sub(r"\\(.)", r"\1", match.group(5))
        if name in leakage:
            fail(f"{path}:{number}: {name} is listed twice")
        leakage[name] = float(match.group(3))
    if not leakage:
        fail(f"no instances in {path}")
    return leakage


# Read the cell table that the power session writes
def read_cells(path):
    ports = []
    cells = {}
    current = None
    for number, line in enumerate(read_lines(path), 1):
        fields = line.split("\t")
        if fields[0] == "port" and len(fields) == 4 and fields[2] in ("input", "output", "bidirect"):
            ports.append((fields[1], fields[2], fields[3]))
        elif fields[0] == "cell" and len(fields) == 4 and fields[3] in ("register", "clock", "other"):
            if fields[1] in cells:
                fail(f"{path}:{number}: cell {fields[1]} is listed twice")
            current = {"master": fields[2], "role": fields[3], "pins": []}
            cells[fields[1]] = current
        elif (fields[0] == "pin" and len(fields) == 5 and current is not None
              and fields[2] in ("input", "output", "bidirect", "internal") and fields[4] in ("clock", "data")):
            current["pins"].append((fields[1], fields[2], fields[3], fields[4]))
        else:
            fail(f"unparsed line {path}:{number}: {line}")
    if not cells:
        fail(f"no cells in {path}")
    return ports, cells


# Read the level rows and the full-load window from idle_power.rpt
def read_verdict_report(path):
    rows = {}
    full = None
    for line in read_lines(path):
        fields = line.split()
        if len(fields) == 6 and fields[0] in ("tiles", "top", "whole") and fields[1] in WINDOWS:
            rows[fields[0], fields[1]] = float(fields[4])
        match = re.match(r"^Full load is the (\w+) window", line)
        if match:
            full = match.group(1)
    if full not in ("viterbi", "turbo"):
        fail(f"no full-load window in {path}")
    for level in ("tiles", "top", "whole"):
        for window in WINDOWS:
            if (level, window) not in rows:
                fail(f"no {level} {window} row in {path}")
    return rows, full


# Sort a cell into its class; fill, tap and decap have no power model in the kit
def cell_class(name, cell):
    master = cell["master"]
    if re.match(r"^(FILLER|TAPCELL|DECAP)", master):
        return "fill, tap, decap"
    if name.startswith("spare_"):
        return "spares"
    if cell["role"] == "register":
        return "registers"
    if cell["role"] == "clock" and re.match(r"^(BUF|INV|CKINV|HB|ICG)", master):
        return "clock tree"
    if re.match(r"^hold\d+$", name):
        return "hold"
    if re.match(r"^TIE(HI|LO)", master):
        return "tie"
    return "combinational"


def close(value, reference):
    return abs(value - reference) <= RELATIVE_TOLERANCE * abs(reference) + 1e-12


# Unit of a register, SRAM or clock gate from the first u_ level of its name
def named_unit(name, units, own):
    for part in name.split("."):
        if re.match(r"^u_\w+$", part):
            if part not in units:
                fail(f"{name} names unit {part}, which the tile's RTL does not instantiate")
            return part
    return own


# Give every combinational cell the unit of the registers its output reaches
# first, by a walk back from the data pins of registers, SRAMs and clock gates
def assign_units(cells, classes, ports, units, own):
    driver = {}
    for name, cell in cells.items():
        for pin, direction, net, kind in cell["pins"]:
            if direction == "output" and net != "-":
                driver[net] = name
    walkable = {name for name, kind in classes.items() if kind in ("combinational", "hold", "tie")}
    unit = {}
    votes = collections.defaultdict(collections.Counter)
    for name, cell in cells.items():
        kind = classes[name]
        if kind == "macro" or kind == "registers" or (kind == "clock tree" and cell["master"].startswith("ICG")):
            owner = named_unit(name, units, own)
            unit[name] = owner
            for pin, direction, net, flag in cell["pins"]:
                if direction == "input" and flag == "data" and driver.get(net) in walkable:
                    votes[driver[net]][owner] += 1
        elif kind == "clock tree":
            unit[name] = "clock tree"
        elif kind == "spares":
            unit[name] = "spares"

    # Take the nearest unit level by level, then the unit with more loads, then the first name
    while votes:
        reached = {}
        for name, counts in votes.items():
            if name not in unit:
                reached[name] = min(counts, key=lambda owner: (-counts[owner], owner))
        unit.update(reached)
        votes = collections.defaultdict(collections.Counter)
        for name, owner in reached.items():
            for pin, direction, net, flag in cells[name]["pins"]:
                source = driver.get(net)
                if direction == "input" and source in walkable and source not in unit:
                    votes[source][owner] += 1

    # Give the cells that reach only output ports to the ports
    frontier = [driver[net] for port, direction, net in ports if direction == "output" and driver.get(net) in walkable]
    while frontier:
        following = []
        for name in frontier:
            if name in unit:
                continue
            unit[name] = "ports"
            for pin, direction, net, flag in cells[name]["pins"]:
                source = driver.get(net)
                if direction == "input" and source in walkable and source not in unit:
                    following.append(source)
        frontier = following
    for name in walkable:
        unit.setdefault(name, "unreached")
    return unit


def parse_arguments():
    parser = argparse.ArgumentParser(description="Split the standard-cell leakage of the idle power check")
    parser.add_argument("--power", required=True, help="folder of the idle power check")
    parser.add_argument("--tile-rtl", required=True, help="RTL of the tile, for its unit names")
    parser.add_argument("--out", required=True, help="report to write")
    parser.add_argument("--swaps", help="list of the tile's threshold-voltage swaps, to count by unit")
    parser.add_argument("--macros", nargs="+", default=["fakeram*", "fec_tile"],
                        help="masters of macros, left out of every figure")
    return parser.parse_args()


def split(arguments, out):
    power = arguments.power
    report_rows, full = read_verdict_report(f"{power}/idle_power.rpt")
    shown = ("idle", full)
    rtl_text = "\n".join(read_lines(arguments.tile_rtl))
    units = re.findall(r"^\s*(?:\)|[A-Za-z_]\w*)\s+(u_\w+)\s*\(", rtl_text, re.M)
    if not units:
        fail(f"no u_ instances in {arguments.tile_rtl}")

    levels = {}
    failures = []
    for level in LEVELS:
        scopes, figures = read_figures(f"{power}/{level}.figures")
        ports, cells = read_cells(f"{power}/reports/{level}.cells.txt")
        first = scopes[0]
        leakage = {window: read_instances(f"{power}/reports/{level}.{window}.instances.rpt") for window in WINDOWS}

        # Match the instances of each window with the cell table
        for window in WINDOWS:
            missing = sorted(set(cells) - set(leakage[window]))
            extra = sorted(set(leakage[window]) - set(cells))
            if missing or extra:
                fail(f"{level} {window}: {len(missing)} cells lack power ({missing[:3]}), "
                     f"{len(extra)} powers lack a cell ({extra[:3]})")

        classes = {}
        for name, cell in cells.items():
            if any(fnmatch.fnmatchcase(cell["master"], pattern) for pattern in arguments.macros):
                classes[name] = "macro"
            else:
                classes[name] = cell_class(name, cell)
        standard = [name for name in cells if classes[name] != "macro"]

        # Hold the instance sums to the figures of the first scope
        totals = {}
        for window in WINDOWS:
            groups = figures.get((first, window))
            if not groups or any(group not in groups for group in ("Sequential", "Combinational", "Clock", "Macro")):
                fail(f"{level}: no {window} figures of {first}")
            expected = sum(groups[group][2] for group in ("Sequential", "Combinational", "Clock"))
            found = sum(leakage[window][name] for name in standard)
            macros = sum(leakage[window][name] for name in cells if classes[name] == "macro")
            if not close(found, expected):
                failures.append(f"{level} {window}: the cells' leakage sums to {found * 1e3:.6f} mW, "
                                f"the level's is {expected * 1e3:.6f} mW")
            if not close(macros, groups["Macro"][2]):
                failures.append(f"{level} {window}: the macros' leakage sums to {macros * 1e3:.6f} mW, "
                                f"the Macro group's is {groups['Macro'][2] * 1e3:.6f} mW")
            totals[window] = expected

        # Check the clock rule against the names of the tree builder and the clock gates
        tree_named = [name for name, cell in cells.items() if classes[name] != "spares"
                      and (re.match(r"^(clkbuf_|clkload)", name) or cell["master"].startswith("ICG"))]
        outside = [name for name in tree_named if classes[name] != "clock tree"]
        if outside:
            failures.append(f"{level}: {len(outside)} clkbuf_*, clkload* or ICG cells are not on clock nets, "
                            f"such as {outside[:3]}")
        odd_drivers = [name for name, cell in cells.items()
                       if cell["role"] == "clock" and classes[name] not in ("clock tree", "spares")]

        unit = {}
        if level == "fec_tile":
            unit = assign_units(cells, classes, ports, units, "fec_tile")

        levels[level] = {"first": first, "scopes": scopes, "figures": figures, "cells": cells, "classes": classes,
                         "standard": standard, "leakage": leakage, "totals": totals, "tree_named": tree_named,
                         "odd_drivers": odd_drivers, "unit": unit}

    # Add up a level's leakage in one window, as idle_power.rpt does
    def level_sum(level, window, scopes=None):
        total = 0.0
        for (scope, name), groups in levels[level]["figures"].items():
            if name == window and (scopes is None or scope in scopes):
                total += sum(groups[group][2] for group in ("Sequential", "Combinational", "Clock"))
        return total * 1e3

    rows = {}
    for window in WINDOWS:
        rows["one tile", window] = level_sum("fec_tile", window, [levels["fec_tile"]["first"]])
        rows["four tiles", window] = level_sum("fec_tile", window)
        rows["top", window] = level_sum("fec_array", window)
        rows["whole", window] = rows["four tiles", window] + rows["top", window]
        for mine, theirs in (("four tiles", "tiles"), ("top", "top"), ("whole", "whole")):
            if abs(rows[mine, window] - report_rows[theirs, window]) > 0.0005 + 1e-9:
                failures.append(f"{mine} {window}: leakage {rows[mine, window]:.4f} mW here, "
                                f"{report_rows[theirs, window]:.3f} mW in idle_power.rpt")
    tile_count = len(levels["fec_tile"]["scopes"])
    if tile_count != 4:
        failures.append(f"{tile_count} tile scopes in the figures, where the array has 4")

    print("Standard-cell leakage at SS, 0.63 V, 100 C (mW), SRAMs and tile instances left out", file=out)
    print(f"One tile is {levels['fec_tile']['first'].split('/')[-1]}, the top is its own cells", file=out)
    print("", file=out)
    print(f"{'level':<12} {'viterbi':>9} {'turbo':>9} {'idle':>9}", file=out)
    for row in ("one tile", "four tiles", "top", "whole"):
        print(f"{row:<12} " + " ".join(f"{rows[row, window]:9.3f}" for window in WINDOWS), file=out)
    print("", file=out)
    print(f"The splits below take the idle window and the {full} window, the full load of idle_power.rpt.", file=out)
    print("Fill and tap cells have no power model in the kit, so only the class tables count them.", file=out)

    # Tabulate cells and leakage of one level under a key function
    def table(level, title, keys, key_of, extra=None):
        data = levels[level]
        counts = collections.Counter()
        sums = {window: collections.Counter() for window in shown}
        registers = collections.Counter()
        for name in data["standard"]:
            key = key_of(name)
            if key is None:
                continue
            counts[key] += 1
            if data["classes"][name] == "registers":
                registers[key] += 1
            for window in shown:
                sums[window][key] += data["leakage"][window][name] * 1e3
        order = list(keys) + sorted(key for key in counts if key not in keys)
        print("", file=out)
        print(title, file=out)
        head = f"{'':<18} {'cells':>7}" + (f" {'registers':>9}" if extra else "")
        head += f" {'idle':>9} {'share':>7} {full:>9} {'share':>7}"
        print(head, file=out)
        for key in order:
            if key not in counts and key not in keys:
                continue
            line = f"{key:<18} {counts[key]:7d}" + (f" {registers[key]:9d}" if extra else "")
            for window in shown:
                share = 100 * sums[window][key] / data["totals"][window] / 1e3 if data["totals"][window] else 0
                line += f" {sums[window][key]:9.4f} {share:6.2f}%"
            print(line, file=out)
        line = f"{'all':<18} {sum(counts.values()):7d}" + (f" {sum(registers.values()):9d}" if extra else "")
        for window in shown:
            line += f" {sum(sums[window].values()):9.4f} {'':>7}"
        print(line, file=out)
        return counts, sums

    # Hold every table to the level's leakage
    def check_sum(level, title, sums, counted):
        data = levels[level]
        rest = [name for name in data["standard"] if name not in counted]
        for window in shown:
            found = sum(sums[window].values()) / 1e3 + sum(data["leakage"][window][name] for name in rest)
            if not close(found, data["totals"][window]):
                failures.append(f"{level} {title} {window}: the rows sum to {found * 1e3:.6f} mW, "
                                f"the level's leakage is {data['totals'][window] * 1e3:.6f} mW")

    for level, label in (("fec_tile", "tile"), ("fec_array", "top")):
        data = levels[level]
        logic = {name for name in data["standard"] if data["classes"][name] != "fill, tap, decap"}
        print("", file=out)
        print(f"== {label} ({data['first'].split('/')[-1]}), {len(logic)} standard cells besides fill and tap", file=out)

        def flavour(name, data=data, logic=logic):
            if name not in logic:
                return None
            match = THRESHOLD.search(data["cells"][name]["master"])
            if not match:
                failures.append(f"{level}: {name} is a {data['cells'][name]['master']}, "
                                "with no threshold-voltage suffix")
                return "none"
            return match.group(1)

        counts, sums = table(level, "By threshold voltage (suffix of the cell name)", FLAVOURS, flavour)
        check_sum(level, "threshold voltage", sums, logic)

        counts, sums = table(level, "By cell class (registers: flip-flops and latches, scan flops included; clock tree: "
                             "buffers, inverters and clock gates\nwhose output drives a clock net; hold: cells named "
                             "hold1, hold2 and so on; combinational: all other cells)",
                             CLASSES, lambda name, data=data: data["classes"][name])
        check_sum(level, "class", sums, set(data["standard"]))

        # Name the fill, tap and decap cells that the netlist holds
        kinds = collections.Counter()
        for name in data["standard"]:
            if data["classes"][name] == "fill, tap, decap":
                kinds[re.match(r"^(FILLER|TAPCELL|DECAP)", data["cells"][name]["master"]).group(1)] += 1
        present = ", ".join(f"{kinds[kind]} {kind}" for kind in ("FILLER", "TAPCELL", "DECAP") if kinds[kind])
        absent = ", ".join(kind for kind in ("FILLER", "TAPCELL", "DECAP") if not kinds[kind])
        print(f"Fill, tap, decap: {present or 'none'}; absent: {absent or 'none'}", file=out)

        # Compare the clock tree with the names of its cells
        tree = [name for name in data["standard"] if data["classes"][name] == "clock tree"]
        prefixes = collections.Counter()
        for name in tree:
            if re.match(r"^(clkbuf_|clkload)", name):
                prefixes["clkbuf_* or clkload*"] += 1
            elif data["cells"][name]["master"].startswith("ICG"):
                prefixes["ICG*"] += 1
            else:
                prefixes[re.match(r"^[A-Za-z]*", name).group(0) + "*"] += 1
        print(f"Clock tree: {len(tree)} cells drive clock nets, by name or master "
              + ", ".join(f"{prefix} {count}" for prefix, count in sorted(prefixes.items(), key=lambda item: -item[1]))
              + f"; all {len(data['tree_named'])} clkbuf_*, clkload* and ICG* cells are among them", file=out)
        if data["odd_drivers"]:
            print(f"Note: {len(data['odd_drivers'])} cells drive clock nets but are no buffer, inverter or clock gate, "
                  f"so they count as their own class: {data['odd_drivers'][:5]}", file=out)

        if level == "fec_tile":
            print("", file=out)
            print("By unit of the tile. A register, SRAM or clock gate belongs to the u_ instance of the tile's",
                  file=out)
            print("RTL in its name, the 16 u_pe of g_pe together, and the tile's own registers to fec_tile. Any",
                  file=out)
            print("other cell belongs to the unit of the registers that its output reaches first, by a walk back",
                  file=out)
            print("from their data pins through combinational cells (fewest cells crossed, then most loads, then",
                  file=out)
            print("first name), or to ports if it reaches output ports only. Clock buffers are a row of their own.",
                  file=out)
            rows_order = units + ["fec_tile", "clock tree", "ports", "unreached"]
            counts, sums = table(level, "Unit", rows_order,
                                 lambda name, data=data, logic=logic: data["unit"].get(name) if name in logic else None,
                                 extra=True)
            check_sum(level, "unit", sums, {name for name in logic if name in data["unit"]})
            if counts["unreached"]:
                print(f"Note: {counts['unreached']} cells reach neither a register nor an output port", file=out)
            if arguments.swaps:
                swapped_by_unit(arguments.swaps, data, rows_order, out)

    print("", file=out)
    return failures


def swapped_by_unit(path, data, rows_order, out):
    unit_of = {name.replace("\\", ""): unit for name, unit in data["unit"].items()}
    moves = collections.defaultdict(collections.Counter)
    for number, line in enumerate(read_lines(path), 1):
        match = re.match(r"^(?:\{(.+)\}|(\S+))\s+(\S+_ASAP7_75t_(?:R|L|SL))\s+(\S+_ASAP7_75t_(?:R|L|SL))\s*$", line)
        if not match:
            fail(f"unparsed line {path}:{number}: {line}")
        name = (match.group(1) or match.group(2)).replace("\\", "")
        if name not in unit_of:
            fail(f"{path}:{number}: {name} is no cell of the tile's units")
        move = f"{match.group(3).rsplit('_', 1)[1]} to {match.group(4).rsplit('_', 1)[1]}"
        moves[unit_of[name]][move] += 1
    kinds = ["SL to L", "SL to R", "L to R"]
    print("", file=out)
    print(f"Swapped cells by unit, from {path}", file=out)
    print(f"{'':16}" + "".join(f"{kind:>10}" for kind in kinds) + f"{'all':>10}", file=out)
    totals = collections.Counter()
    for unit in rows_order:
        if moves[unit]:
            print(f"{unit:16}" + "".join(f"{moves[unit][kind]:>10}" for kind in kinds)
                  + f"{sum(moves[unit].values()):>10}", file=out)
            totals.update(moves[unit])
    print(f"{'all':16}" + "".join(f"{totals[kind]:>10}" for kind in kinds) + f"{sum(totals.values()):>10}", file=out)


def main():
    arguments = parse_arguments()
    out = io.StringIO()
    try:
        failures = split(arguments, out)
    except Failure as failure:
        failures = [str(failure)]
    for message in failures:
        print(f"FAIL  {message}", file=out)
    if not failures:
        print("PASS  leakage split: every table sums to its level's leakage, and the levels agree with idle_power.rpt",
              file=out)
    text = out.getvalue()
    try:
        with open(arguments.out, "w") as handle:
            handle.write(text)
    except OSError as error:
        text += f"FAIL  cannot write {arguments.out} ({error.strerror})\n"
        failures.append(error.strerror)
    sys.stdout.write(text)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
