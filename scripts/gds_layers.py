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
    """Shapes of the top cell by layer, and its instances by cell with the layers that each cell draws."""
    if not os.path.isfile(path):
        raise SystemExit("gds layers: no file %s" % path)
    layout = db.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        raise SystemExit("gds layers: %s has %d top cells, not one" % (path, len(tops)))
    top = tops[0]
    keys = {index: (layout.get_info(index).layer, layout.get_info(index).datatype) for index in layout.layer_indexes()}
    shapes = {}
    for index, key in keys.items():
        counts = collections.Counter(str(shape) for shape in top.shapes(index).each())
        if counts:
            shapes[key] = counts
    instances = collections.Counter()
    drawn = {}
    for instance in top.each_inst():
        cell = layout.cell(instance.cell_index)
        instances[(cell.name, str(instance.trans))] += 1
        if cell.name not in drawn:
            drawn[cell.name] = {key for index, key in keys.items() if not cell.bbox_per_layer(index).empty()}
    return top.name, shapes, instances, drawn


def difference(before, after):
    removed = sum((before - after).values())
    added = sum((after - before).values())
    return removed, added


# A via cell draws one cut layer between two metal layers, and nothing else
def is_via(layers):
    return len(layers) == 3


def compare(before_path, after_path, names=None):
    names = names or {}
    name_before, before, cells_before, drawn_before = top_shapes(before_path)
    name_after, after, cells_after, drawn_after = top_shapes(after_path)
    drawn = dict(drawn_before)
    drawn.update(drawn_after)

    # Placed cells that differ, by cell name, and the layers their vias touch
    removed_cells = cells_before - cells_after
    added_cells = cells_after - cells_before
    via_changes = collections.defaultdict(lambda: [0, 0])
    other_cells = collections.Counter()
    for (cell, trans), count in removed_cells.items():
        if is_via(drawn[cell]):
            for key in drawn[cell]:
                via_changes[key][0] += count
        else:
            other_cells[cell] += count
    for (cell, trans), count in added_cells.items():
        if is_via(drawn[cell]):
            for key in drawn[cell]:
                via_changes[key][1] += count
        else:
            other_cells[cell] += count

    lines = ["Shapes per GDS layer, %s against %s" % (after_path, before_path), ""]
    lines.append("Wires are the top cell's shapes (count before and after, removed, added), and")
    lines.append("vias are placed via cells, counted on each layer that they draw (a V1 via draws M1, V1 and M2).")
    lines.append("")
    lines.append("%-8s %-14s %10s %10s %9s %9s %10s %10s" % (
        "layer", "name", "wires", "after", "removed", "added", "vias out", "vias in"))
    changed = []
    for key in sorted(set(before) | set(after) | set(via_changes)):
        old = before.get(key, collections.Counter())
        new = after.get(key, collections.Counter())
        removed, added = difference(old, new)
        vias_out, vias_in = via_changes.get(key, [0, 0])
        lines.append("%-8s %-14s %10d %10d %9d %9d %10d %10d" % (
            "%d/%d" % key, names.get(key, "-"), sum(old.values()), sum(new.values()), removed, added, vias_out, vias_in))
        if removed or added or vias_out or vias_in:
            changed.append("%d/%d" % key)
    lines.append("")
    lines.append("placed cells other than vias that differ: %d%s" % (
        sum(other_cells.values()), "".join(" %s x%d" % item for item in other_cells.most_common(5))))
    lines.append("layers that differ: %s" % (" ".join(changed) if changed else "none"))
    if name_before != name_after:
        lines.append("top cell renamed from %s to %s" % (name_before, name_after))
    return lines, changed, sum(other_cells.values())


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
