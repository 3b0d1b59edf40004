#!/usr/bin/env python3
"""Threshold-voltage variants of the kit's cells"""

import argparse
import re
import sys
from collections import Counter
from decimal import Decimal, InvalidOperation

FLAVOURS = ("R", "L", "SL")
MASTER = re.compile(r"^(.+)_(R|L|SL)$")
WORD = re.compile(r'"[^"]*"|#.*|;|[^\s;"]+')

# Blocks outside the macros that are skipped whole, with the word after END
NAMED_BLOCKS = ("SITE", "LAYER", "VIA", "VIARULE", "NONDEFAULTRULE")
KEYWORD_BLOCKS = ("UNITS", "PROPERTYDEFINITIONS", "SPACING")


class LefError(Exception):
    pass


def family_of(master):
    match = MASTER.match(master)
    return (match.group(1), match.group(2)) if match else (None, None)


class LefReader:
    def __init__(self, path):
        self.path = path
        self.words = []
        with open(path) as lef:
            for number, line in enumerate(lef, 1):
                for word in WORD.findall(line):
                    if word.startswith("#"):
                        break
                    self.words.append((word, number))
        self.position = 0

    def at_end(self):
        return self.position >= len(self.words)

    def line(self):
        return self.words[min(self.position, len(self.words) - 1)][1]

    def fail(self, message, line=None):
        raise LefError(f"{self.path}:{line or self.line()}: {message}")

    def next(self):
        if self.at_end():
            self.fail("file ends inside a statement")
        word = self.words[self.position][0]
        self.position += 1
        return word

    def statement(self):
        words = []
        while True:
            word = self.next()
            if word == ";":
                return words
            words.append(word)

    def number(self, word):
        try:
            return Decimal(word)
        except InvalidOperation:
            self.fail(f"'{word}' is not a number")

    def numbers(self, words, count=None):
        if count is not None and len(words) != count:
            self.fail(f"expected {count} numbers, found '{' '.join(words)}'")
        return tuple(self.number(word) for word in words)

    def skip_block(self, keyword):
        name = self.next() if keyword in NAMED_BLOCKS else keyword
        while True:
            if self.next() == "END" and not self.at_end() and self.words[self.position][0] == name:
                self.position += 1
                return

    # Read every macro, skipping the header, the sites and other blocks
    def read(self):
        macros = {}
        while not self.at_end():
            word = self.next()
            if word == "MACRO":
                line = self.line()
                macro = self.read_macro()
                if macro["name"] in macros:
                    self.fail(f"macro {macro['name']} is defined twice", line)
                macros[macro["name"]] = macro
            elif word in NAMED_BLOCKS or word in KEYWORD_BLOCKS:
                self.skip_block(word)
            elif word == "END":
                if self.next() != "LIBRARY":
                    self.fail("END outside a block")
            elif word != ";":
                self.statement()
        return macros

    def set_once(self, record, key, value, line):
        if key in record:
            self.fail(f"{key} is given twice in {record['name']}", line)
        record[key] = value

    def read_macro(self):
        macro = {"name": self.next(), "file": self.path, "line": self.line(), "pins": {}, "obs": []}
        while True:
            line = self.line()
            word = self.next()
            if word == "END":
                if self.next() != macro["name"]:
                    self.fail(f"macro {macro['name']} ends with another name", line)
                return macro
            if word == "PIN":
                pin = self.read_pin()
                if pin["name"] in macro["pins"]:
                    self.fail(f"pin {pin['name']} of {macro['name']} is defined twice", line)
                macro["pins"][pin["name"]] = pin
            elif word == "OBS":
                macro["obs"].extend(self.read_geometry())
            elif word == "CLASS":
                self.set_once(macro, "CLASS", " ".join(self.statement()), line)
            elif word == "FOREIGN":
                words = self.statement()
                if len(words) not in (1, 3, 4):
                    self.fail(f"FOREIGN of {macro['name']} cannot be read", line)
                offset = self.numbers(words[1:3]) if len(words) > 1 else (Decimal(0), Decimal(0))
                self.set_once(macro, "FOREIGN", (words[0], offset, " ".join(words[3:])), line)
            elif word == "ORIGIN":
                self.set_once(macro, "ORIGIN", self.numbers(self.statement(), 2), line)
            elif word == "SIZE":
                words = self.statement()
                if len(words) != 3 or words[1] != "BY":
                    self.fail(f"SIZE of {macro['name']} cannot be read", line)
                self.set_once(macro, "SIZE", self.numbers([words[0], words[2]]), line)
            elif word == "SYMMETRY":
                self.set_once(macro, "SYMMETRY", " ".join(sorted(self.statement())), line)
            elif word == "SITE":
                self.set_once(macro, "SITE", " ".join(self.statement()), line)
            else:
                self.fail(f"unparsed statement {word} in macro {macro['name']}", line)

    def read_pin(self):
        pin = {"name": self.next(), "ports": []}
        while True:
            line = self.line()
            word = self.next()
            if word == "END":
                if self.next() != pin["name"]:
                    self.fail(f"pin {pin['name']} ends with another name", line)
                return pin
            if word == "PORT":
                pin["ports"].append(tuple(sorted(self.read_geometry())))
            elif word in ("DIRECTION", "USE", "SHAPE"):
                self.set_once(pin, word, " ".join(self.statement()), line)
            else:
                self.fail(f"unparsed statement {word} in pin {pin['name']}", line)

    # Read the shapes of a PORT or OBS up to its END
    def read_geometry(self):
        shapes = []
        layer = None
        while True:
            line = self.line()
            word = self.next()
            if word == "END":
                return shapes
            if word == "LAYER":
                words = self.statement()
                if len(words) != 1:
                    self.fail(f"LAYER with options '{' '.join(words)}' is not read", line)
                layer = words[0]
            elif word in ("RECT", "POLYGON"):
                if layer is None:
                    self.fail(f"{word} before any LAYER", line)
                if word == "RECT":
                    x1, y1, x2, y2 = self.numbers(self.statement(), 4)
                    shapes.append((layer, "RECT", (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))))
                else:
                    values = self.numbers(self.statement())
                    if len(values) < 6 or len(values) % 2:
                        self.fail("POLYGON needs three or more points", line)
                    shapes.append((layer, "POLYGON", polygon_key(values)))
            else:
                self.fail(f"unparsed statement {word} in a PORT or OBS", line)


