#!/usr/bin/env python3
# Hand-off folder and manifest

import argparse
import datetime
import hashlib
import json
import os
import re
import shutil
import subprocess
import sys

CORNERS = {"ss": "SS", "tt": "TT", "ff": "FF"}


def fail(message):
    print(f"handoff: FAIL {message}", file=sys.stderr)
    sys.exit(1)


checksums = {}


def sha256(path):
    real = os.path.realpath(path)
    if real not in checksums:
        digest = hashlib.sha256()
        with open(real, "rb") as stream:
            for block in iter(lambda: stream.read(1 << 20), b""):
                digest.update(block)
        checksums[real] = digest.hexdigest()
    return checksums[real]


def written(path):
    stamp = datetime.datetime.fromtimestamp(os.path.getmtime(path), datetime.timezone.utc)
    return stamp.strftime("%Y-%m-%d %H:%M UTC")


# Name the view of a handed-over file from its name
def classify(dest):
    parts = dest.split("/")
    name = parts[-1]
    level = "fec_array" if parts[0] == "htree" else parts[0]
    if parts[0] == "htree" and name.endswith(".tcl"):
        return level, "H-tree script", "-"
    if name.endswith(".gds"):
        return level, "GDS", "-"
    if name.endswith(".lef"):
        return level, "LEF abstract", "-"
    match = re.fullmatch(r".+_(ss|tt|ff)\.lib", name)
    if match:
        return level, "Liberty", CORNERS[match.group(1)]
    if name.endswith(".v"):
        return level, "netlist", "-"
    if name.endswith(".spef"):
        return level, "SPEF", "SS TT FF, one extraction"
    if name.endswith(".budget.sdc"):
        return level, "port budgets", "func shift"
    match = re.fullmatch(r".+_(func|shift)\.sdc", name)
    if match:
        return level, "SDC", match.group(1)
    if name.endswith(".spares.txt"):
        return level, "spare cells", "-"
    if name.endswith(".changes.txt"):
        return level, "change list", "-"
    fail(f"no view known for {dest}")


def git(*arguments):
    result = subprocess.run(["git", *arguments], capture_output=True, text=True)
    if result.returncode != 0:
        fail(f"git {' '.join(arguments)}: {result.stderr.strip()}")
    return result.stdout.strip()


# Compare a sign-off report's inputs with the files of this tree and build
def signoff_line(level, report_path, level_dirs):
    if not os.path.exists(report_path):
        return f"{level:10} no sign-off report at {report_path}"
    try:
        with open(report_path) as stream:
            report = json.load(stream)
        verdict = report["verdict"]
        inputs = report["inputs"]
        if not isinstance(inputs, dict):
            raise TypeError("inputs is no table")
        release = "released" if report.get("release") else "not released"
    except (ValueError, KeyError, TypeError) as error:
        fail(f"{report_path} is not a sign-off report: {error!r}")
    differing = []
    for path, digest in sorted(inputs.items()):
        local = path
        for name, directory in level_dirs.items():
            if path.startswith(f"build/{name}/"):
                local = os.path.join(directory, path[len(f"build/{name}/"):])
        if not os.path.exists(local) or sha256(local) != digest:
            differing.append(path)
    if differing:
        shown = ", ".join(differing[:6]) + (" ..." if len(differing) > 6 else "")
        match = f"{len(differing)} of {len(inputs)} inputs differ from this tree and build: {shown}"
    else:
        match = f"all {len(inputs)} inputs equal to this tree and build"
    return f"{level:10} {verdict}, {release} ({report_path}, {written(report_path)}), {match}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--signoff-dir", required=True)
    parser.add_argument("--level", action="append", default=[], help="NAME=BUILD_DIR")
    parser.add_argument("--report", action="append", default=[], help="NAME=REPORT, in place of SIGNOFF_DIR/NAME/report.json")
    parser.add_argument("--release", default="1.0")
    parser.add_argument("--runs", default="", help="run records of the release")
    parser.add_argument("--missing", action="append", default=[])
    parser.add_argument("--note", action="append", default=[])
    parser.add_argument("files", nargs="+", help="DEST=SOURCE")
    options = parser.parse_args()

    # Check every entry and source first
    entries = []
    for entry in options.files:
        dest, _, source = entry.partition("=")
        if not dest or not source:
            fail(f"entry {entry!r} is not DEST=SOURCE")
        entries.append((dest, source, *classify(dest)))
    absent = [entry[1] for entry in entries if not os.path.isfile(entry[1])]
    if absent:
        fail("no file " + ", ".join(absent))
    level_dirs = dict(entry.split("=", 1) for entry in options.level)

    # Copy the views and hash the copies
    print(f"handoff: copying and hashing {len(entries)} files into {options.out}")
    rows = []
    for dest, source, level, view, variant in entries:
        target = os.path.join(options.out, dest)
        os.makedirs(os.path.dirname(target), exist_ok=True)
        shutil.copy2(source, target)
        rows.append((dest, os.path.getsize(target), sha256(target), level, view, variant, source, written(source)))

    # Commit and state of the tree
    head = git("rev-parse", "HEAD")
    describe = git("describe", "--always", "--dirty", "--abbrev=12")
    changed = [line for line in git("status", "--porcelain").splitlines() if line.strip()]
    state = f"dirty, {len(changed)} files changed or untracked" if changed else "clean"
    if changed and not describe.endswith("-dirty"):
        describe += "-dirty"

    # Sign-off of each level
    print("handoff: comparing the sign-off reports")
    levels = sorted({row[3] for row in rows}, reverse=True)
    reports = dict(entry.split("=", 1) for entry in options.report)
    signoff = [signoff_line(level, reports.get(level, os.path.join(options.signoff_dir, level, "report.json")), level_dirs)
               for level in levels]

    made = datetime.datetime.now(datetime.timezone.utc).strftime("%Y-%m-%d %H:%M UTC")
    lines = [
        "Missinaibi-FEC hand-off",
        "",
        f"Release   {options.release}",
        f"Commit    {describe} ({head}), tree {state}",
        *([f"Runs      {options.runs}"] if options.runs else []),
        f"Made      {made} by make handoff",
        "Stages    " + ", ".join(f"{name} from {directory}" for name, directory in level_dirs.items()),
        "",
        "Sign-off",
        *("  " + line for line in signoff),
        "",
        "Files",
    ]
    header = ("File", "Bytes", "SHA-256", "Level", "View", "Corner or mode", "Source", "Source written")
    widths = [max(len(str(row[column])) for row in [header, *rows]) for column in range(len(header))]
    for row in [header, *rows]:
        lines.append("  " + "  ".join(str(value).ljust(width) for value, width in zip(row, widths)).rstrip())
    lines += ["", "Not handed over"]
    lines += ["  " + text for text in options.missing] or ["  none"]
    lines += ["", "Notes"]
    lines += ["  " + text for text in options.note] or ["  none"]

    manifest = os.path.join(options.out, "MANIFEST.txt")
    with open(manifest, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print(f"handoff: {len(rows)} files, commit {describe}, manifest {manifest}")
    for line in signoff:
        print(f"handoff: sign-off {line}")


if __name__ == "__main__":
    main()
