#!/usr/bin/env python3
# Leakage by input state in the power windows

import argparse
import collections
import gzip
import io
import itertools
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import leakage_split  # noqa: E402

LEVELS = (("fec_tile", "tile"), ("fec_array", "top"))
SAIF_NET = re.compile(r"^\((\S+) \(T0 (\d+)\) \(T1 (\d+)\) \(TX (\d+)\) \(TC (\d+)\)\)$")
LIBRARY_READ = re.compile(r"^read (\S+\.lib(?:\.gz)?) ")
FLAVOUR = re.compile(r"_ASAP7_75t_(R|L|SL)$")
DRIVE = re.compile(r"x(?:p\d+|\d+(?:p\d+)?)f?$")
MODEL_TOLERANCE = 1e-3
FAMILIES_SHOWN = 12
STATE_FAMILIES = 5
STATES_SHOWN = 8


class Failure(Exception):
    pass


def fail(message):
    raise Failure(message)


def family_of(master):
    return DRIVE.sub("", FLAVOUR.sub("", master))


# Parse a Liberty expression of !, *, + and brackets into a tree
def parse_expression(text):
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!*+()]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1] if position <= len(tokens) else None

    def sum_of():
        terms = [product_of()]
        while peek() == "+":
            take()
            terms.append(product_of())
        return terms[0] if len(terms) == 1 else ("or", terms)

    def product_of():
        factors = [factor()]
        while peek() not in (None, "+", ")"):
            if peek() == "*":
                take()
            factors.append(factor())
        return factors[0] if len(factors) == 1 else ("and", factors)

    def factor():
        token = take()
        if token == "!":
            return ("not", factor())
        if token == "(":
            inner = sum_of()
            if take() != ")":
                fail(f"unbalanced expression {text}")
            return inner
        if token in ("0", "1"):
            return ("constant", token == "1")
        if token in (None, "*", "+", ")"):
            fail(f"unparsed expression {text}")
        return ("pin", token)

    tree = sum_of()
    if position != len(tokens):
        fail(f"unparsed expression {text}")
    return tree


def names_in(tree):
    if tree[0] == "constant":
        return set()
    if tree[0] == "pin":
        return {tree[1]}
    if tree[0] == "not":
        return names_in(tree[1])
    return set().union(*(names_in(part) for part in tree[1]))


def evaluate(tree, values):
    kind = tree[0]
    if kind == "constant":
        return tree[1]
    if kind == "pin":
        return values[tree[1]]
    if kind == "not":
        return not evaluate(tree[1], values)
    if kind == "and":
        return all(evaluate(part, values) for part in tree[1])
    return any(evaluate(part, values) for part in tree[1])


# Probability of an expression with every pin independent, as the power tool takes it
def probability(tree, duty):
    kind = tree[0]
    if kind == "constant":
        return 1.0 if tree[1] else 0.0
    if kind == "pin":
        return duty[tree[1]]
    if kind == "not":
        return 1.0 - probability(tree[1], duty)
    if kind == "and":
        result = 1.0
        for part in tree[1]:
            result *= probability(part, duty)
        return result
    result = 0.0
    for part in tree[1]:
        value = probability(part, duty)
        result = result + value - result * value
    return result


# Read the leakage groups, pins and functions of every cell in the Liberty files
def read_liberty(paths, wanted):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        try:
            with opener(path, "rt") as handle:
                lines = handle.read().splitlines()
        except OSError as error:
            fail(f"missing Liberty file {path} ({error.strerror})")
        stack = []
        cell = None
        group = None
        for line in lines:
            text = line.strip()
            match = re.match(r"^(\w+)\s*\(([^)]*)\)\s*\{", text)

            # Skip a statetable, whose rows run over lines that end in a backslash
            if match and match.group(1) == "statetable":
                stack.append("statetable")
                continue
            if match:
                kind, name = match.group(1), match.group(2).strip().strip('"')
                stack.append(kind)
                if kind == "cell" and len(stack) == 2:
                    cell = None
                    if name in wanted:
                        cell = cells[name] = {"leakage": [], "pins": {}, "sequential": False}
                elif cell is not None and len(stack) == 3:
                    if kind == "leakage_power":
                        group = {"value": None, "when": None, "pg": None}
                        cell["leakage"].append(group)
                    elif kind == "pin":
                        group = {"direction": None, "function": None}
                        cell["pins"][name] = group
                    elif kind in ("ff", "latch"):
                        cell["sequential"] = True
                        group = None
                    else:
                        group = None
                if text.endswith("}"):
                    stack.pop()
                continue
            if text.startswith("}") or (stack and stack[-1] == "statetable" and text.endswith("}")):
                if stack:
                    stack.pop()
                if len(stack) < 3:
                    group = None
                continue
            if cell is None or group is None or len(stack) != 3:
                continue
            match = re.match(r'^(\w+)\s*:\s*"?([^";]*)"?\s*;', text)
            if not match:
                continue
            key, value = match.group(1), match.group(2).strip()
            if stack[-1] == "leakage_power":
                if key == "value":
                    group["value"] = float(value)
                elif key == "when":
                    group["when"] = value
                elif key == "related_pg_pin":
                    group["pg"] = value
            elif stack[-1] == "pin" and key in ("direction", "function"):
                group[key] = value
    missing = sorted(set(wanted) - set(cells))
    if missing:
        fail(f"{len(missing)} masters have no Liberty cell, such as {missing[:3]}")
    return {name: build_model(name, cell) for name, cell in cells.items()}


