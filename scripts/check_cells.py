#!/usr/bin/env python3
"""Threshold flavours of the placed cells against the SLVT limit, the utilization,
and with --hold-limit the hold delay cells counted by where their chains end."""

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


def read_outputs(lef_dir):
    """Output pins of each cell and macro, from the LEF pin directions."""
    outputs = {}
    for path in glob.glob(os.path.join(lef_dir, "*.lef")):
        text = open(path).read()
        for macro, body in re.findall(r"^MACRO (\S+)\n(.*?)^END \1\s*$", text, re.S | re.M):
            pins = re.findall(r"^\s+PIN (\S+)\s*\n\s+DIRECTION (\w+)", body, re.M)
            outputs[macro] = {pin for pin, direction in pins if direction == "OUTPUT"}
    if not outputs:
        raise Unreadable("no pin directions in %s" % lef_dir)
    return outputs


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


# Hold delay cells
# Repair strings HB cells in front of the pin whose hold it mends, mixed
# with the buffers that repair and the port buffering put on the same net.
# A cell is counted once, by the pins where its chain ends: the first pins
# behind it that are neither HB nor buffer inputs. A chain that starts at an
# input port, directly or through buffers, and ends at a flop's D pin is a
# port chain.
HOLD_CELL = re.compile(r"^HB\d+x\w+_ASAP7_75t_(R|L|SL)$")
FLOP = re.compile(r"^(DFF|SDF|ASYNC_DFF)")
BUFFER = re.compile(r"^BUFx\w+_ASAP7_75t_(R|L|SL)$")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


def read_nets(path):
    """Each net's connections as (instance, pin), with ports as ('PIN', name)."""
    text = open(path).read()
    section = re.search(r"^NETS (\d+) ;\n(.*?)^END NETS", text, re.S | re.M)
    if not section:
        raise Unreadable("no NETS section in %s" % path)
    components = dict(re.findall(r"^\s+- (\S+) (\S+) ", text.split("END COMPONENTS")[0], re.M))
    nets = []
    for statement in re.split(r"^\s+- ", section.group(2), flags=re.M)[1:]:
        head = re.split(r"\s\+\s|;", statement, maxsplit=1)[0]
        fields = head.split(None, 1)
        if not fields:
            raise Unreadable("unparsed net: %s" % statement[:80])
        rest = fields[1] if len(fields) > 1 else ""
        pairs = CONNECTION.findall(rest)
        if CONNECTION.sub("", rest).strip():
            raise Unreadable("unparsed net: %s" % head[:80])
        nets.append((fields[0], pairs))
    if len(nets) != int(section.group(1)):
        raise Unreadable("%d nets read, %s declared" % (len(nets), section.group(1)))
    return components, nets


def hold_classes(components, nets, outputs):
    driver = {}
    sinks = {}
    fanin = {}
    for name, pairs in nets:
        source = None
        loads = []
        for inst, pin in pairs:
            if inst == "PIN":
                source = source or ("PIN", pin)
                continue
            if inst not in components:
                raise Unreadable("net %s joins %s, which is not a component" % (name, inst))
            master = components[inst]
            if master not in outputs:
                raise Unreadable("no pin directions for %s" % master)
            if pin in outputs[master]:
                source = (inst, pin)
            else:
                loads.append((inst, pin))
        for inst, pin in loads:
            fanin[(inst, pin)] = name
        driver[name] = source
        if source and source[0] != "PIN":
            sinks[source[0]] = loads

    def is_hold(inst):
        return inst != "PIN" and HOLD_CELL.match(components[inst]) is not None

    def from_port(inst):
        """Whether the chain that holds inst starts at an input port."""
        seen = set()
        while inst not in seen:
            seen.add(inst)
            net = fanin.get((inst, "A"))
            source = driver.get(net) if net else None
            if source is None:
                return False
            if source[0] == "PIN":
                return True
            if not (is_hold(source[0]) or BUFFER.match(components[source[0]])):
                return False
            inst = source[0]
        return False

    def class_of(inst, pin, port_chain):
        master = components[inst]
        if pin == "SI":
            return "scan link (SI)"
        if FLOP.match(master) and pin == "D":
            return "port flop D, from an input port" if port_chain else "flop D, other"
        if master.startswith("fakeram"):
            bus = re.sub(r"\\?\[.*", "", pin)
            return "SRAM %s %s" % (inst.split(".")[0], "wd_in" if bus == "wd_in" else "address and enables")
        return "logic inputs"

    counts = {}
    for inst, master in components.items():
        if not HOLD_CELL.match(master):
            continue
        port_chain = from_port(inst)
        ends = set()
        stack = [inst]
        visited = set()
        while stack:
            cell = stack.pop()
            if cell in visited:
                continue
            visited.add(cell)
            for load, pin in sinks.get(cell, []):
                if is_hold(load) or BUFFER.match(components[load]):
                    stack.append(load)
                else:
                    ends.add(class_of(load, pin, port_chain))
        if not ends:
            label = "no load"
        elif len(ends) == 1:
            label = ends.pop()
        else:
            label = "several classes"
        counts[label] = counts.get(label, 0) + 1
    return counts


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
    parser.add_argument("--hold-limit", type=int, help="most hold delay cells allowed; counts them by class")
    args = parser.parse_args()

    try:
        sizes = read_sizes(args.lef_dir)
        masters, core_area = read_def(args.def_file, sizes)
        flavours, physical, macros, cell_area, macro_area = count(masters, sizes)
        if args.hold_limit is not None:
            components, nets = read_nets(args.def_file)
            hold = hold_classes(components, nets, read_outputs(args.lef_dir))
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

    failed = False
    if args.hold_limit is not None:
        total = sum(hold.values())
        print("%-44s %8s" % ("hold delay cells, chain ends at", "cells"))
        for label in sorted(hold, key=lambda k: (-hold[k], k)):
            print("%-44s %8d" % (label, hold[label]))
        print("%-44s %8d" % ("all hold delay cells", total))
        if total > args.hold_limit:
            print("cells: FAIL, %d hold delay cells, over %d" % (total, args.hold_limit))
            failed = True

    share = flavours["SLVT"] / logic
    if share > SLVT_LIMIT:
        print("cells: FAIL, SLVT %.1f%% of cells, over %.0f%%" % (100 * share, 100 * SLVT_LIMIT))
        return 1
    if failed:
        return 1
    held = ""
    if args.hold_limit is not None:
        held = ", %d hold delay cells (at most %d)" % (sum(hold.values()), args.hold_limit)
    print("cells: PASS, SLVT %.1f%% of cells (at most %.0f%%), utilization %.1f%%%s"
          % (100 * share, 100 * SLVT_LIMIT, 100 * utilization, held))
    return 0


if __name__ == "__main__":
    sys.exit(main())
