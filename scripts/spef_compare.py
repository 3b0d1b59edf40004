#!/usr/bin/env python3
"""Capacitance of every net of one SPEF against another."""

import argparse
import re
import sys


def net_caps(path):
    caps = {}
    names = {}
    with open(path) as spef:
        for line in spef:
            if line.startswith("*NAME_MAP"):
                break
        for line in spef:
            if line.startswith("*PORTS") or line.startswith("*D_NET"):
                first = line
                break
            fields = line.split()
            if len(fields) == 2 and fields[0].startswith("*"):
                names[fields[0]] = fields[1]
        else:
            first = ""
        for line in [first] + list(spef):
            if line.startswith("*D_NET"):
                fields = line.split()
                if len(fields) != 3:
                    raise ValueError(f"{path}: unparsed line: {line.strip()}")
                caps[names.get(fields[1], fields[1])] = float(fields[2])
    if not caps:
        raise ValueError(f"{path}: no *D_NET lines")
    return caps


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True, help="SPEF of the start layout")
    parser.add_argument("--end", required=True, help="SPEF of the changed layout")
    parser.add_argument("--new", default="", help="regular expression of the nets that the change adds")
    parser.add_argument("--gone", default="", help="regular expression of the nets that the change may leave without wires")
    parser.add_argument("--tolerance", type=float, default=0.0, help="change in the SPEF's units that counts")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        start = net_caps(args.start)
        end = net_caps(args.end)
    except (OSError, ValueError) as error:
        print(f"FAIL  {error}")
        return 1

    new_pattern = re.compile(args.new) if args.new else None
    gone_pattern = re.compile(args.gone) if args.gone else None
    gone = sorted(set(start) - set(end))
    lost = [name for name in gone if not (gone_pattern and gone_pattern.fullmatch(name))]
    added = sorted(set(end) - set(start))
    unexpected = [name for name in added if not (new_pattern and new_pattern.fullmatch(name))]
    changed = []
    for name in sorted(set(start) & set(end)):
        delta = end[name] - start[name]
        if abs(delta) > args.tolerance:
            changed.append((name, start[name], end[name], delta))
    changed.sort(key=lambda row: -abs(row[3]))

    with open(args.out, "w") as out:
        out.write(f"start {args.start}: {len(start)} nets\n")
        out.write(f"end   {args.end}: {len(end)} nets\n")
        out.write(f"new nets {len(added)}, nets gone {len(gone)}, start nets whose capacitance changed {len(changed)}\n")
        out.write(f"{'net':<48} {'start':>10} {'end':>10} {'change':>10}\n")
        for name, before, after, delta in changed:
            out.write(f"{name:<48} {before:>10.6f} {after:>10.6f} {delta:>+10.6f}\n")
        for name in gone:
            out.write(f"gone  {name}{'' if name in lost else '  (allowed)'}\n")
        for name in unexpected:
            out.write(f"unexpected new net  {name}\n")

    largest = max((abs(row[3]) for row in changed), default=0.0)
    print(f"spef: {len(start)} start nets, {len(added)} new, {len(gone)} gone, "
          f"{len(changed)} changed in capacitance (largest {largest:.6f}), see {args.out}")
    if lost or unexpected:
        print(f"FAIL  {len(lost)} nets gone and {len(unexpected)} new nets outside the change")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