# Prepare one master: its conditional groups, its state average, and its
# leakage for every state of its inputs and held outputs
def build_model(name, cell):
    groups = []
    average = None
    for group in cell["leakage"]:
        if group["value"] is None or group["pg"] == "VSS":
            continue
        if group["when"] is None:
            average = group["value"]
        else:
            groups.append((parse_expression(group["when"]), group["when"], group["value"]))
    pins = cell["pins"]
    inputs = sorted(pin for pin, data in pins.items() if data["direction"] == "input")
    derived = {}
    for pin, data in pins.items():
        if data["direction"] == "output" and data["function"]:
            tree = parse_expression(data["function"])
            if names_in(tree) <= set(inputs):
                derived[pin] = tree
    held = sorted(pin for pin, data in pins.items() if data["direction"] == "output" and pin not in derived)
    variables = inputs + held
    table = []
    uncovered = 0
    if groups:
        for bits in itertools.product((False, True), repeat=len(variables)):
            values = dict(zip(variables, bits))
            for pin, tree in derived.items():
                values[pin] = evaluate(tree, values)
            matched = [value for tree, _, value in groups if evaluate(tree, values)]
            if not matched:
                uncovered += 1
            table.append(sum(matched) if matched else (average or 0.0))
    if average is None and groups:
        average = sum(table) / len(table)
    return {"name": name, "groups": groups, "average": average or 0.0, "variables": variables,
            "derived": derived, "table": table, "uncovered": uncovered, "pins": pins}


# Read the duty and toggle count of each net of one scope from a SAIF file
def read_saif(path, scope):
    wanted = scope.split("/")[1:]
    nets = {}
    path_now = []
    kinds = []
    duration = 0
    try:
        handle = open(path)
    except OSError as error:
        fail(f"missing SAIF file {path} ({error.strerror})")
    with handle:
        for line in handle:
            match = SAIF_NET.match(line)
            if match:
                if path_now[1:] == wanted:
                    nets[match.group(1).replace("\\", "")] = (int(match.group(3)), int(match.group(4)),
                                                              int(match.group(5)))
                continue
            text = line.strip()
            match = re.match(r"^\(INSTANCE (\S+)$", text)
            if match:
                kinds.append("instance")
                path_now.append(match.group(1).replace("\\", ""))
            elif text == "(NET":
                kinds.append("net")
            elif text == ")":
                if kinds and kinds.pop() == "instance":
                    path_now.pop()
            else:
                match = re.match(r"^\(DURATION (\d+)\)$", text)
                if match:
                    duration = int(match.group(1))
    if not nets or not duration:
        fail(f"no nets of {scope} or no duration in {path}")
    return {name: (high / duration, unknown / duration, toggles) for name, (high, unknown, toggles) in nets.items()}


# Duty of every pin of a cell, with unconnected outputs taken from their function
def pin_duties(cell, model, activity):
    duty = {}
    missing = 0
    for pin, direction, net, kind in cell["pins"]:
        if net != "-" and net in activity:
            duty[pin] = activity[net][0]
        elif direction == "input" or pin not in model["derived"]:
            duty[pin] = 0.5
            missing += 1
    for pin, tree in model["derived"].items():
        if pin not in duty:
            duty[pin] = probability(tree, duty)
    return duty, missing


