#!/usr/bin/env python3
"""Layout picture by threshold voltage"""

import argparse
import re
import struct
import sys
import zlib

import klayout.db as db
import klayout.lay as lay

# Flavour suffix, label and colour of the standard cells
FLAVOURS = (("SL", "SLVT", "#d62728"), ("L", "LVT", "#f0a800"), ("R", "RVT", "#8797b0"))
SRAM_FILL = "#e4e4e4"
SRAM_FRAME = "#505050"
DIE_FRAME = "#a0a0a0"
TEXT = "#202020"
LEFT_OUT = re.compile(r"^(FILLER|TAPCELL|DECAP)")
MASTER = re.compile(r"_(R|L|SL)$")
COMPONENT = re.compile(r"^-\s+(\S+)\s+(\S+)\s.*?\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)")
TURNED = ("E", "W", "FE", "FW")


class ImageError(Exception):
    pass


# Read class and size of every macro, skipping property definitions
def read_lef_sizes(paths):
    macros = {}
    for path in paths:
        macro = pin = None
        in_definitions = False
        with open(path) as lef:
            for line in lef:
                words = line.split("#")[0].split()
                if not words:
                    continue
                if words[0] == "PROPERTYDEFINITIONS":
                    in_definitions = True
                elif in_definitions:
                    in_definitions = words[:2] != ["END", "PROPERTYDEFINITIONS"]
                elif words[0] == "MACRO":
                    macro = words[1]
                    macros[macro] = {"class": None, "size": None}
                elif macro is None:
                    continue
                elif words[0] == "PIN":
                    pin = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
                elif pin is None and words[0] == "CLASS" and macros[macro]["class"] is None:
                    macros[macro]["class"] = words[1]
                elif words[0] == "SIZE":
                    macros[macro]["size"] = (float(words[1]), float(words[3]))
        print(f"vt_image: {path}: {len(macros)} macros so far")
    for name, macro in macros.items():
        if macro["size"] is None:
            raise ImageError(f"macro {name} has no SIZE")
    return macros


# Read units, die area and the placed components, stopping after COMPONENTS
def read_def(path):
    units = die = None
    components = []
    expected = None
    unplaced = 0
    statement = ""
    with open(path) as design:
        for line in design:
            words = line.split()
            if expected is None:
                if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    units = int(words[3])
                elif words[:1] == ["DIEAREA"]:
                    points = [int(value) for value in re.findall(r"-?\d+", line)]
                    xs, ys = points[0::2], points[1::2]
                    die = (min(xs), min(ys), max(xs), max(ys))
                elif words[:1] == ["COMPONENTS"]:
                    expected = int(words[1])
                continue
            if words[:2] == ["END", "COMPONENTS"]:
                break
            statement += " " + line.strip()
            if not statement.rstrip().endswith(";"):
                continue
            statement = statement.strip()
            match = COMPONENT.match(statement)
            if match:
                name, master, _, x, y, orientation = match.groups()
                components.append((name, master, int(x), int(y), orientation))
            elif statement.startswith("-"):
                unplaced += 1
            else:
                raise ImageError(f"{path}: cannot read the component '{statement[:80]}'")
            statement = ""
        else:
            raise ImageError(f"{path}: no END COMPONENTS")
    if units is None or die is None:
        raise ImageError(f"{path}: UNITS or DIEAREA is missing")
    if len(components) + unplaced != expected:
        raise ImageError(f"{path}: {len(components) + unplaced} components read, the header gives {expected}")
    return units, die, components, unplaced


# Write an indexed PNG, which keeps the file small for a picture of few colours
def write_palette_png(pixels, path):
    data = pixels.to_bytes()
    width, height = struct.unpack("<II", data[:8])
    colours = {}
    rows = bytearray()
    for row in range(height):
        rows.append(0)
        start = 8 + row * width * 4
        line = data[start:start + width * 4]
        for column in range(0, width * 4, 4):
            colour = line[column:column + 3]
            index = colours.setdefault(colour, len(colours))
            if index > 255:
                raise ImageError("the picture has more than 256 colours")
            rows.append(index)
    palette = b"".join(bytes((colour[2], colour[1], colour[0])) for colour in colours)

    def chunk(kind, body):
        return struct.pack(">I", len(body)) + kind + body + struct.pack(">I", zlib.crc32(kind + body))

    with open(path, "wb") as image:
        image.write(b"\x89PNG\r\n\x1a\n")
        image.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 3, 0, 0, 0)))
        image.write(chunk(b"PLTE", palette))
        image.write(chunk(b"IDAT", zlib.compress(bytes(rows), 9)))
        image.write(chunk(b"IEND", b""))
    return width, height, len(colours)


