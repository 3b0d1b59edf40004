#!/usr/bin/env python3
"""Unit cell counts"""

import argparse
import re
import sys
from pathlib import Path

ROW = re.compile(r"^\s*(\d+)\s+([\d.]+)\s+(\S+)\s*$")


class CountError(Exception):
    pass


def read_counts(folder, boxes):
    results = folder / "results.rpt"
    usage = folder / "cells.rpt"
    for path in (results, usage):
        if not path.is_file():
            raise CountError(f"{path} is missing")

    # Take the totals from the results
    totals = {}
    for line in results.read_text().splitlines():
        words = line.split()
        if len(words) == 2 and words[0] in ("cells", "registers"):
            totals[words[0]] = int(words[1])
    for name in ("cells", "registers"):
        if name not in totals:
            raise CountError(f"{results} has no {name} line")

    # Count the boxes and check the total of the cell table
    box_count = 0
    table_total = None
    for line in usage.read_text().splitlines():
        match = ROW.match(line)
        if not match:
            continue
        count, name = int(match.group(1)), match.group(3)
        if name == "cells":
            table_total = count
        elif name in boxes:
            box_count += count
    if table_total is None:
        raise CountError(f"{usage} has no total line")
    if table_total != totals["cells"]:
        raise CountError(f"{usage} totals {table_total} cells, {results} {totals['cells']}")

    return {"cells": totals["cells"] - box_count, "registers": totals["registers"], "boxes": box_count}


def unit_name(module, parameters):
    words = [module]
    for parameter in parameters.split(","):
        if parameter and not parameter.startswith("PM_W="):
            words.append(parameter.lower().replace("=", "_"))
    return "_".join(words)


def main():
    parser = argparse.ArgumentParser(description="Table of the cells of each unit against its level")
    parser.add_argument("--folder", type=Path, required=True)
    parser.add_argument("--boxes", nargs="+", default=[])
    parser.add_argument("--report", type=Path)
    parser.add_argument("entries", nargs="+", help="LEVEL:MODULE:PARAMETERS:INSTANCES")
    args = parser.parse_args()
    boxes = set(args.boxes)

    # Read every unit and both flat levels
    rows = []
    levels = []
    try:
        for entry in args.entries:
            fields = entry.split(":")
            if len(fields) != 4 or not fields[3].isdigit():
                raise CountError(f"entry {entry} is not LEVEL:MODULE:PARAMETERS:INSTANCES")
            level, module, parameters, instances = fields[0], fields[1], fields[2], int(fields[3])
            unit = unit_name(module, parameters)
            counts = read_counts(args.folder / level / unit, boxes)
            rows.append((level, unit, instances, counts))
            if level not in levels:
                levels.append(level)
        flat = {level: read_counts(args.folder / level / "flat", boxes) for level in levels}
    except CountError as error:
        print(f"unit_counts: FAIL {error}", file=sys.stderr)
        return 1

    # Print the table of units
    lines = []
    header = ("Level", "Unit", "Instances", "Cells each", "Cells in level",
              "Registers each", "Registers in level", "Boxes in level")
    widths = (10, 24, 9, 10, 14, 14, 18, 14)

    def add(values):
        cells = []
        for index, (value, width) in enumerate(zip(values, widths)):
            text = f"{value:,}" if isinstance(value, int) else str(value)
            cells.append(text.ljust(width) if index < 2 else text.rjust(width))
        lines.append("  ".join(cells).rstrip())

    add(header)
    for level, unit, instances, counts in rows:
        add((level, unit, instances, counts["cells"], instances * counts["cells"],
             counts["registers"], instances * counts["registers"], instances * counts["boxes"]))
    lines.append("")

    # Compare the sum of each level's units with the flat level
    for level in levels:
        members = [row for row in rows if row[0] == level]
        cells = sum(row[2] * row[3]["cells"] for row in members)
        registers = sum(row[2] * row[3]["registers"] for row in members)
        boxes_sum = sum(row[2] * row[3]["boxes"] for row in members)
        whole = flat[level]
        difference = whole["cells"] - cells
        add((level, "sum of units", "", "", cells, "", registers, boxes_sum))
        add((level, "flat", "", "", whole["cells"], "", whole["registers"], whole["boxes"]))
        add((level, "flat minus units", "", "", difference, "", whole["registers"] - registers, ""))
        lines.append(f"{level}: flat is {difference / cells:+.1%} against the sum of its units")
        lines.append("")

    text = "\n".join(lines).rstrip() + "\n"
    print(text, end="")
    if args.report:
        args.report.write_text(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