# Leakage of one cell in pW: the power tool's way, with consistent outputs, and the state average
def cell_leakage(model, duty):
    tool = sum(value * probability(tree, duty) for tree, _, value in model["groups"])
    consistent = 0.0
    if model["table"]:
        weights = [1.0]
        for pin in model["variables"]:
            high = duty.get(pin, 0.5)
            weights = [weight * share for weight in weights for share in (1.0 - high, high)]
        consistent = sum(weight * value for weight, value in zip(weights, model["table"]))
    return tool, consistent


def state_of(model, duty):
    matched = [text for tree, text, _ in model["groups"] if probability(tree, duty) > 0.5]
    return matched[0] if len(matched) == 1 else "mixed"


def parse_arguments():
    parser = argparse.ArgumentParser(description="Split leakage by input state in the windows of the idle power check")
    parser.add_argument("--power", required=True, help="folder of a finished idle power check")
    parser.add_argument("--tile-rtl", default="rtl/fec_tile.sv", help="RTL of the tile, for its unit names")
    parser.add_argument("--load", default="viterbi", help="load window to compare with the idle window")
    parser.add_argument("--state", action="append", default=[], metavar="NAME=SAIF",
                        help="another static window of the same netlists, measured by the model alone")
    parser.add_argument("--out", required=True, help="report to write")
    return parser.parse_args()


def measure(arguments, out):
    power = arguments.power
    load = arguments.load
    windows = ("idle", load)
    extra = []
    for item in arguments.state:
        if "=" not in item:
            fail(f"--state {item} is not NAME=SAIF")
        extra.append(tuple(item.split("=", 1)))
    rtl_text = "\n".join(leakage_split.read_lines(arguments.tile_rtl))
    units = re.findall(r"^\s*(?:\)|[A-Za-z_]\w*)\s+(u_\w+)\s*\(", rtl_text, re.M)
    if not units:
        fail(f"no u_ instances in {arguments.tile_rtl}")
    failures = []

    # Take the Liberty files the power session read
    libraries = []
    for line in leakage_split.read_lines(f"{power}/logs/power_fec_tile.log"):
        match = LIBRARY_READ.match(line)
        if match and not os.path.basename(match.group(1)).startswith("fakeram"):
            libraries.append(match.group(1))
    if not libraries:
        fail(f"no Liberty files named in {power}/logs/power_fec_tile.log")
    print(f"reading {len(libraries)} Liberty files", flush=True)

    levels = {}
    masters = set()
    for level, _ in LEVELS:
        ports, cells = leakage_split.read_cells(f"{power}/reports/{level}.cells.txt")
        scopes, _ = leakage_split.read_figures(f"{power}/{level}.figures")
        classes = {}
        for name, cell in cells.items():
            if re.match(r"^(fakeram|fec_tile$)", cell["master"]):
                classes[name] = "macro"
            else:
                classes[name] = leakage_split.cell_class(name, cell)
        standard = [name for name in cells if classes[name] not in ("macro", "fill, tap, decap")]
        masters.update(cells[name]["master"] for name in standard)
        levels[level] = {"ports": ports, "cells": cells, "classes": classes, "standard": standard,
                         "scope": scopes[0], "scopes": scopes}
    models = read_liberty(libraries, masters)
    uncovered = sorted(name for name, model in models.items() if model["uncovered"])
    if uncovered:
        print(f"note: {len(uncovered)} masters have input states that no when names, such as {uncovered[:3]}",
              file=out)

    print("Standard-cell leakage at SS by input state (mW)", file=out)
    print("tool: the conditional tables weighted with every pin independent, as the power tool does", file=out)
    print("consistent: each output follows its inputs, inputs and held outputs independent", file=out)
    print("average: the state average of each cell (its leakage_power group without a when)", file=out)
    print("", file=out)
    sources = [(window, f"{power}/{window}.saif", True) for window in windows]
    sources += [(name, path, False) for name, path in extra]
    totals = collections.defaultdict(float)
    for level, label in LEVELS:
        data = levels[level]
        per_window = {}
        for window, path, reported in sources:
            for scope in data["scopes"]:
                print(f"measuring {scope} in the {window} window", flush=True)
                activity = read_saif(path, scope)
                static = sum(1 for _, _, toggles in activity.values() if toggles == 0) / len(activity)
                unknown = sum(share for _, share, _ in activity.values()) / len(activity)
                if unknown > 0.001:
                    failures.append(f"{scope} {window}: nets are unknown for {unknown * 100:.2f}% of the window")
                rows = {}
                unannotated = 0
                for name in data["standard"]:
                    cell = data["cells"][name]
                    model = models[cell["master"]]
                    duty, missing = pin_duties(cell, model, activity)
                    unannotated += missing
                    tool, consistent = cell_leakage(model, duty)
                    rows[name] = (tool, consistent, model["average"], duty)
                tool_sum = sum(row[0] for row in rows.values())
                consistent_sum = sum(row[1] for row in rows.values())
                totals[level, window, "tool"] += tool_sum * 1e-9
                totals[level, window, "consistent"] += consistent_sum * 1e-9
                line = (f"{scope.split('/')[-1]:<8} {window:<14} nets static {static * 100:5.1f}%"
                        f"  tool {tool_sum * 1e-9:.4f}  consistent {consistent_sum * 1e-9:.4f}")
                if unannotated:
                    line += f"  pins without activity {unannotated}"

                # Hold the model to the power tool's own report of the first instance
                if reported and scope == data["scope"]:
                    report = leakage_split.read_instances(f"{power}/reports/{level}.{window}.instances.rpt")
                    deviating = sum(1 for name in data["standard"] if abs(report[name] * 1e12 - rows[name][0])
                                    > MODEL_TOLERANCE * max(abs(report[name] * 1e12), 1.0))
                    report_sum = sum(report[name] for name in data["standard"]) * 1e12
                    line += f"  report {report_sum * 1e-9:.4f}  cells off the report {deviating}"
                    if abs(report_sum - tool_sum) > MODEL_TOLERANCE * report_sum or deviating > 0.001 * len(rows):
                        failures.append(f"{level} {window}: the model gives {tool_sum * 1e-9:.4f} mW, the report "
                                        f"{report_sum * 1e-9:.4f} mW, {deviating} cells differ by more than 0.1%")
                print(line, file=out)
                if scope == data["scope"]:
                    per_window[window] = rows
        levels[level]["per_window"] = per_window

    # Add up the levels as idle_power.rpt does
    columns = [(window, model) for window, _, _ in sources for model in ("tool", "consistent")]
    print("", file=out)
    print("Whole levels, every instance (mW)", file=out)
    print(f"{'level':<12}" + "".join(f" {window[:13] + (' tool' if model == 'tool' else ' cons.'):>19}"
                                     for window, model in columns), file=out)
    for row, parts in (("four tiles", ["fec_tile"]), ("top", ["fec_array"]), ("whole", ["fec_tile", "fec_array"])):
        print(f"{row:<12}" + "".join(f" {sum(totals[part, window, model] for part in parts):19.4f}"
                                     for window, model in columns), file=out)

    for level, label in LEVELS:
        write_level(out, level, label, levels[level], models, levels[level]["per_window"], windows,
                    [name for name, _ in extra], units)
    return failures


