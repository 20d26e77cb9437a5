#!/usr/bin/env python3
"""Threshold flavours of the placed cells against the SLVT limit, and the utilization."""

import argparse
import glob
import os
import re
import sys

SLVT_LIMIT = 0.28
FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
STANDARD_CELL = re.compile(r"^(\w+)_ASAP7_75t_(R|L|SL)$")

# Taps hold rows and wells, and fill and decap cells only fill gaps, so none
# of them counts towards the SLVT share. Fill and decap cells are left out of
# the utilization as well, which then reads the same after routing.
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
FILL = re.compile(r"^(FILLER|DECAP)")


class Unreadable(Exception):
    pass


def read_sizes(lef_dir):
    sizes = {}
    for path in glob.glob(os.path.join(lef_dir, "*.lef")):
        text = open(path).read()
        for name, width, height in re.findall(r"^(?:MACRO|SITE) (\S+).*?^\s+SIZE ([\d.]+) BY ([\d.]+)", text, re.S | re.M):
            sizes[name] = (float(width), float(height))
    if not sizes:
        raise Unreadable("no cell sizes in %s" % lef_dir)
    return sizes


def read_def(path, sizes):
    """Masters of the components and the core, which is the extent of the rows."""
    if not os.path.isfile(path):
        raise Unreadable("cannot read %s" % path)
    text = open(path).read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    if not units:
        raise Unreadable("no units in %s" % path)
    scale = float(units.group(1))

    rows = re.findall(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY 1 STEP (\d+) \d+ ;", text, re.M)
    if not rows or len(rows) != len(re.findall(r"^ROW ", text, re.M)):
        raise Unreadable("rows of %s missing or not read" % path)
    if rows[0][0] not in sizes:
        raise Unreadable("no size for site %s" % rows[0][0])
    core_width = (max(int(r[1]) + int(r[3]) * int(r[4]) for r in rows) - min(int(r[1]) for r in rows)) / scale
    core_height = (max(int(r[2]) for r in rows) - min(int(r[2]) for r in rows)) / scale + sizes[rows[0][0]][1]

    section = re.search(r"^COMPONENTS (\d+) ;\n(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        raise Unreadable("no COMPONENTS section in %s" % path)
    statements = [s.strip() for s in section.group(2).split(";") if s.strip()]
    masters = []
    for statement in statements:
        fields = statement.split()
        if len(fields) < 3 or fields[0] != "-":
            raise Unreadable("unparsed component: %s" % statement[:80])
        masters.append(fields[2])
    if len(masters) != int(section.group(1)):
        raise Unreadable("%d components read, %s declared" % (len(masters), section.group(1)))
    return masters, core_width * core_height


def count(masters, sizes):
    flavours = {name: 0 for name in FLAVOURS.values()}
    physical = 0
    macros = 0
    cell_area = 0.0
    macro_area = 0.0
    for master in masters:
        if master not in sizes:
            raise Unreadable("no LEF size for %s" % master)
        area = sizes[master][0] * sizes[master][1]
        match = STANDARD_CELL.match(master)
        if match:
            if not FILL.match(master):
                cell_area += area
            if PHYSICAL.match(master):
                physical += 1
            else:
                flavours[FLAVOURS[match.group(2)]] += 1
        elif master.startswith("fakeram"):
            macros += 1
            macro_area += area
        else:
            raise Unreadable("%s is neither a kit cell nor an SRAM macro" % master)
    return flavours, physical, macros, cell_area, macro_area


def main():
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="placed or routed DEF")
    parser.add_argument("--lef-dir", default=os.path.join(flow_home, "platforms", "asap7", "lef"))
    args = parser.parse_args()

    try:
        sizes = read_sizes(args.lef_dir)
        masters, core_area = read_def(args.def_file, sizes)
        flavours, physical, macros, cell_area, macro_area = count(masters, sizes)
    except (Unreadable, OSError, ValueError) as error:
        print("cells: FAIL, cannot check: %s" % error)
        return 1

    logic = sum(flavours.values())
    if logic == 0:
        print("cells: FAIL, cannot check: no standard cells in %s" % args.def_file)
        return 1
    print("%-7s %8s %7s" % ("flavour", "cells", "share"))
    for name, number in flavours.items():
        print("%-7s %8d %6.1f%%" % (name, number, 100.0 * number / logic))
    print("%d cells counted, %d taps and fill cells and %d macros left out" % (logic, physical, macros))
    utilization = (cell_area + macro_area) / core_area
    print("utilization %.1f%%: %.1f um2 of cells and %.1f um2 of macros in a core of %.1f um2"
          % (100 * utilization, cell_area, macro_area, core_area))

    share = flavours["SLVT"] / logic
    if share > SLVT_LIMIT:
        print("cells: FAIL, SLVT %.1f%% of cells, over %.0f%%" % (100 * share, 100 * SLVT_LIMIT))
        return 1
    print("cells: PASS, SLVT %.1f%% of cells (at most %.0f%%), utilization %.1f%%"
          % (100 * share, 100 * SLVT_LIMIT, 100 * utilization))
    return 0


if __name__ == "__main__":
    sys.exit(main())
