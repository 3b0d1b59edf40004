#!/usr/bin/env python3
"""Spare cell reach"""

import argparse
import math
import os
import re
import sys

import numpy

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import vt_image  # noqa: E402

KINDS = ("flop", "icg", "xor", "xnor", "aoi", "oai", "nand", "nor", "buf", "inva", "invb")
REACH_KINDS = ("flop", "icg", "xor", "xnor", "aoi", "oai", "nand", "nor", "buf", "inv")
SPARE_NAME = re.compile(r"^spare_([A-Za-z0-9]+)_(?:(" + "|".join(KINDS) + r")|tielo(\d+))$")
TIE_MASTER = re.compile(r"^TIE(HI|LO)")
INDEX = re.compile(r"\[[^\]]*\]")

# Map orientation (OpenDB names) to its DEF name
ORIENTATIONS = {"R0": "N", "R90": "W", "R180": "S", "R270": "E",
                "MY": "FN", "MYR90": "FE", "MX": "FS", "MXR90": "FW"}


class ReachError(Exception):
    pass


# Read the spare map, one cell a line after the header
def read_spare_map(path):
    spares = {}
    with open(path) as spare_map:
        lines = spare_map.read().splitlines()
    if not lines or not lines[0].startswith("#"):
        raise ReachError(f"{path}: the header line is missing")
    for number, line in enumerate(lines[1:], 2):
        words = line.split()
        match = SPARE_NAME.match(words[0]) if len(words) == 6 else None
        if not match or words[4] not in ORIENTATIONS:
            raise ReachError(f"{path}:{number}: cannot read '{line}'")
        try:
            x, y = float(words[2]), float(words[3])
        except ValueError:
            raise ReachError(f"{path}:{number}: cannot read '{line}'") from None
        if words[0] in spares:
            raise ReachError(f"{path}:{number}: {words[0]} is listed twice")
        cluster, kind, _ = match.groups()
        spares[words[0]] = {"master": words[1], "x": x, "y": y, "orientation": words[4],
                            "cluster": cluster, "kind": kind or "tie"}
    if not spares:
        raise ReachError(f"{path}: no spare cells")
    print(f"spare_reach: {path}: {len(spares)} spare cells")
    return spares


# Group the spares by cluster and require every kind in each
def read_clusters(spares):
    clusters = {}
    for name, spare in spares.items():
        clusters.setdefault(spare["cluster"], []).append(name)
    for cluster, names in sorted(clusters.items()):
        held = {spares[name]["kind"] for name in names}
        missing = [kind for kind in KINDS if kind not in held]
        if missing:
            raise ReachError(f"cluster {cluster} has no {', '.join(missing)}")
    return clusters


# Check every spare against its placement in the DEF
def check_placement(spares, components, units):
    placed = {name: (master, x, y, orientation) for name, master, x, y, orientation in components
              if name.startswith("spare_")}
    for name, spare in spares.items():
        if name not in placed:
            raise ReachError(f"{name} is not placed in the DEF")
        master, x, y, orientation = placed[name]
        expected = (spare["master"], round(spare["x"] * units), round(spare["y"] * units),
                    ORIENTATIONS[spare["orientation"]])
        if (master, x, y, orientation) != expected:
            raise ReachError(f"{name} is a {master} at ({x / units:.3f}, {y / units:.3f}) {orientation} in the DEF,"
                             f" the map gives a {spare['master']} at ({spare['x']:.3f}, {spare['y']:.3f})"
                             f" {spare['orientation']} ({expected[3]})")
    unlisted = sorted(set(placed) - set(spares))
    if unlisted:
        raise ReachError(f"{len(unlisted)} spare_ cells of the DEF are not in the map, e.g. {unlisted[0]}")


def cell_size(master, orientation, macros):
    if master not in macros:
        raise ReachError(f"{master} is in no LEF")
    width, height = macros[master]["size"]
    if orientation in vt_image.TURNED:
        width, height = height, width
    return width, height


# Read the map, LEFs and DEF, and check the spares against the placement
def read_inputs(def_file, map_file, lef_files):
    spares = read_spare_map(map_file)
    clusters = read_clusters(spares)
    macros = vt_image.read_lef_sizes(lef_files)
    units, die, components, unplaced = vt_image.read_def(def_file)
    if unplaced:
        raise ReachError(f"{def_file}: {unplaced} components are not placed")
    check_placement(spares, components, units)
    print(f"spare_reach: {len(clusters)} clusters, every spare placed as the map gives")
    return spares, clusters, macros, units, die, components


# Take every placed standard cell but fill, tap, decap, tie cells and spares
def logic_cells(components, spares, macros, units):
    names, centres, blocks = [], [], 0
    for name, master, x, y, orientation in components:
        width, height = cell_size(master, orientation, macros)
        if macros[master]["class"] == "BLOCK":
            blocks += 1
        elif not (vt_image.LEFT_OUT.match(master) or TIE_MASTER.match(master) or name in spares):
            names.append(name)
            centres.append((x / units + width / 2, y / units + height / 2))
    if not names:
        raise ReachError("the DEF holds no logic cells")
    return names, numpy.array(centres), blocks