def write_level(out, level, label, data, models, per_window, windows, extra, units):
    idle, load = windows
    shown = [(idle, 0), (load, 0), (load, 1)] + [(name, 0) for name in extra]
    heads = [f"{idle} tool", f"{load} tool", f"{load} cons."] + [f"{name[:8]} tool" for name in extra]

    def tabulate(title, key_of, order=None, limit=None):
        sums = collections.defaultdict(lambda: [0.0] * (len(shown) + 1))
        counts = collections.Counter()
        for name in data["standard"]:
            key = key_of(name)
            if key is None:
                continue
            counts[key] += 1
            for index, (window, column) in enumerate(shown):
                sums[key][index] += per_window[window][name][column] * 1e-9
            sums[key][-1] += per_window[idle][name][2] * 1e-9
        keys = order or sorted(sums, key=lambda key: -(sums[key][0] - sums[key][1]))
        if limit:
            keys = keys[:limit]
        print("", file=out)
        print(title, file=out)
        print(f"{'':<22} {'cells':>6} " + " ".join(f"{head:>13}" for head in heads)
              + f" {'average':>9} {'idle-load':>10}", file=out)
        for key in keys:
            if key not in sums:
                continue
            values = sums[key]
            print(f"{key:<22} {counts[key]:6d} " + " ".join(f"{value:13.4f}" for value in values[:-1])
                  + f" {values[-1]:9.4f} {values[0] - values[1]:10.4f}", file=out)
        totals = [sum(sums[key][index] for key in sums) for index in range(len(shown) + 1)]
        if not limit:
            print(f"{'all':<22} {sum(counts.values()):6d} " + " ".join(f"{value:13.4f}" for value in totals[:-1])
                  + f" {totals[-1]:9.4f} {totals[0] - totals[1]:10.4f}", file=out)

    print("", file=out)
    print(f"== {label} ({data['scope'].split('/')[-1]}), {len(data['standard'])} cells with a power model", file=out)

    def class_key(name):
        kind = data["classes"][name]
        if kind == "combinational":
            return "combinational"
        return kind

    tabulate("By cell class", class_key)
    tabulate(f"Combinational cells by family, the {FAMILIES_SHOWN} with most idle leakage over the load window",
             lambda name: family_of(data["cells"][name]["master"])
             if data["classes"][name] == "combinational" else None, limit=FAMILIES_SHOWN)
    tabulate("Clock tree by family", lambda name: family_of(data["cells"][name]["master"])
             if data["classes"][name] == "clock tree" else None)
    tabulate("Registers by family", lambda name: family_of(data["cells"][name]["master"])
             if data["classes"][name] == "registers" else None)
    if level == "fec_tile":
        classes = dict(data["classes"])
        unit = leakage_split.assign_units(data["cells"], classes, data["ports"], units, "fec_tile")
        tabulate("By unit of the tile (as in leakage_split.rpt)",
                 lambda name: unit.get(name, "unassigned"), order=units + ["fec_tile", "clock tree", "ports"])

    # Show the held states of the families that gain most while idle
    gains = collections.Counter()
    for name in data["standard"]:
        gains[family_of(data["cells"][name]["master"])] += per_window[idle][name][0] - per_window[load][name][0]
    for family, gain in gains.most_common(STATE_FAMILIES):
        names = [name for name in data["standard"] if family_of(data["cells"][name]["master"]) == family]
        flavours = collections.Counter(FLAVOUR.search(data["cells"][name]["master"]).group(1) for name in names)
        sample = max(names, key=lambda name: (data["cells"][name]["master"].endswith("_SL"), name))
        model = models[data["cells"][sample]["master"]]
        print("", file=out)
        print(f"{family}: {len(names)} cells ({', '.join(f'{count} {kind}' for kind, count in flavours.most_common())}),"
              f" idle over {load} {gain * 1e-6:.2f} uW", file=out)
        print(f"  state table of {model['name']} (pW); cells held in each state while idle", file=out)
        held = collections.Counter(state_of(models[data["cells"][name]["master"]], per_window[idle][name][3])
                                   for name in names)
        values = [value for _, _, value in model["groups"]]
        print(f"  {'lowest state':<46} {min(values):10.0f}", file=out)
        print(f"  {'highest state':<46} {max(values):10.0f}", file=out)
        print(f"  {'state average':<46} {model['average']:10.0f}", file=out)
        listed = sorted((text for _, text, _ in model["groups"] if held[text]), key=lambda text: -held[text])
        for _, text, value in model["groups"]:
            if text in listed[:STATES_SHOWN]:
                print(f"  {text:<46} {value:10.0f} {held[text]:7d}", file=out)
        rest = sum(held[text] for text in listed[STATES_SHOWN:])
        if rest:
            print(f"  {'other states':<46} {'':10} {rest:7d}", file=out)
        if held["mixed"]:
            print(f"  {'not static':<46} {'':10} {held['mixed']:7d}", file=out)
        print(f"  pin        share at 1 idle   mean duty {load}", file=out)
        for pin in sorted(model["pins"]):
            idle_duties = [per_window[idle][name][3].get(pin) for name in names]
            load_duties = [per_window[load][name][3].get(pin) for name in names]
            if None in idle_duties or None in load_duties:
                continue
            print(f"  {pin:<10} {sum(idle_duties) / len(names):15.3f} {sum(load_duties) / len(names):17.3f}",
                  file=out)


def main():
    arguments = parse_arguments()
    out = io.StringIO()
    try:
        failures = measure(arguments, out)
    except (Failure, leakage_split.Failure) as failure:
        failures = [str(failure)]
    for message in failures:
        print(f"FAIL  {message}", file=out)
    if not failures:
        print("PASS  leakage states: the model gives the power tool's leakage of every cell in both windows", file=out)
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