# Start a polygon at its lowest point and walk it in the lesser direction, so
# that the same outline compares equal however it was written
def polygon_key(values):
    points = list(zip(values[0::2], values[1::2]))
    if len(points) > 3 and points[0] == points[-1]:
        points.pop()
    walks = []
    for order in (points, points[::-1]):
        start = order.index(min(order))
        walks.append(tuple(order[start:] + order[:start]))
    return min(walks)


def shape_text(shape):
    layer, kind, coordinates = shape
    if kind == "POLYGON":
        coordinates = [value for point in coordinates for value in point]
    return f"{layer} {kind} {' '.join(str(value) for value in coordinates)}"


# Rename the cell's own implant layers (RVTN in an R cell), which are what
# makes the flavour, so that only a foreign implant layer shows as a change
def obs_key(macro, flavour):
    shapes = []
    for layer, kind, coordinates in macro["obs"]:
        if layer in (flavour + "VTN", flavour + "VTP"):
            layer = "own " + layer[len(flavour):]
        shapes.append((layer, kind, coordinates))
    return sorted(shapes)


def geometry_change(label, reference, variant):
    only_reference = Counter(reference) - Counter(variant)
    only_variant = Counter(variant) - Counter(reference)
    if not only_reference and not only_variant:
        return None
    detail = f"{sum(only_reference.values())} in R only, {sum(only_variant.values())} in the variant only"
    examples = list(only_reference)[:1] + list(only_variant)[:1]
    return f"{label} ({detail}, e.g. {' / '.join(shape_text(shape) for shape in examples)})"


# List what differs between the R cell and a variant
def compare(reference, variant):
    changes = []
    for key in ("CLASS", "ORIGIN", "SIZE", "SYMMETRY", "SITE"):
        if reference.get(key) != variant.get(key):
            changes.append((key, f"{key} {reference.get(key)} against {variant.get(key)}"))

    foreign_reference = reference.get("FOREIGN")
    foreign_variant = variant.get("FOREIGN")
    if (foreign_reference is None) != (foreign_variant is None):
        changes.append(("FOREIGN", "FOREIGN present in one flavour only"))
    elif foreign_reference:
        for (name, _, _), macro in ((foreign_reference, reference), (foreign_variant, variant)):
            if name != macro["name"]:
                changes.append(("FOREIGN name", f"FOREIGN {name} in {macro['name']}"))
        if foreign_reference[1:] != foreign_variant[1:]:
            changes.append(("FOREIGN offset", f"FOREIGN offset {foreign_reference[1:]} against {foreign_variant[1:]}"))

    for name in sorted(set(reference["pins"]) | set(variant["pins"])):
        pin_reference = reference["pins"].get(name)
        pin_variant = variant["pins"].get(name)
        if pin_reference is None or pin_variant is None:
            changes.append(("PIN missing", f"PIN {name} in one flavour only"))
            continue
        for key in ("DIRECTION", "USE", "SHAPE"):
            if pin_reference.get(key) != pin_variant.get(key):
                changes.append((f"PIN {key}", f"PIN {name} {key} {pin_reference.get(key)} against {pin_variant.get(key)}"))
        if sorted(pin_reference["ports"]) != sorted(pin_variant["ports"]):
            flat_reference = [shape for port in pin_reference["ports"] for shape in port]
            flat_variant = [shape for port in pin_variant["ports"] for shape in port]
            change = geometry_change(f"PIN {name} PORT", flat_reference, flat_variant)
            changes.append(("PIN PORT", change or f"PIN {name} PORT shapes grouped into other PORTs"))

    change = geometry_change("OBS", obs_key(reference, "R"), obs_key(variant, family_of(variant["name"])[1]))
    if change:
        changes.append(("OBS", change))
    return changes


