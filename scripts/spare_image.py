#!/usr/bin/env python3
"""Layout picture of the spare cells"""

import argparse
import os
import sys

import klayout.db as db
import klayout.lay as lay

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import spare_reach  # noqa: E402
import vt_image  # noqa: E402

# Key label, spare kinds and colour of each group, drawn bottom to top
GROUPS = (
    ("tie", ("tie",), "#303030"),
    ("buf/inv", ("buf", "inva", "invb"), "#17becf"),
    ("nand/nor", ("nand", "nor"), "#2ca02c"),
    ("aoi/oai", ("aoi", "oai"), "#1f5fd0"),
    ("xor/xnor", ("xor", "xnor"), "#9467bd"),
    ("icg", ("icg",), "#ff8c00"),
    ("flop", ("flop",), "#d62728"),
)
PLACEMENT = "#d4d4d4"
BLOCK_FILL = "#f2f2f2"
BLOCK_FRAME = "#505050"
DIE_FRAME = "#a0a0a0"
TEXT = "#202020"


def main():
    parser = argparse.ArgumentParser(description="Draw the placement with the spare cells coloured by kind.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--map", dest="map_file", required=True)
    parser.add_argument("--lef", nargs="+", action="extend", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=900)
    parser.add_argument("--mark", type=float, default=1.2, help="smallest side of a spare's mark in um")
    parser.add_argument("--mark-pixels", type=int, default=6, help="smallest side of a spare's mark in pixels")
    parser.add_argument("--title")
    arguments = parser.parse_args()

    # Remove an old output, so that a failed run leaves none behind
    if os.path.exists(arguments.out):
        os.remove(arguments.out)

    # Read and check the inputs
    try:
        spares, _, macros, units, die, components = spare_reach.read_inputs(
            arguments.def_file, arguments.map_file, arguments.lef)
    except (spare_reach.ReachError, vt_image.ImageError, OSError, ValueError, IndexError) as error:
        print(f"FAIL: spare_image: {error}")
        return 1

    layout = db.Layout()
    layout.dbu = 1.0 / units
    top = layout.create_cell("die")
    layers = {name: layout.layer(number, 0) for number, name in
              enumerate(["placement", "block fill", "block", "die", "text"] + [group[0] for group in GROUPS], 1)}

    # Draw the placement and the blocks
    counts = {"placement": 0, "block": 0}
    block_masters = set()
    for name, master, x, y, orientation in components:
        try:
            width, height = spare_reach.cell_size(master, orientation, macros)
        except spare_reach.ReachError as error:
            print(f"FAIL: spare_image: {error}")
            return 1
        box = db.Box(x, y, x + round(width * units), y + round(height * units))
        if macros[master]["class"] == "BLOCK":
            top.shapes(layers["block fill"]).insert(box)
            top.shapes(layers["block"]).insert(box)
            counts["block"] += 1
            block_masters.add(master)
        elif not vt_image.LEFT_OUT.match(master):
            top.shapes(layers["placement"]).insert(box)
            counts["placement"] += 1
    top.shapes(layers["die"]).insert(db.Box(*die))
    if block_masters and all(master.startswith("fakeram") for master in block_masters):
        block_label = "SRAM"
    else:
        block_label = block_masters.pop() if len(block_masters) == 1 else "block"

    # Mark the spares, each grown about its centre to the smallest size
    group_of = {kind: label for label, kinds, _ in GROUPS for kind in kinds}
    mark = max(arguments.mark, arguments.mark_pixels * (die[2] - die[0]) / units / arguments.width)
    centres = spare_reach.centres_of_spares(spares, macros)
    for name, spare in spares.items():
        width, height = spare_reach.cell_size(spare["master"], spare_reach.ORIENTATIONS[spare["orientation"]], macros)
        half_width = max(width, mark) * units / 2
        half_height = max(height, mark) * units / 2
        x, y = (value * units for value in centres[name])
        label = group_of[spare["kind"]]
        top.shapes(layers[label]).insert(db.Box(round(x - half_width), round(y - half_height),
                                                round(x + half_width), round(y + half_height)))
        counts[label] = counts.get(label, 0) + 1
    print(f"spare_image: spares marked at least {mark:.2f} um wide")

    # Add the title above the die and the key below it, wrapping the key at the die width
    die_width = die[2] - die[0]
    text_size = round(die_width / 45)
    margin = text_size
    generator = db.TextGenerator.default_generator()

    def text(string, size):
        return generator.text(string, layout.dbu, size * layout.dbu)

    if arguments.title:
        top.shapes(layers["text"]).insert(text(arguments.title, text_size * 1.3).moved(die[0], die[3] + margin))
    key = [(label, f"{label} {counts.get(label, 0)}") for label, _, _ in reversed(GROUPS)]
    key += [("placement", f"other cells {counts['placement'] - len(spares)}"), ("block", f"{block_label} {counts['block']}")]
    x = die[0]
    y = die[1] - margin - text_size
    for label, string in key:
        region = text(string, text_size)
        width = round(text_size * 1.5) + region.bbox().right
        if x > die[0] and x + width > die[2]:
            x = die[0]
            y -= round(text_size * 1.6)
        swatch = db.Box(x, y, x + text_size, y + text_size)
        if label == "block":
            top.shapes(layers["block fill"]).insert(swatch)
        top.shapes(layers[label]).insert(swatch)
        top.shapes(layers["text"]).insert(region.moved(x + round(text_size * 1.5), y))
        x += width + 2 * text_size

    # Render with solid fills on white, the last layer on top
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.show_layout(layout, False)
    view.max_hier()
    styles = [
        (layers["block fill"], BLOCK_FILL, BLOCK_FILL, 0, 1),
        (layers["placement"], PLACEMENT, PLACEMENT, 0, 1),
        (layers["die"], DIE_FRAME, DIE_FRAME, 1, 1),
        (layers["block"], BLOCK_FRAME, BLOCK_FRAME, 1, 2),
        (layers["text"], TEXT, TEXT, 0, 1),
    ]
    styles += [(layers[label], colour, colour, 0, 1) for label, _, colour in GROUPS]
    view.clear_layers()
    for layer, fill, frame, pattern, line_width in styles:
        node = lay.LayerPropertiesNode()
        info = layout.get_info(layer)
        node.source = f"{info.layer}/{info.datatype}@1"
        node.fill_color = int(fill[1:], 16)
        node.frame_color = int(frame[1:], 16)
        node.dither_pattern = pattern
        node.width = line_width
        view.insert_layer(view.end_layers(), node)

    area = top.bbox().enlarged(margin, margin)
    height = round(arguments.width * area.height() / area.width())
    pixels = view.get_pixels_with_options(arguments.width, height, 1, 1, 1.0, area.to_dtype(layout.dbu))
    try:
        width, height, colours = vt_image.write_palette_png(pixels, arguments.out)
    except vt_image.ImageError as error:
        print(f"FAIL: spare_image: {error}")
        return 1

    print("spare_image: drawn: " + ", ".join(string for _, string in key))
    print("spare_image: colours: " + ", ".join(f"{label} {colour}" for label, _, colour in reversed(GROUPS))
          + f", other cells {PLACEMENT}, {block_label} outline {BLOCK_FRAME} on {BLOCK_FILL}")
    print(f"spare_image: wrote {arguments.out}, {width} x {height} px, {colours} colours,"
          f" {os.path.getsize(arguments.out) // 1024} kB")
    return 0


if __name__ == "__main__":
    sys.exit(main())
