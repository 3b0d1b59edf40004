#!/usr/bin/env python3
"""Flat timing and link slacks of one release against an earlier one's."""

import argparse
import re
import sys
from pathlib import Path

RUNS = ("func_ss", "func_ff", "shift_ss", "shift_ff")
WORST = re.compile(r"^(?:PASS|FAIL)  (setup|hold): WNS ([-+][0-9.]+) ps")
LINK = re.compile(r"^\s+(u_tile\d+ -> u_tile\d+ link_\S+)\s+setup\s+([-+][0-9.]+) ps\s+hold\s+([-+][0-9.]+) ps")


def figures(folder):
    values = {}
    for run in RUNS:
        path = Path(folder) / f"flat_{run}.log"
        text = path.read_text()
        if not re.search(rf"^flat_timing: {run.replace('_', ' ')}, \d+ failed", text, re.M):
            raise ValueError(f"{path}: the run did not end")
        found = 0
        for line in text.splitlines():
            match = WORST.match(line)
            if match:
                values[f"{run} {match.group(1)}"] = float(match.group(2))
                found += 1
                continue
            match = LINK.match(line)
            if match:
                values[f"{run} {match.group(1)} setup"] = float(match.group(2))
                values[f"{run} {match.group(1)} hold"] = float(match.group(3))
                found += 1
        if found < 3:
            raise ValueError(f"{path}: {found} slack lines, too few to compare")
    return values


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--before", required=True, help="flat timing logs of the earlier release")
    parser.add_argument("--after", required=True, help="flat timing logs of the new release")
    parser.add_argument("--loss", type=float, default=0.1, help="largest loss allowed in ps")
    arguments = parser.parse_args()

    try:
        before = figures(arguments.before)
        after = figures(arguments.after)
    except (OSError, ValueError) as error:
        print(f"FAIL  {error}")
        return 1

    failed = 0
    for name in sorted(set(before) ^ set(after)):
        print(f"FAIL  {name} is in one release only")
        failed += 1
    for name in sorted(set(before) & set(after)):
        old, new = before[name], after[name]
        verdict = "PASS" if new >= old - arguments.loss else "FAIL"
        failed += verdict == "FAIL"
        if verdict == "FAIL" or "link" not in name:
            print(f"{verdict}  {name:<44} {old:+9.1f} -> {new:+9.1f} ps")
    links = sum(1 for name in set(before) & set(after) if "link" in name)
    print(f"{'PASS' if not failed else 'FAIL'}  {len(set(before) & set(after))} flat slacks compared "
          f"({links} of links), {failed} lost more than {arguments.loss} ps")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