def read_list(path):
    masters = []
    with open(path) as listing:
        for line in listing:
            line = line.split("#")[0].strip()
            masters.extend(line.split())
    return masters


def main():
    parser = argparse.ArgumentParser(description="Compare the R, L and SL variants of every cell in the LEFs.")
    parser.add_argument("lef", nargs="+", help="standard-cell LEFs of the three flavours")
    parser.add_argument("--cells", help="file of masters, any flavour, whose families decide the verdict")
    arguments = parser.parse_args()

    # Read the LEFs
    macros = {}
    try:
        for path in arguments.lef:
            found = LefReader(path).read()
            print(f"vt_variants: {path}: {len(found)} macros")
            for name, macro in found.items():
                if name in macros:
                    raise LefError(f"{path}: macro {name} is also in {macros[name]['file']}")
                macros[name] = macro
    except (LefError, OSError) as error:
        sys.exit(f"vt_variants: FAIL: {error}")

    # Group the macros into families
    families = {}
    for name, macro in macros.items():
        family, flavour = family_of(name)
        if family is None:
            sys.exit(f"vt_variants: FAIL: macro {name} has no flavour suffix (_R, _L or _SL)")
        families.setdefault(family, {})[flavour] = macro

    # Take the families the verdict covers
    if arguments.cells:
        try:
            listed = read_list(arguments.cells)
        except OSError as error:
            sys.exit(f"vt_variants: FAIL: {error}")
        if not listed:
            sys.exit(f"vt_variants: FAIL: {arguments.cells} names no master")
        judged = set()
        for master in listed:
            family = family_of(master)[0]
            if family not in families:
                sys.exit(f"vt_variants: FAIL: {master} from {arguments.cells} is in none of the LEFs")
            judged.add(family)
        print(f"vt_variants: {arguments.cells}: {len(listed)} masters in {len(judged)} families")
    else:
        judged = set(families)

    # Compare every variant with its R cell
    compared = alike = 0
    differing = {}
    missing = {}
    items = Counter()
    foreign_suffix = own_implant = 0
    for family in sorted(families):
        variants = families[family]
        absent = [flavour for flavour in FLAVOURS if flavour not in variants]
        if absent:
            missing[family] = absent
        if "R" not in variants:
            continue
        compared += 1
        changes = []
        for flavour in FLAVOURS[1:]:
            if flavour not in variants:
                continue
            for item, detail in compare(variants["R"], variants[flavour]):
                changes.append(f"{flavour}: {detail}")
                items[item] += 1
        for macro in variants.values():
            flavour = family_of(macro["name"])[1]
            if macro.get("FOREIGN") and macro["FOREIGN"][0].endswith("_" + flavour):
                foreign_suffix += 1
            if any(layer.startswith(flavour + "VT") for layer, _, _ in macro["obs"]):
                own_implant += 1
        if changes:
            differing[family] = changes
        elif not absent:
            alike += 1

    # Report
    failed = []
    for family, changes in differing.items():
        verdict = "differs" if family in judged else "differs, not listed"
        for change in changes:
            print(f"vt_variants: {verdict}: {family} {change}")
        if family in judged:
            failed.append(family)
    for family, absent in missing.items():
        verdict = "missing" if family in judged else "missing, not listed"
        print(f"vt_variants: {verdict}: {family} has no {', '.join(flavour for flavour in absent)} variant")
        if family in judged and family not in failed:
            failed.append(family)

    print(f"vt_variants: cells compared: {compared} families of R cells with their L and SL variants")
    print(f"vt_variants: cells alike: {alike}")
    print(f"vt_variants: cells that differ: {len(differing)}" + "".join(f", {item} {count}" for item, count in items.most_common()))
    print(f"vt_variants: variants missing: {sum(len(absent) for absent in missing.values())} in {len(missing)} families")
    print(f"vt_variants: differences by flavour that are expected: FOREIGN name with the flavour suffix in {foreign_suffix} macros, "
          f"own implant layers (RVTN/RVTP, LVTN/LVTP, SLVTN/SLVTP) in the OBS of {own_implant} macros")
    if arguments.cells:
        print(f"vt_variants: listed families: {len(judged)}, failing {len(failed)}, "
              f"families outside the list that differ or lack a variant: {len((set(differing) | set(missing)) - judged)}")
    if failed:
        print(f"vt_variants: FAIL: {len(failed)} families differ or lack a variant")
        return 1
    print("vt_variants: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