def centres_of_spares(spares, macros):
    centres = {}
    for name, spare in spares.items():
        width, height = cell_size(spare["master"], ORIENTATIONS[spare["orientation"]], macros)
        centres[name] = (spare["x"] + width / 2, spare["y"] + height / 2)
    return centres


def unit_of(name):
    name = name.replace("\\", "")
    if "." not in name:
        return "(flat)"
    return INDEX.sub("", name.split(".")[0])


def percentile_95(values):
    ordered = numpy.sort(values)
    return ordered[max(math.ceil(0.95 * len(ordered)) - 1, 0)]


# Distances from every cell to each kind and to the nearest cluster
def measure(cells, spares, clusters, spare_centres):
    # Find the nearest spare of each kind
    distances = {}
    for kind in REACH_KINDS:
        kinds = ("inva", "invb") if kind == "inv" else (kind,)
        points = numpy.array([spare_centres[name] for name, spare in spares.items() if spare["kind"] in kinds])
        nearest = numpy.full(len(cells), numpy.inf)
        for point in points:
            nearest = numpy.minimum(nearest, numpy.abs(cells - point).sum(axis=1))
        distances[kind] = nearest
        print(f"spare_reach: {kind}: {len(points)} spares, largest distance {nearest.max():.1f} um")

    # Measure to the farthest member of the cluster placed nearest
    cluster_names = sorted(clusters)
    members = [numpy.array([spare_centres[name] for name in clusters[cluster]]) for cluster in cluster_names]
    places = numpy.array([points.mean(axis=0) for points in members])
    choice = numpy.argmin(numpy.abs(cells[:, None, :] - places[None, :, :]).sum(axis=2), axis=1)
    reach = numpy.zeros(len(cells))
    for index, points in enumerate(members):
        chosen = choice == index
        if chosen.any():
            reach[chosen] = numpy.abs(cells[chosen][:, None, :] - points[None, :, :]).sum(axis=2).max(axis=1)
    distances["cluster"] = reach
    return distances


def main():
    parser = argparse.ArgumentParser(description="Measure how far every logic cell is from the spare cells.")
    parser.add_argument("--level", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--map", dest="map_file", required=True)
    parser.add_argument("--lef", nargs="+", action="extend", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    # Remove an old output, so that a failed run leaves none behind
    if os.path.exists(arguments.out):
        os.remove(arguments.out)

    # Read and cross-check the inputs
    try:
        spares, clusters, macros, units, _, components = read_inputs(arguments.def_file, arguments.map_file,
                                                                     arguments.lef)
        names, cells, blocks = logic_cells(components, spares, macros, units)
        spare_centres = centres_of_spares(spares, macros)
    except (ReachError, vt_image.ImageError, OSError, ValueError, IndexError) as error:
        print(f"FAIL: spare_reach: {error}")
        return 1
    print(f"spare_reach: {len(names)} logic cells, {blocks} blocks left out")

    distances = measure(cells, spares, clusters, spare_centres)

    # Tabulate by unit
    cell_units = numpy.array([unit_of(name) for name in names])
    unit_names = sorted(set(cell_units) - {"(flat)"}) + (["(flat)"] if "(flat)" in cell_units else [])
    columns = list(REACH_KINDS) + ["cluster"]
    unit_width = max(len(unit) for unit in unit_names + ["unit", arguments.level])
    lines = [
        f"Spare cell reach of {arguments.level}",
        f"DEF {arguments.def_file}",
        f"spare map {arguments.map_file}",
        f"{len(names)} logic cells (fill, tap, decap, tie cells, spares and blocks left out),"
        f" {len(spares)} spare cells in {len(clusters)} clusters",
        "Distances are Manhattan, cell centre to spare centre, in um. The inv columns take the nearer of inva and invb.",
        "The cluster columns take the cluster whose mean centre is nearest, and the farthest of its members",
        "(tie cells included). p95 is the 95th percentile by nearest rank. A cell's unit is the first part of its",
        "name with indices taken out, and names without hierarchy go to (flat).",
        "",
        " " * (unit_width + 8) + "".join(f"{column:>11}   " for column in columns),
        f"{'unit':<{unit_width}} {'cells':>7}" + "".join(f"{'max':>7}{'p95':>7}" for _ in columns),
    ]
    rows = [(unit, cell_units == unit) for unit in unit_names] + [(None, None), (arguments.level, slice(None))]
    for unit, chosen in rows:
        if unit is None:
            lines.append("-" * len(lines[-1]))
            continue
        figures = "".join(f"{distances[column][chosen].max():7.1f}{percentile_95(distances[column][chosen]):7.1f}"
                          for column in columns)
        lines.append(f"{unit:<{unit_width}} {len(distances['cluster'][chosen]):>7}{figures}")
    summary = (f"spare_reach: {arguments.level}: {len(names)} cells, largest distance to a full cluster"
               f" {distances['cluster'].max():.1f} um (95th percentile {percentile_95(distances['cluster']):.1f} um)")
    lines += ["", summary]

    with open(arguments.out, "w") as report:
        report.write("\n".join(lines) + "\n")
    print("\n".join(lines[9:-2]))
    print(f"spare_reach: wrote {arguments.out}")
    print(summary)
    return 0


if __name__ == "__main__":
    sys.exit(main())
