#!/usr/bin/env python3
"""Holds a layout's outline and pins to the committed pin reference of release 1.1."""

import argparse
import os
import re
import sys

REFERENCE = "views/lre.pins"
EDGES = ("west", "east", "north", "south")

# Orientation of a DEF pin: the shape's corner (x, y) goes to these
ORIENTATIONS = {
    "N": lambda x, y: (x, y),
    "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x),
    "FE": lambda x, y: (-y, -x),
}


class Miss(Exception):
    pass


class Pins:
    def __init__(self, source):
        self.source = source
        self.outline = None
        self.direction = {}
        self.shapes = {}

    def add_shape(self, name, layer, x0, y0, x1, y1):
        box = (layer, min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))
        self.shapes.setdefault(name, []).append(box)

    def edge(self, name):
        """Edge of the die that a signal pin touches, or None for a supply strap."""
        if self.outline is None:
            return None
        x0, y0, x1, y1 = self.outline
        for layer, left, bottom, right, top in self.shapes.get(name, []):
            if left <= x0:
                return "west"
            if right >= x1:
                return "east"
            if top >= y1:
                return "north"
            if bottom <= y0:
                return "south"
        return None

    def order(self):
        """Signal pins of each edge, by position along it."""
        found = {edge: [] for edge in EDGES}
        for name, boxes in self.shapes.items():
            edge = self.edge(name)
            if edge is None or self.direction.get(name) == "INOUT":
                continue
            layer, left, bottom, right, top = min(boxes)
            along = bottom + top if edge in ("west", "east") else left + right
            found[edge].append((along, name))
        return {edge: [name for along, name in sorted(pins)] for edge, pins in found.items()}


def read_text(path):
    if not os.path.isfile(path):
        raise Miss("cannot read %s" % path)
    with open(path) as file:
        return file.read()


def micro(value):
    return int(round(float(value) * 1000))


# LEF abstract, coordinates in um

def read_lef(path):
    pins = Pins(path)
    text = re.sub(r"#[^\n]*", "", read_text(path))
    size = re.search(r"\bSIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", text)
    if not size:
        raise Miss("%s: no SIZE" % path)
    pins.outline = (0, 0, micro(size.group(1)), micro(size.group(2)))
    for match in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", text, re.S | re.M):
        name, body = match.group(1), match.group(2)
        direction = re.search(r"\bDIRECTION\s+(\w+)", body)
        pins.direction[name] = direction.group(1) if direction else ""
        layer = None
        for statement in body.split(";"):
            words = statement.split()
            if "LAYER" in words[:-1]:
                layer = words[words.index("LAYER") + 1]
            elif len(words) >= 5 and words[0] == "RECT":
                if layer is None:
                    raise Miss("%s: pin %s has a shape before its layer" % (path, name))
                pins.add_shape(name, layer, *[micro(value) for value in words[-4:]])
        if name not in pins.shapes:
            raise Miss("%s: pin %s has no shape" % (path, name))
    return pins


# DEF, coordinates in database units

def read_def(path):
    pins = Pins(path)
    text = read_text(path)
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text)
    scale = 1000.0 / int(units.group(1)) if units else 1.0
    die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    if not die:
        raise Miss("%s: no DIEAREA" % path)
    pins.outline = tuple(int(round(int(value) * scale)) for value in die.groups())
    section = re.search(r"^PINS\s+\d+\s*;(.*?)^END PINS", text, re.S | re.M)
    if not section:
        raise Miss("%s: no PINS section" % path)
    for statement in section.group(1).split(";"):
        words = statement.replace("(", " ").replace(")", " ").split()
        if len(words) < 2 or words[0] != "-":
            continue
        name = words[1]
        boxes = []
        ports = []
        index = 2
        while index < len(words):
            word = words[index]
            if word == "DIRECTION":
                pins.direction[name] = words[index + 1]
            elif word == "PORT" and boxes:
                ports.append((boxes, None))
                boxes = []
            elif word == "LAYER":
                layer = words[index + 1]
                index += 2
                while not re.fullmatch(r"-?\d+", words[index]):
                    index += 2
                boxes.append((layer, [int(value) for value in words[index:index + 4]]))
                index += 3
            elif word in ("PLACED", "FIXED", "COVER"):
                point = (int(words[index + 1]), int(words[index + 2]), words[index + 3])
                ports.append((boxes, point))
                boxes = []
                index += 3
            index += 1
        if not ports:
            raise Miss("%s: pin %s is not placed" % (path, name))
        for boxes, point in ports:
            if point is None:
                raise Miss("%s: pin %s has a port without a place" % (path, name))
            x, y, orientation = point
            turn = ORIENTATIONS[orientation]
            for layer, (x0, y0, x1, y1) in boxes:
                a = turn(x0, y0)
                b = turn(x1, y1)
                pins.add_shape(name, layer, *[int(round(value * scale)) for value in
                                              (x + a[0], y + a[1], x + b[0], y + b[1])])
        if name not in pins.shapes:
            raise Miss("%s: pin %s has no shape" % (path, name))
    return pins


