#!/usr/bin/env python3
"""Worst slacks of one sign-off report against an earlier release's."""

import argparse
import json
import re
import sys

SLACK = re.compile(r"^(-?[0-9.eE+-]+) ns")


def slacks(path):
    with open(path) as handle:
        report = json.load(handle)
    items = report.get("checks", {}).get("slack", {}).get("items")
    if not items:
        raise ValueError(f"{path}: no items of the slack check")
    values = {}
    for item in items:
        kind = item["name"].split("/")[0]
        if kind not in ("setup", "hold", "output_setup", "output_hold", "input_setup", "input_hold"):
            continue
        match = SLACK.match(item["text"])
        if not match:
            raise ValueError(f"{path}: unparsed slack item {item['name']}: {item['text']}")
        values[item["name"]] = (float(match.group(1)) * 1000.0, item["text"].split(", ", 1)[-1])
    if not values:
        raise ValueError(f"{path}: no setup or hold slack")
    return values


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--before", required=True, help="report.json of the earlier release")
    parser.add_argument("--after", required=True, help="report.json of the new release")
    parser.add_argument("--loss", type=float, default=0.1, help="largest loss allowed in ps")
    arguments = parser.parse_args()

    try:
        before = slacks(arguments.before)
        after = slacks(arguments.after)
    except (OSError, ValueError, KeyError) as error:
        print(f"FAIL  {error}")
        return 1

    failed = 0
    missing = sorted(set(before) ^ set(after))
    for name in missing:
        print(f"FAIL  {name} is in one report only")
        failed += 1
    for name in sorted(set(before) & set(after)):
        old, new = before[name][0], after[name][0]
        verdict = "PASS" if new >= old - arguments.loss else "FAIL"
        failed += verdict == "FAIL"
        print(f"{verdict}  {name:<24} {old:+8.2f} -> {new:+8.2f} ps ({new - old:+.2f})  {after[name][1]}")
    print(f"{'PASS' if not failed else 'FAIL'}  {len(set(before) & set(after))} worst slacks compared, "
          f"{failed} lost more than {arguments.loss} ps")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