def main():
    parser = argparse.ArgumentParser(description="Draw the placed cells of a DEF coloured by threshold voltage.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", action="extend", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=800)
    parser.add_argument("--title")
    arguments = parser.parse_args()

    try:
        macros = read_lef_sizes(arguments.lef)
        units, die, components, unplaced = read_def(arguments.def_file)
    except (ImageError, OSError, ValueError, IndexError) as error:
        sys.exit(f"vt_image: FAIL: {error}")
    print(f"vt_image: {arguments.def_file}: {len(components)} placed components, {unplaced} unplaced")

    # Put every component on the layer of its kind
    layout = db.Layout()
    layout.dbu = 1.0 / units
    top = layout.create_cell("die")
    layers = {label: layout.layer(number, 0) for number, (_, label, _) in enumerate(FLAVOURS, 1)}
    layers["SRAM fill"] = layout.layer(10, 0)
    layers["SRAM"] = layout.layer(11, 0)
    layers["die"] = layout.layer(12, 0)
    layers["text"] = layout.layer(13, 0)
    flavour_label = {suffix: label for suffix, label, _ in FLAVOURS}
    counts = {label: 0 for label in list(flavour_label.values()) + ["SRAM", "left out"]}
    for name, master, x, y, orientation in components:
        macro = macros.get(master)
        if macro is None:
            sys.exit(f"vt_image: FAIL: {name} is a {master}, which no LEF holds")
        width, height = (round(size * units) for size in macro["size"])
        if orientation in TURNED:
            width, height = height, width
        box = db.Box(x, y, x + width, y + height)
        if LEFT_OUT.match(master):
            counts["left out"] += 1
        elif macro["class"] == "BLOCK":
            top.shapes(layers["SRAM fill"]).insert(box)
            top.shapes(layers["SRAM"]).insert(box)
            counts["SRAM"] += 1
        else:
            match = MASTER.search(master)
            if not match:
                sys.exit(f"vt_image: FAIL: {name} is a {master}, which has no flavour suffix")
            label = flavour_label[match.group(1)]
            top.shapes(layers[label]).insert(box)
            counts[label] += 1
    top.shapes(layers["die"]).insert(db.Box(*die))

    # Add the title above the die and the key below it
    die_width = die[2] - die[0]
    text_size = die_width / 40
    generator = db.TextGenerator.default_generator()

    def write_text(string, x, y, size):
        region = generator.text(string, layout.dbu, size * layout.dbu)
        top.shapes(layers["text"]).insert(region.moved(x, y))

    margin = round(text_size)
    if arguments.title:
        write_text(arguments.title, die[0], die[3] + margin, text_size * 1.3)
    key = [(label, layers[label], f"{label} {counts[label]}") for _, label, _ in FLAVOURS]
    key.append(("SRAM", layers["SRAM"], f"SRAM {counts['SRAM']}"))
    x = die[0]
    y = die[1] - margin - round(text_size)
    for label, layer, string in key:
        swatch = db.Box(x, y, x + round(text_size), y + round(text_size))
        if label == "SRAM":
            top.shapes(layers["SRAM fill"]).insert(swatch)
        top.shapes(layer).insert(swatch)
        write_text(string, x + round(text_size * 1.5), y, text_size)
        x += round(die_width / len(key))

    # Render with solid fills on white
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.show_layout(layout, False)
    view.max_hier()
    styles = [(layers[label], colour, colour, 0, 1) for _, label, colour in FLAVOURS]
    styles += [
        (layers["SRAM fill"], SRAM_FILL, SRAM_FILL, 0, 1),
        (layers["SRAM"], SRAM_FRAME, SRAM_FRAME, 1, 2),
        (layers["die"], DIE_FRAME, DIE_FRAME, 1, 1),
        (layers["text"], TEXT, TEXT, 0, 1),
    ]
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
        width, height, colours = write_palette_png(pixels, arguments.out)
    except ImageError as error:
        sys.exit(f"vt_image: FAIL: {error}")

    print("vt_image: drawn: " + ", ".join(f"{label} {counts[label]}" for _, label, _ in FLAVOURS)
          + f", SRAM {counts['SRAM']}; left out (fill, tap, decap): {counts['left out']}")
    print("vt_image: colours: " + ", ".join(f"{label} {colour}" for _, label, colour in FLAVOURS)
          + f", SRAM outline {SRAM_FRAME} on {SRAM_FILL}, die outline {DIE_FRAME}")
    print(f"vt_image: wrote {arguments.out}, {width} x {height} px, {colours} colours")
    return 0


if __name__ == "__main__":
    sys.exit(main())
