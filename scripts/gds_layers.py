#!/usr/bin/env python3
"""Shapes of the top cell that differ between two GDS files, per layer."""

import argparse
import collections
import os
import sys
import re
import tempfile
from xml.etree import ElementTree

import klayout.db as db

def layer_names(path):
    """Names of layer/datatype pairs from a KLayout layer properties file."""
    names = {}
    if not path:
        return names
    if not os.path.isfile(path):
        raise SystemExit("gds layers: no layer properties file %s" % path)
    for entry in ElementTree.parse(path).getroot().iter("properties"):
        source = entry.findtext("source") or ""
        name = entry.findtext("name") or ""
        match = re.match(r"^(\d+)/(\d+)@", source)
        if match:
            names[(int(match.group(1)), int(match.group(2)))] = " ".join(name.split()[3:]) or name
    return names


def top_shapes(path):
    """Shapes and instances of the top cell, counted by layer and by text."""
    if not os.path.isfile(path):
        raise SystemExit("gds layers: no file %s" % path)
    layout = db.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        raise SystemExit("gds layers: %s has %d top cells, not one" % (path, len(tops)))
    top = tops[0]
    shapes = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        counts = collections.Counter()
        for shape in top.shapes(index).each():
            counts[str(shape)] += 1
        if counts:
            shapes[(info.layer, info.datatype)] = counts
    instances = collections.Counter()
    for instance in top.each_inst():
        instances["%s %s" % (layout.cell(instance.cell_index).name, instance.trans)] += 1
    return top.name, shapes, instances


def difference(before, after):
    removed = sum((before - after).values())
    added = sum((after - before).values())
    return removed, added


def compare(before_path, after_path, names=None):
    names = names or {}
    name_before, before, cells_before = top_shapes(before_path)
    name_after, after, cells_after = top_shapes(after_path)
    lines = ["Top cell shapes per GDS layer, %s against %s" % (after_path, before_path), ""]
    lines.append("%-8s %-14s %10s %10s %9s %9s" % ("layer", "name", "before", "after", "removed", "added"))
    changed = []
    for key in sorted(set(before) | set(after)):
        old = before.get(key, collections.Counter())
        new = after.get(key, collections.Counter())
        removed, added = difference(old, new)
        lines.append("%-8s %-14s %10d %10d %9d %9d" % (
            "%d/%d" % key, names.get(key, "-"), sum(old.values()), sum(new.values()), removed, added))
        if removed or added:
            changed.append("%d/%d" % key)
    removed, added = difference(cells_before, cells_after)
    lines.append("")
    lines.append("cell instances: %d before, %d after, %d removed, %d added" % (
        sum(cells_before.values()), sum(cells_after.values()), removed, added))
    lines.append("layers that differ: %s" % (" ".join(changed) if changed else "none"))
    if name_before != name_after:
        lines.append("top cell renamed from %s to %s" % (name_before, name_after))
    return lines, changed, removed + added


def self_test():
    """Two small layouts, one wire moved on layer 30/0, must differ there alone."""
    with tempfile.TemporaryDirectory() as folder:
        paths = []
        for shift in (0, 100):
            layout = db.Layout()
            top = layout.create_cell("top")
            top.shapes(layout.layer(30, 0)).insert(db.Box(shift, 0, shift + 1000, 36))
            top.shapes(layout.layer(19, 0)).insert(db.Box(0, 0, 500, 36))
            path = os.path.join(folder, "case_%d.gds" % shift)
            layout.write(path)
            paths.append(path)
        lines, changed, cells = compare(paths[0], paths[1])
    if changed != ["30/0"] or cells:
        print("\n".join(lines))
        print("self-test: FAIL, expected layer 30/0 alone to differ")
        return 1
    print("self-test: PASS, a moved wire shows on 30/0 alone")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("before", nargs="?")
    parser.add_argument("after", nargs="?")
    parser.add_argument("--layer-properties", help="KLayout layer properties file that names the layers")
    parser.add_argument("--self-test", action="store_true")
    args = parser.parse_args()
    if args.self_test:
        return self_test()
    if not args.before or not args.after:
        parser.error("two GDS files are needed")
    lines, changed, cells = compare(args.before, args.after, layer_names(args.layer_properties))
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
