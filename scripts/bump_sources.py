#!/usr/bin/env python3
# Supply feed points of the top at its bumps

import argparse

parser = argparse.ArgumentParser()
parser.add_argument("--die", nargs=2, type=float, required=True, metavar=("WIDTH", "HEIGHT"))
parser.add_argument("--bump-pitch", type=float, default=50.0)
parser.add_argument("--bump-offset", type=float, default=25.0)
parser.add_argument("--pad", type=float, default=16.0, help="side of the strap square under a bump")
parser.add_argument("--strap-pitch", type=float, default=5.0)
parser.add_argument("--strap-offset", type=float, default=4.0)
parser.add_argument("--strap-width", type=float, default=1.5)
parser.add_argument("--strap-spacing", type=float, default=1.0)
parser.add_argument("--layer", default="M9")
parser.add_argument("--first-net", default="VSS", help="net of the strap on the offset")
args = parser.parse_args()
width, height = args.die

# Centre lines of the vertical straps of each net. The grid centres a strap
# of the ground net on the offset, and the power net's one strap width and
# spacing to its right.
def strap_centres(first):
    x = args.strap_offset
    if not first:
        x += args.strap_width + args.strap_spacing
    centres = []
    while x < width:
        centres.append(x)
        x += args.strap_pitch
    return centres

second_net = "VDD" if args.first_net == "VSS" else "VSS"
straps = {args.first_net: strap_centres(True), second_net: strap_centres(False)}

# Bumps in a checkerboard, VDD where the indices add up to an even number.
# Each bump feeds the straps of its net under its pad, at five points each.
points = {"VDD": [], "VSS": []}
half = args.pad / 2
i = 0
x = args.bump_offset
while x <= width:
    j = 0
    y = args.bump_offset
    while y <= height:
        net = "VDD" if (i + j) % 2 == 0 else "VSS"
        for strap in straps[net]:
            if abs(strap - x) <= half:
                for step in range(5):
                    point_y = y - half + step * args.pad / 4
                    if 0 < point_y < height:
                        points[net].append((strap, point_y))
        y += args.bump_pitch
        j += 1
    x += args.bump_pitch
    i += 1

for net, found in points.items():
    if not found:
        raise SystemExit(f"bump_sources: no {net} strap under any bump")
    entries = ", ".join(f'["{args.layer}", {px:.3f}, {py:.3f}]' for px, py in found)
    print(f"sources.{net} = [{entries}]")