def read_layout(path):
    if path.endswith(".lef"):
        return read_lef(path)
    if path.endswith(".def"):
        return read_def(path)
    raise Miss("%s: neither a LEF nor a DEF" % path)


# Reference

def write_reference(lef_path, out_path):
    pins = read_lef(lef_path)
    lines = ["# Pin reference of the lre block, written by scripts/check_pins.py --write-reference from %s"
             % lef_path,
             "# Coordinates in nm. The order lines list each edge's signal pins by position along it.",
             "outline %d %d %d %d" % pins.outline]
    for name in sorted(pins.shapes):
        for box in sorted(pins.shapes[name]):
            lines.append("pin %s %s %s %d %d %d %d" % ((name, pins.direction[name]) + box))
    for edge, names in pins.order().items():
        lines.append("order %s %s" % (edge, " ".join(names)))
    with open(out_path, "w") as file:
        file.write("\n".join(lines) + "\n")
    print("pins: reference of %d pins written to %s" % (len(pins.shapes), out_path))


def read_reference(path):
    pins = Pins(path)
    order = {}
    for number, line in enumerate(read_text(path).splitlines(), 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "outline" and len(words) == 5:
            pins.outline = tuple(int(value) for value in words[1:])
        elif words[0] == "pin" and len(words) == 8:
            pins.direction[words[1]] = words[2]
            pins.add_shape(words[1], words[3], *[int(value) for value in words[4:]])
        elif words[0] == "order" and words[1] in EDGES:
            order[words[1]] = words[2:]
        else:
            raise Miss("%s:%d: cannot read '%s'" % (path, number, line[:60]))
    if pins.outline is None or not pins.shapes or set(order) != set(EDGES):
        raise Miss("%s: outline, pins or edge order missing" % path)
    return pins, order


def compare(layout, reference, reference_order):
    misses = []
    if layout.outline != reference.outline:
        misses.append("outline %s, reference %s" % (layout.outline, reference.outline))
    for name in sorted(set(reference.shapes) - set(layout.shapes)):
        misses.append("pin %s missing" % name)
    for name in sorted(set(layout.shapes) - set(reference.shapes)):
        misses.append("pin %s not in the reference" % name)
    for name in sorted(set(layout.shapes) & set(reference.shapes)):
        if layout.direction.get(name) != reference.direction.get(name):
            misses.append("pin %s is %s, reference %s" % (name, layout.direction.get(name),
                                                            reference.direction.get(name)))
        have = sorted(layout.shapes[name])
        want = sorted(reference.shapes[name])
        if [box[0] for box in have] != [box[0] for box in want]:
            misses.append("pin %s on %s, reference %s" % (name, ",".join(sorted({box[0] for box in have})),
                                                          ",".join(sorted({box[0] for box in want}))))
        elif have != want:
            misses.append("pin %s moved: %s, reference %s" % (name, have[0][1:], want[0][1:]))
    order = layout.order()
    for edge in EDGES:
        if order[edge] != reference_order[edge]:
            first = next((index for index, (a, b) in enumerate(zip(order[edge], reference_order[edge]))
                          if a != b), min(len(order[edge]), len(reference_order[edge])))
            misses.append("%s edge order differs from place %d (%s, reference %s)" % (
                edge, first, " ".join(order[edge][first:first + 2]),
                " ".join(reference_order[edge][first:first + 2])))
    return misses


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("layout", nargs="?", help="built LEF or final DEF")
    parser.add_argument("--reference", default=REFERENCE)
    parser.add_argument("--write-reference", metavar="LEF", help="write the reference from this LEF")
    args = parser.parse_args()
    try:
        if args.write_reference:
            write_reference(args.write_reference, args.reference)
            return 0
        if not args.layout:
            raise Miss("no layout given")
        reference, reference_order = read_reference(args.reference)
        layout = read_layout(args.layout)
        misses = compare(layout, reference, reference_order)
    except (Miss, OSError, ValueError, IndexError, KeyError) as error:
        print("pins: FAIL, %s" % error)
        return 1
    for miss in misses[:40]:
        print("  %s" % miss)
    if len(misses) > 40:
        print("  and %d more" % (len(misses) - 40))
    if misses:
        print("pins: FAIL, %d misses in %s" % (len(misses), args.layout))
        return 1
    print("pins: PASS, outline and %d pins of %s equal the reference" % (len(reference.shapes), args.layout))
    return 0


if __name__ == "__main__":
    sys.exit(main())
