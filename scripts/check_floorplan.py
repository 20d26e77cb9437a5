#!/usr/bin/env python3
"""Holds the placed lre block and the layout settings to the floorplan, scan and spare-cell targets."""

import argparse
import glob
import os
import re
import sys

# Targets of the floorplan
UTILIZATION = 0.53
UTILIZATION_TOLERANCE = 0.01
# The outline is release 1.1's, sized for 53% from its netlist. A smaller
# netlist in the same outline starts lower (release 1.4's gates remove the
# TX crossing's hold multiplexers), so the lower bound only catches a netlist
# that lost part of the design.
UTILIZATION_FLOOR = 0.47
ASPECT = 1.5
ASPECT_TOLERANCE = 0.005
TOP_SIGNAL_LAYER = 7
SCAN_CHAINS = 16
OCC_REACH = 10.0
OCC_PINS = {"u_occ_core.u_or": "clk_core", "u_occ_net.u_or": "clk_net"}

# Line buffers from west to east. The left one of each pair is mirrored (FN),
# so the pin edges of a pair face each other. Order table mirrored at the
# west end, in-flight table plain at the east end.
BUFFER_ORIENTATIONS = ["FN", "N", "FN", "N"]
TABLE_ORIENTATIONS = {"order": "FN", "inflight": "N"}

PIN_SIDES = [
    (r"(sn|cm)_", "west", {"M4", "M6"}),
    (r"(tx|rx)_|clk_net$", "east", {"M4", "M6"}),
    (r"ring_|clk_cfg$|clk_core$", "north", {"M5", "M7"}),
    (r"scan_|occ_|test_mode$|rst_", "south", {"M5", "M7"}),
]

# Spare cells
# One cluster per tile of a 7 x 5 grid over the core. The share band takes
# the count at placement and at the end of the flow, and the reach is half
# a tile's diagonal (20.7 um) and half a cluster's width (3.1 um).
SPARE = re.compile(r"^spare_(\d+)_(\d+)_(\w+)$")
SPARE_SHARE = (0.008, 0.0125)
SPARE_REACH = 24.0
SPARE_KINDS = ["INV", "BUF", "NAND2", "NOR2", "AOI", "OAI", "XOR2", "SDFH", "TIEHI", "TIELO"]
NOT_PLACED_CELLS = re.compile(r"^(TAPCELL|FILLER|DECAP|fakeram)")

# Version tie cells of the ID register, bit i from u_tie_i, and the TX
# crossing's clock gates. Each check applies where the layout's RTL has the
# wrapper or the gates. A gate drives one entry's 612 flops, which spread
# over the whole crossing (about 120 um across), so their centre lies within
# about 5 um of the crossing's, and the bound allows twice that beyond the
# nearest row.
VERSION = 0x03
VERSION_TIE = re.compile(r"^u_regions\.u_version\.u_tie_(\d)$")
VERSION_REACH = 5.0
TX_GATE = re.compile(r"^u_tx_cross\.g_entry\[(\d+)\]\.u_gate\.u_icg$")
TX_GATES = 12
TX_GATE_REACH = 10.0

SCAN_FLOP = re.compile(r"^SDFH")
PLAIN_REGISTER = re.compile(r"^(DFF|DHL|DLL|ASYNC)")
LOCKUP = re.compile(r"^DLL")
REPEATER = re.compile(r"^(BUF|HB|INV|CKINV)")


class Miss(Exception):
    pass


def statements(text, section):
    """Statements of one DEF section, each as a list of tokens."""
    match = re.search(r"^%s\s+\d+\s*;(.*?)^END %s" % (section, section), text, re.S | re.M)
    if not match:
        raise Miss("no %s section" % section)
    body = match.group(1)
    return [item.split() for item in re.split(r";\s*\n", body) if item.strip().startswith("-")]


def read_def(path, sizes):
    if not os.path.isfile(path):
        raise Miss("cannot read %s" % path)
    text = open(path).read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    if not units or not die:
        raise Miss("no units or die area in %s" % path)
    scale = float(units.group(1))
    design = {"die": [int(v) / scale for v in die.groups()], "components": {}, "pins": {}, "nets": {}}

    # The core is the extent of the rows
    rows = re.findall(r"^ROW \S+ (\S+) (\d+) (\d+) \S+ DO (\d+) BY 1 STEP (\d+)", text, re.M)
    if not rows:
        raise Miss("no rows in %s" % path)
    site_height = sizes[rows[0][0]][1]
    design["rows"] = [(int(r[1]) / scale, int(r[2]) / scale, (int(r[1]) + int(r[3]) * int(r[4])) / scale,
                       int(r[2]) / scale + site_height) for r in rows]
    design["core"] = [
        min(int(r[1]) for r in rows) / scale,
        min(int(r[2]) for r in rows) / scale,
        max(int(r[1]) + int(r[3]) * int(r[4]) for r in rows) / scale,
        max(int(r[2]) for r in rows) / scale + site_height,
    ]

    design["status"] = {}
    for tokens in statements(text, "COMPONENTS"):
        name, master = tokens[1], tokens[2]
        place = None
        for status in ("PLACED", "FIXED", "FIRM"):
            if status in tokens:
                at = tokens.index(status)
                place = (int(tokens[at + 2]) / scale, int(tokens[at + 3]) / scale, tokens[at + 5])
                design["status"][name] = status
        design["components"][name] = (master, place)

    for tokens in statements(text, "PINS"):
        name = tokens[1]
        layers = [tokens[i + 1] for i, token in enumerate(tokens) if token == "LAYER"]
        place = None
        for status in ("PLACED", "FIXED"):
            if status in tokens:
                at = tokens.index(status)
                place = (int(tokens[at + 2]) / scale, int(tokens[at + 3]) / scale)
        design["pins"][name] = (layers, place, "SPECIAL" in tokens)

    # A routed net's wiring follows its pins after the first "+"
    for tokens in statements(text, "NETS"):
        pins = tokens[:tokens.index("+")] if "+" in tokens else tokens
        joined = " ".join(pins)
        design["nets"][tokens[1]] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", joined)
    return design


def read_lef_sizes(lef_dir):
    sizes = {}
    for path in glob.glob(os.path.join(lef_dir, "*.lef")):
        text = open(path).read()
        for name, width, height in re.findall(r"^(?:MACRO|SITE) (\S+).*?^\s+SIZE ([\d.]+) BY ([\d.]+)", text, re.S | re.M):
            sizes[name] = (float(width), float(height))
    if not sizes:
        raise Miss("no cell sizes in %s" % lef_dir)
    return sizes


def read_lef_pins(lef_dir):
    """Signal pins of each cell with their direction."""
    pins = {}
    for path in glob.glob(os.path.join(lef_dir, "*.lef")):
        text = open(path).read()
        for name, body in re.findall(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M):
            for pin, direction, use in re.findall(r"^\s*PIN (\S+)\s+DIRECTION (\S+) ;(?:\s+USE (\S+) ;)?", body, re.M):
                if use not in ("POWER", "GROUND"):
                    pins.setdefault(name, {})[pin] = direction
    if not pins:
        raise Miss("no cell pins in %s" % lef_dir)
    return pins


def read_settings(path):
    if not os.path.isfile(path):
        raise Miss("cannot read %s" % path)
    settings = {}
    for name, value in re.findall(r"^set (\S+) (.+)$", open(path).read(), re.M):
        settings[name] = value.strip()
    for name in ("target_utilization", "aspect_ratio", "min_routing_layer", "max_routing_layer",
                 "min_clock_layer", "macro_halo", "scan_chains", "scan_exclude"):
        if name not in settings:
            raise Miss("no %s in %s" % (name, path))
    return settings


def layer_number(layer):
    match = re.fullmatch(r"M(\d+)", layer)
    return int(match.group(1)) if match else None


def box_of(component, sizes):
    master, place = component
    if place is None:
        return None
    width, height = sizes[master]
    if place[2] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (place[0], place[1], place[0] + width, place[1] + height)


def utilization(design, sizes):
    core = design["core"]
    area = 0.0
    for master, place in design["components"].values():
        if master not in sizes:
            raise Miss("no size for %s" % master)
        area += sizes[master][0] * sizes[master][1]
    return area / ((core[2] - core[0]) * (core[3] - core[1]))


# Checks

def check_settings(settings):
    misses = []
    if abs(float(settings["target_utilization"]) - UTILIZATION) > 1e-6:
        misses.append("target utilization %s, not %.2f" % (settings["target_utilization"], UTILIZATION))
    if abs(float(settings["aspect_ratio"]) - ASPECT) > 1e-6:
        misses.append("aspect ratio %s, not %.1f" % (settings["aspect_ratio"], ASPECT))
    for name in ("min_routing_layer", "max_routing_layer", "min_clock_layer"):
        number = layer_number(settings[name])
        if number is None or not 1 <= number <= TOP_SIGNAL_LAYER:
            misses.append("%s %s lies outside M1..M%d" % (name, settings[name], TOP_SIGNAL_LAYER))
    for name, value in settings.items():
        if name.startswith("pin_layers("):
            for layer in value.strip("{}").split():
                number = layer_number(layer)
                if number is None or number > TOP_SIGNAL_LAYER:
                    misses.append("%s holds %s" % (name, layer))
    if int(settings["scan_chains"]) != SCAN_CHAINS:
        misses.append("%s scan chains, not %d" % (settings["scan_chains"], SCAN_CHAINS))
    return misses


def check_outline(design):
    die = design["die"]
    aspect = (die[2] - die[0]) / (die[3] - die[1])
    figure = "die %.3f x %.3f um, aspect %.4f" % (die[2] - die[0], die[3] - die[1], aspect)
    misses = [] if abs(aspect - ASPECT) <= ASPECT_TOLERANCE else ["aspect %.4f, not %.1f" % (aspect, ASPECT)]
    return figure, misses


def check_macros(design, sizes, halo):
    misses = []
    core = design["core"]
    macros = {name: c for name, c in design["components"].items() if c[0].startswith("fakeram")}
    buffers = sorted((c[1][0], name) for name, c in macros.items() if c[0] == "fakeram_256x128" and c[1])
    tables = [(name, c) for name, c in macros.items() if c[0] == "fakeram_256x64"]
    figures = []
    if len(buffers) != 4:
        misses.append("%d placed fakeram_256x128, not 4" % len(buffers))
    else:
        for (x, name), orientation in zip(buffers, BUFFER_ORIENTATIONS):
            place = macros[name][1]
            figures.append("%s %s at (%.3f, %.3f)" % (name, place[2], place[0], place[1]))
            if place[2] != orientation:
                misses.append("%s is %s, not %s" % (name, place[2], orientation))
            if abs(place[1] - core[1]) > 0.05:
                misses.append("%s stands at y %.3f, not on the south core edge %.3f" % (name, place[1], core[1]))
    if len(tables) != 2:
        misses.append("%d fakeram_256x64, not 2" % len(tables))
    for name, component in tables:
        kind = "order" if "order" in name else "inflight" if "inflight" in name else None
        place = component[1]
        if kind is None or place is None:
            misses.append("%s is not a known table or not placed" % name)
            continue
        figures.append("%s %s at (%.3f, %.3f)" % (name, place[2], place[0], place[1]))
        if place[2] != TABLE_ORIENTATIONS[kind]:
            misses.append("%s is %s, not %s" % (name, place[2], TABLE_ORIENTATIONS[kind]))
        if buffers and place[1] < max(box_of(macros[n], sizes)[3] for _, n in buffers):
            misses.append("%s is not north of the line buffers" % name)

    # No standard cell may overlap a macro or its halo
    keepouts = []
    for name, component in macros.items():
        box = box_of(component, sizes)
        if box:
            keepouts.append((name, (box[0] - halo, box[1] - halo, box[2] + halo, box[3] + halo)))
    intruders = []
    for name, component in design["components"].items():
        if name in macros or component[1] is None:
            continue
        box = box_of(component, sizes)
        for macro, area in keepouts:
            if box[0] < area[2] - 1e-3 and box[2] > area[0] + 1e-3 and box[1] < area[3] - 1e-3 and box[3] > area[1] + 1e-3:
                intruders.append("%s in the halo of %s" % (name, macro))
    if intruders:
        misses.append("%d cells inside macro halos, such as %s" % (len(intruders), intruders[0]))
    return figures, misses


def check_pins(design):
    misses = []
    die = design["die"]
    positions = {}
    for name, (layers, place, special) in design["pins"].items():
        if special:
            continue
        if place is None:
            misses.append("pin %s is not placed" % name)
            continue
        x, y = place
        side = "west" if x <= die[0] + 0.5 else "east" if x >= die[2] - 0.5 else \
               "south" if y <= die[1] + 0.5 else "north" if y >= die[3] - 0.5 else "inside"
        for pattern, expected_side, expected_layers in PIN_SIDES:
            if re.match(pattern, name):
                if side != expected_side:
                    misses.append("pin %s on the %s edge, not %s" % (name, side, expected_side))
                if not set(layers) <= expected_layers:
                    misses.append("pin %s on %s, not %s" % (name, "/".join(layers), "/".join(sorted(expected_layers))))
                break
        else:
            misses.append("pin %s has no side in the floorplan" % name)
        positions[name] = (x, y, side)

    # Bit order along the edge
    buses = {}
    for name, (x, y, side) in positions.items():
        match = re.fullmatch(r"(.+)\[(\d+)\]", name)
        if match:
            along = y if side in ("west", "east") else x
            buses.setdefault(match.group(1), []).append((int(match.group(2)), along))
    for bus, bits in buses.items():
        steps = [b[1] - a[1] for a, b in zip(sorted(bits), sorted(bits)[1:])]
        if steps and not (all(s > 0 for s in steps) or all(s < 0 for s in steps)):
            misses.append("bus %s is not in bit order along its edge" % bus)

    middle = (die[1] + die[3]) / 2
    if "clk_net" in positions and abs(positions["clk_net"][1] - middle) > 2.0:
        misses.append("clk_net at y %.2f, not at the middle of the east edge (%.2f)" % (positions["clk_net"][1], middle))
    if "clk_core" in positions and positions["clk_core"][0] < die[2] - 10.0:
        misses.append("clk_core at x %.2f, over 10 um from the northeast corner" % positions["clk_core"][0])
    return misses


def check_clock_controllers(design, sizes):
    """Each OCC's output cell lies within reach of its clock pin."""
    misses = []
    figures = []
    for cell, port in OCC_PINS.items():
        if cell not in design["components"] or port not in design["pins"]:
            misses.append("no %s or no port %s" % (cell, port))
            continue
        box = box_of(design["components"][cell], sizes)
        pin = design["pins"][port][1]
        if box is None or pin is None:
            misses.append("%s or %s is not placed" % (cell, port))
            continue
        distance = ((box[0] + box[2]) / 2 - pin[0]) ** 2 + ((box[1] + box[3]) / 2 - pin[1]) ** 2
        distance **= 0.5
        figures.append("%s %.1f um from %s" % (cell, distance, port))
        if distance > OCC_REACH:
            misses.append("%s is %.1f um from %s, over %.0f" % (cell, distance, port, OCC_REACH))
    return "; ".join(figures), misses


def plain_name(name):
    return name.replace("\\", "")


def centre_of(component, sizes):
    box = box_of(component, sizes)
    return ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)


def pin_nets(design):
    """Net of each instance pin."""
    nets = {}
    for net, pins in design["nets"].items():
        for inst, pin in pins:
            nets[(inst, pin)] = net
    return nets


def spare_clusters(design):
    clusters = {}
    for name in design["components"]:
        match = SPARE.match(name)
        if match:
            clusters.setdefault((int(match.group(1)), int(match.group(2))), []).append(name)
    return clusters


def chained_names(chains_path):
    if not os.path.isfile(chains_path):
        raise Miss("cannot read %s" % chains_path)
    names = set()
    for line in open(chains_path):
        fields = line.split()
        if len(fields) > 2 and fields[0] not in ("#", "chain"):
            names.add(fields[2])
    return names


def read_spare_list(path):
    """Spares that a metal-only change reconnected: instance, master and role on each line."""
    if not os.path.isfile(path):
        raise Miss("cannot read %s" % path)
    listed = {}
    for number, line in enumerate(open(path), 1):
        fields = line.split()
        if not fields or fields[0].startswith("#"):
            continue
        if len(fields) != 3 or not SPARE.match(fields[0]):
            raise Miss("%s line %d is not INSTANCE MASTER ROLE of a spare cell" % (path, number))
        if fields[0] in listed:
            raise Miss("%s lists %s twice" % (path, fields[0]))
        listed[fields[0]] = (fields[1], fields[2])
    if not listed:
        raise Miss("%s lists no spare cell" % path)
    return listed


def peers(layout, layout_nets, lef_pins, name, pin, skip=()):
    """The driver of an input pin's net, or the loads of an output pin's net."""
    members = layout["nets"].get(layout_nets.get((name, pin)), [])
    output = lef_pins[layout["components"][name][0]][pin] == "OUTPUT"
    found = []
    for inst, other in members:
        if (inst, other) == (name, pin) or inst in skip:
            continue
        driver = inst == "PIN" or lef_pins.get(layout["components"].get(inst, ("",))[0], {}).get(other) == "OUTPUT"
        if output or driver:
            found.append((inst, other))
    return sorted(found)


def check_spares(design, reference, sizes, lef_pins, chains_path, listed=None):
    """Spare clusters: count, spread, ties, open outputs, no chain, and as placed before placement."""
    listed = listed or {}
    misses = []
    components = design["components"]
    clusters = spare_clusters(design)
    spares = [name for names in clusters.values() for name in names]
    if not clusters:
        return "", ["no spare cells"]

    # Count against the placed cells
    placed = [n for n, c in components.items() if not NOT_PLACED_CELLS.match(c[0])]
    share = len(spares) / float(len(placed))
    figure = "%d spare cells in %d clusters, %.2f%% of %d placed cells" % (len(spares), len(clusters), 100 * share, len(placed))
    if not SPARE_SHARE[0] <= share <= SPARE_SHARE[1]:
        misses.append("spare cells are %.2f%% of the placed cells, outside %.2f%% to %.2f%%"
                      % (100 * share, 100 * SPARE_SHARE[0], 100 * SPARE_SHARE[1]))

    # Mix of each cluster
    for key, names in sorted(clusters.items()):
        masters = [components[n][0] for n in names]
        for kind in SPARE_KINDS:
            if not any(m.startswith(kind) for m in masters):
                misses.append("cluster spare_%d_%d has no %s" % (key[0], key[1], kind))

    # Spread, from every other standard cell to the nearest cluster centre
    centres = {}
    for key, names in clusters.items():
        points = [centre_of(components[n], sizes) for n in names if components[n][1]]
        if len(points) != len(names):
            misses.append("cluster spare_%d_%d has unplaced cells" % key)
            continue
        centres[key] = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
    worst, where = 0.0, None
    for name in placed:
        if SPARE.match(name) or components[name][1] is None:
            continue
        x, y = centre_of(components[name], sizes)
        nearest = min(((x - cx) ** 2 + (y - cy) ** 2) ** 0.5 for cx, cy in centres.values())
        if nearest > worst:
            worst, where = nearest, name
    figure += ", farthest cell %.1f um from a cluster" % worst
    if worst > SPARE_REACH:
        misses.append("%s is %.1f um from the nearest spare cluster, over %.1f" % (where, worst, SPARE_REACH))

    # Inputs on their own cluster's tie cells, outputs open
    nets = pin_nets(design)
    for name in sorted(spares):
        master = components[name][0]
        if master not in lef_pins:
            raise Miss("no pins of %s" % master)
        prefix = "spare_%s_%s" % SPARE.match(name).group(1, 2)
        ties = {(prefix + "_tiehi", "H"), (prefix + "_tielo", "L")}
        for pin, direction in sorted(lef_pins[master].items()):
            net = nets.get((name, pin))
            others = [p for p in design["nets"].get(net, []) if p != (name, pin)]
            if master.startswith("TIE"):
                strays = [p for p in others if not p[0].startswith(prefix + "_")]
                if strays:
                    misses.append("tie cell %s drives %s %s outside its cluster" % (name, strays[0][0], strays[0][1]))
            elif name in listed:
                continue
            elif direction == "INPUT":
                if net is None or not ties & set(others):
                    misses.append("spare %s pin %s is not tied to its own cluster's tie cell" % (name, pin))
            elif others:
                misses.append("spare %s output %s drives %s %s" % (name, pin, others[0][0], others[0][1]))

    # No spare in a scan chain
    for name in sorted(chained_names(chains_path) & set(spares)):
        misses.append("spare %s is in a scan chain" % name)

    # As the power grid stage placed and tied them
    before = spare_clusters(reference)
    created = sorted(n for names in before.values() for n in names)
    if not created:
        misses.append("no spare cells in the power grid stage's layout")
    reference_nets = pin_nets(reference)

    for name in created:
        if name not in components:
            misses.append("spare %s was removed" % name)
            continue
        if components[name][0] != reference["components"][name][0]:
            misses.append("spare %s is %s, not %s" % (name, components[name][0], reference["components"][name][0]))
        if components[name][1] != reference["components"][name][1]:
            was, now = reference["components"][name][1], components[name][1]
            misses.append("spare %s moved from (%.3f, %.3f) %s to %s" % (
                name, was[0], was[1], was[2], "(%.3f, %.3f) %s" % now if now else "no place"))
        if design["status"].get(name) != "FIXED":
            misses.append("spare %s is %s, not FIXED" % (name, design["status"].get(name)))
        if name in listed:
            misses.extend(check_listed_spare(design, reference, nets, reference_nets, lef_pins, name, listed[name][0]))
            continue
        # A listed spare leaves its cluster's tie nets, so the tie cells lose
        # loads, and the other spares are compared without the listed ones
        for pin in lef_pins.get(components[name][0], {}):
            if peers(reference, reference_nets, lef_pins, name, pin, listed) != peers(design, nets, lef_pins, name, pin, listed):
                misses.append("spare %s pin %s was reconnected" % (name, pin))
    added = sorted(set(spares) - set(created))
    if added:
        misses.append("%d spare cells that the power grid stage did not make, such as %s" % (len(added), added[0]))
    for name in sorted(set(listed) - set(created)):
        misses.append("listed spare %s is not a spare cell of the power grid stage" % name)
    if listed:
        figure += ", %d listed as reconnected" % len(listed)
    return figure, misses


def check_listed_spare(design, reference, nets, reference_nets, lef_pins, name, listed_master):
    """A spare that the change took: off its tie nets, inputs driven, output loaded."""
    misses = []
    master = design["components"][name][0]
    if listed_master != master:
        misses.append("listed spare %s is %s in the list, %s in the layout" % (name, listed_master, master))
    pins = lef_pins[master]
    if all(peers(design, nets, lef_pins, name, pin) == peers(reference, reference_nets, lef_pins, name, pin) for pin in pins):
        return misses + ["listed spare %s was not reconnected" % name]
    for pin, direction in sorted(pins.items()):
        if not peers(design, nets, lef_pins, name, pin):
            misses.append("listed spare %s %s" % (name, "output %s drives nothing" % pin if direction == "OUTPUT" else "pin %s is not driven" % pin))
    return misses


def rtl_has(rtl_dir, pattern, module=None):
    """Whether the layout's RTL copy matches a pattern, in one module's file or in any file."""
    files = glob.glob(os.path.join(rtl_dir, "*.sv"))
    if not files:
        raise Miss("no RTL copy in %s" % rtl_dir)
    for path in files:
        text = open(path).read()
        if module and not re.search(r"^\s*module\s+%s\b" % module, text, re.M):
            continue
        if re.search(pattern, text, re.M):
            return True
    return False


def check_version_ties(design, sizes, rtl_dir):
    """Eight tie cells set the ID's version field and stand beside the cells they drive."""
    if not rtl_has(rtl_dir, r"^\s*module\s+version_ties\b"):
        return "not in this release (no version_ties in the RTL)", []
    misses = []
    components = design["components"]
    ties = {}
    for name, component in components.items():
        match = VERSION_TIE.match(plain_name(name))
        if match:
            ties[int(match.group(1))] = name
    for bit in range(8):
        if bit not in ties:
            misses.append("no version tie cell u_tie_%d" % bit)
    version = 0
    for bit, name in sorted(ties.items()):
        master = components[name][0]
        if not re.match(r"^TIE(HI|LO)", master):
            misses.append("version tie %s is %s, not a tie cell" % (plain_name(name), master))
        elif master.startswith("TIEHI"):
            version |= 1 << bit
    expected = sum(VERSION & (1 << bit) for bit in ties)
    if version != expected:
        misses.append("version ties give 0x%02x, not 0x%02x" % (version, VERSION))
    nets = pin_nets(design)
    farthest = 0.0
    for bit, name in sorted(ties.items()):
        if components[name][1] is None:
            misses.append("version tie %s is not placed" % plain_name(name))
            continue
        x, y = centre_of(components[name], sizes)
        pin = "H" if components[name][0].startswith("TIEHI") else "L"
        loads = [p for p in design["nets"].get(nets.get((name, pin)), []) if p[0] not in (name, "PIN")]
        if not loads:
            misses.append("version tie %s drives nothing" % plain_name(name))
        for load, load_pin in loads:
            lx, ly = centre_of(components[load], sizes)
            distance = ((x - lx) ** 2 + (y - ly) ** 2) ** 0.5
            farthest = max(farthest, distance)
            if distance > VERSION_REACH:
                misses.append("version tie %s is %.1f um from %s, over %.0f" % (plain_name(name), distance, plain_name(load), VERSION_REACH))
    return "version 0x%02x from %d tie cells, farthest load %.1f um" % (version, len(ties), farthest), misses


def check_version_wiring(design, reference, sizes, lef_pins, rtl_dir, wanted):
    """The version as wired after a metal-only change, from the tie cells that drive each bit's inputs."""
    if not rtl_has(rtl_dir, r"^\s*module\s+version_ties\b"):
        return "not in this release (no version_ties in the RTL)", []
    misses = []
    components = design["components"]
    ties = {}
    for name in reference["components"]:
        match = VERSION_TIE.match(plain_name(name))
        if match:
            ties[int(match.group(1))] = name
    for bit in range(8):
        if bit not in ties:
            misses.append("no version tie cell u_tie_%d" % bit)

    # Each bit's inputs are taken from the power grid stage's layout, because
    # placement later splits a tie cell's loads over copies of it (bit 0 of
    # release 1.4 reaches _47709_ A3 through such a copy)
    reference_nets = pin_nets(reference)
    nets = pin_nets(design)
    version, unknown, farthest, moved = 0, False, 0.0, set()
    for bit, name in sorted(ties.items()):
        master = reference["components"][name][0]
        if name not in components or components[name][0] != master:
            misses.append("version tie %s is %s, not %s" % (plain_name(name), components.get(name, ("gone",))[0], master))
            continue
        level = 1 if master.startswith("TIEHI") else 0
        pin = "H" if level else "L"
        inputs = [p for p in reference["nets"].get(reference_nets.get((name, pin)), []) if p[0] not in (name, "PIN")]
        if not inputs:
            misses.append("version tie %s drives nothing in the power grid stage's layout" % plain_name(name))
            continue
        want = (wanted >> bit) & 1
        levels = {}
        for load in inputs:
            members = design["nets"].get(nets.get(load), [])
            drivers = [p for p in members if p[0] == "PIN" or lef_pins.get(components.get(p[0], ("",))[0], {}).get(p[1]) == "OUTPUT"]
            tie = drivers[0][0] if len(drivers) == 1 and drivers[0][0] != "PIN" else None
            if tie is None or not re.match(r"^TIE(HI|LO)", components[tie][0]):
                misses.append("version bit %d input %s %s is driven by %s, not by a tie cell" % (
                    bit, plain_name(load[0]), load[1], " ".join(plain_name(d[0]) for d in drivers) or "nothing"))
                continue
            tie_level = 1 if components[tie][0].startswith("TIEHI") else 0
            levels.setdefault(tie_level, []).append(load)
            if want != level and (tie_level != want or not VERSION_TIE.match(plain_name(tie))):
                misses.append("version bit %d input %s %s is driven by %s, not by a version tie of level %d" % (
                    bit, plain_name(load[0]), load[1], plain_name(tie), want))
            elif want != level:
                moved.add("bit %d from %s" % (bit, plain_name(tie).split(".")[-1]))
            if components[tie][1] and components[load[0]][1]:
                (x, y), (lx, ly) = centre_of(components[tie], sizes), centre_of(components[load[0]], sizes)
                distance = ((x - lx) ** 2 + (y - ly) ** 2) ** 0.5
                farthest = max(farthest, distance)
                if distance > VERSION_REACH:
                    misses.append("version tie %s is %.1f um from %s, over %.0f" % (plain_name(tie), distance, plain_name(load[0]), VERSION_REACH))
        if len(levels) > 1:
            unknown = True
            misses.append("version bit %d is driven high at %s and low at %s" % (
                bit, " ".join("%s %s" % (plain_name(i), p) for i, p in levels[1]), " ".join("%s %s" % (plain_name(i), p) for i, p in levels[0])))
        elif levels:
            version |= next(iter(levels)) << bit

        # A tie whose bit moved to the other level stays in place unloaded
        loads = [p for p in design["nets"].get(nets.get((name, pin)), []) if p[0] != name]
        if want != level and loads:
            misses.append("version tie %s still drives %s %s" % (plain_name(name), plain_name(loads[0][0]), loads[0][1]))
        elif want == level and not loads:
            misses.append("version tie %s drives nothing" % plain_name(name))
    if not unknown and version != wanted:
        misses.append("version ties give 0x%02x, not 0x%02x" % (version, wanted))
    figure = "version %s as wired from %d tie cells%s, farthest load %.1f um" % (
        "unknown" if unknown else "0x%02x" % version, len(ties), "".join(", " + text for text in sorted(moved)), farthest)
    return figure, misses


def check_tx_gates(design, sizes, rtl_dir):
    """The TX crossing's clock gates stand together at the centre of its registers."""
    if not rtl_has(rtl_dir, r"^\s*clock_gate\b", module="tx_crossing"):
        return "not in this release (no clock_gate in tx_crossing)", []
    misses = []
    components = design["components"]
    gates = {}
    registers = []
    for name, component in components.items():
        plain = plain_name(name)
        match = TX_GATE.match(plain)
        if match:
            gates[int(match.group(1))] = name
        elif plain.startswith("u_tx_cross.") and re.match(r"^(SDFH|DFF)", component[0]) and component[1]:
            registers.append(centre_of(component, sizes))
    for entry in range(TX_GATES):
        if entry not in gates:
            misses.append("no clock gate of TX crossing entry %d" % entry)
    if not registers:
        misses.append("no placed registers in u_tx_cross")
        return "", misses
    cx = sum(p[0] for p in registers) / len(registers)
    cy = sum(p[1] for p in registers) / len(registers)

    # The centre may fall on a macro, and the gates then stand at the
    # nearest rows
    to_rows = min(((max(r[0] - cx, 0, cx - r[2])) ** 2 + (max(r[1] - cy, 0, cy - r[3])) ** 2) ** 0.5
                  for r in design["rows"])
    reach = to_rows + TX_GATE_REACH
    farthest = 0.0
    for entry, name in sorted(gates.items()):
        if not components[name][0].startswith("ICG") or components[name][1] is None:
            misses.append("clock gate %s is %s, or not placed" % (plain_name(name), components[name][0]))
            continue
        x, y = centre_of(components[name], sizes)
        distance = ((x - cx) ** 2 + (y - cy) ** 2) ** 0.5
        farthest = max(farthest, distance)
        if distance > reach:
            misses.append("clock gate of entry %d is %.1f um from the crossing's centre, over %.1f" % (entry, distance, reach))
    return "%d gates, centre of %d registers at (%.1f, %.1f), %.1f um from a row, farthest gate %.1f um (at most %.1f)" % (
        len(gates), len(registers), cx, cy, to_rows, farthest, reach), misses


def check_chains(design, chains_path, exclude):
    misses = []
    if not os.path.isfile(chains_path):
        raise Miss("cannot read %s" % chains_path)
    chains = {}
    elements = {}
    for line in open(chains_path):
        fields = line.split()
        if not fields or fields[0] == "#":
            continue
        if fields[0] == "chain":
            chains[int(fields[1])] = {"in": fields[2], "out": fields[3], "flops": int(fields[5])}
        else:
            elements.setdefault(int(fields[0]), []).append((fields[2], fields[3], fields[4]))
    if sorted(chains) != list(range(SCAN_CHAINS)):
        misses.append("chains %s, not 0..%d" % (sorted(chains), SCAN_CHAINS - 1))
        return misses
    lengths = [chains[c]["flops"] for c in chains]
    if max(lengths) - min(lengths) > 1:
        misses.append("chain lengths %d to %d differ by more than one flop" % (min(lengths), max(lengths)))

    # Net of each instance pin and port
    loads = {}
    for net, pins in design["nets"].items():
        for inst, pin in pins:
            loads[(inst, pin)] = net
    components = design["components"]

    def net_of(inst, pin):
        return loads.get((inst, pin))

    def scan_loads(net, seen, inverted=False):
        """Scan inputs reached from a net through buffers and inverters, with the polarity there."""
        found = []
        for inst, pin in design["nets"].get(net, []):
            if inst == "PIN":
                found.append(("PIN", pin, inverted))
                continue
            master = components[inst][0]
            if SCAN_FLOP.match(master) and pin == "SI":
                found.append((inst, "SI", inverted))
            elif LOCKUP.match(master) and pin == "D" and inst.startswith("scan_lockup"):
                found.append((inst, "D", inverted))
            elif REPEATER.match(master) and pin == "A" and inst not in seen:
                seen.add(inst)
                found.extend(scan_loads(net_of(inst, "Y"), seen, inverted != ("INV" in master)))
        return found

    chained = set()
    for chain, info in sorted(chains.items()):
        expected = [name for name, kind, domain in elements.get(chain, [])]
        start = design["pins"].get(info["in"])
        if start is None:
            misses.append("chain %d: no port %s" % (chain, info["in"]))
            continue
        traced = []
        reached = False
        net = net_of("PIN", info["in"])
        while net is not None:
            found = [f for f in scan_loads(net, set()) if f[0] != "PIN" or f[1] == info["out"]]
            if len(found) != 1:
                misses.append("chain %d: %d scan loads after %s" % (chain, len(found), traced[-1] if traced else info["in"]))
                break
            inst, pin, inverted = found[0]
            if inverted:
                misses.append("chain %d: the link into %s inverts" % (chain, inst))
            if inst == "PIN":
                reached = True
                break
            traced.append(inst)
            net = net_of(inst, "QN" if pin == "SI" else "Q")
            if len(traced) > len(expected) + 1:
                break
        if not reached:
            misses.append("chain %d does not reach %s" % (chain, info["out"]))
        if traced != expected:
            misses.append("chain %d: %d elements traced from %s, %d in the chain file" % (chain, len(traced), info["in"], len(expected)))
        chained.update(traced)

        # Domains change only through a lockup latch, and the chain does not end on a first stage
        kinds = elements.get(chain, [])
        for before, after in zip(kinds, kinds[1:]):
            if before[1] == "flop" and after[1] == "flop" and before[2] != after[2]:
                misses.append("chain %d changes from %s to %s without a lockup latch" % (chain, before[2], after[2]))
        if kinds and ".meta" in kinds[-1][0]:
            misses.append("chain %d ends on the synchronizer stage %s" % (chain, kinds[-1][0]))

    unchained = [n for n, c in components.items() if SCAN_FLOP.match(c[0]) and n not in chained and not SPARE.match(n)]
    if unchained:
        misses.append("%d scan flops in no chain, such as %s" % (len(unchained), unchained[0]))
    plain = [n for n, c in components.items() if PLAIN_REGISTER.match(c[0]) and not n.startswith("scan_lockup")
             and not any(re.match(p.replace(".", r"\.").replace("*", ".*") + "$", n) for p in exclude)]
    if plain:
        misses.append("%d registers without scan outside the clocking and reset logic, such as %s" % (len(plain), plain[0]))
    return misses


FLOORPLAN_ITEMS = ("settings", "utilization", "outline", "macros", "clocks", "pins", "chains")
RELEASE_ITEMS = ("spares", "version", "tx gates")


def run(flow_dir, settings_path, lef_dir, rtl_dir=None, final=None, items=FLOORPLAN_ITEMS + RELEASE_ITEMS,
        eco_spares=None, version=None):
    results = []
    rtl_dir = rtl_dir or os.path.join(flow_dir, "1_synth", "source", "rtl")

    def record(name, action):
        try:
            figure, misses = action()
        except Miss as error:
            figure, misses = "", ["cannot check: %s" % error]
        except (KeyError, ValueError, IndexError, TypeError, ZeroDivisionError) as error:
            figure, misses = "", ["cannot check: %s %s" % (type(error).__name__, error)]
        results.append((name, figure, misses))

    sizes = {}
    lef_pins = {}
    designs = {}
    listed = {}
    reference_needed = "spares" in items or (final and (eco_spares or version is not None))
    stages = (["7_place"] if items else []) + (["4_scan"] if set(items) & set(FLOORPLAN_ITEMS) else []) + \
        (["3_pdn"] if reference_needed else [])

    def load():
        sizes.update(read_lef_sizes(lef_dir))
        if reference_needed:
            lef_pins.update(read_lef_pins(lef_dir))
        for stage in stages:
            designs[stage] = read_def(os.path.join(flow_dir, stage + ".def"), sizes)
        if final:
            designs["final"] = read_def(final, sizes)
        if eco_spares:
            listed.update(read_spare_list(eco_spares))
        return "", []

    record("inputs", load)
    if results[-1][2]:
        return results
    placed = designs.get("7_place")
    chains_path = os.path.join(flow_dir, "6_stitch.chains")
    settings = {}

    if "settings" in items:
        def settings_check():
            settings.update(read_settings(settings_path))
            return "", check_settings(settings)

        record("settings", settings_check)
        if results[-1][2] and not settings:
            return results

    def utilization_check():
        start = utilization(designs["4_scan"], sizes)
        end = utilization(placed, sizes)
        figure = "starting %.1f%%, placed %.1f%%" % (100 * start, 100 * end)
        high = UTILIZATION + UTILIZATION_TOLERANCE
        misses = [] if UTILIZATION_FLOOR <= start <= high else \
            ["starting utilization %.1f%%, not %.0f%% to %.0f%%" % (100 * start, 100 * UTILIZATION_FLOOR, 100 * high)]
        return figure, misses

    def macro_check():
        figures, misses = check_macros(placed, sizes, float(settings["macro_halo"]))
        return "; ".join(figures), misses

    exclude = settings.get("scan_exclude", "").strip("{}").split()
    checks = {
        "utilization": utilization_check,
        "outline": lambda: check_outline(placed),
        "macros": macro_check,
        "clocks": lambda: check_clock_controllers(placed, sizes),
        "pins": lambda: ("%d signal pins" % sum(1 for p in placed["pins"].values() if not p[2]), check_pins(placed)),
        "chains": lambda: ("", check_chains(placed, chains_path, exclude)),
        "spares": lambda: check_spares(placed, designs["3_pdn"], sizes, lef_pins, chains_path),
        "version": lambda: check_version_ties(placed, sizes, rtl_dir),
        "tx gates": lambda: check_tx_gates(placed, sizes, rtl_dir),
    }
    for name in items:
        if name in checks:
            record(name, checks[name])

    # The final layout is held to the same spare, tie and gate placement. A
    # metal-only change may reconnect the listed spares, and its version is
    # then read from the wiring, since the tie cells keep their masters.
    if final:
        record("spares end", lambda: check_spares(designs["final"], designs["3_pdn"], sizes, lef_pins, chains_path, listed))
        if version is None:
            record("version end", lambda: check_version_ties(designs["final"], sizes, rtl_dir))
        else:
            record("version end", lambda: check_version_wiring(designs["final"], designs["3_pdn"], sizes, lef_pins, rtl_dir, version))
        record("tx gates end", lambda: check_tx_gates(designs["final"], sizes, rtl_dir))
    return results


def report(results):
    for name, figure, misses in results:
        print("%-12s %s%s" % (name, "MISS" if misses else "ok", "  " + figure if figure else ""))
        for miss in misses[:20]:
            print("             - " + miss)
        if len(misses) > 20:
            print("             - and %d more" % (len(misses) - 20))
    return results


def main():
    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--flow-dir", default=os.environ.get("FLOW_DIR", "build/flow"))
    parser.add_argument("--settings", default=os.path.join(root, "flow", "settings.tcl"))
    parser.add_argument("--lef-dir", default=os.path.join(flow_home, "platforms", "asap7", "lef"))
    parser.add_argument("--rtl-dir", help="RTL that the layout was synthesized from (default: the flow's own copy)")
    parser.add_argument("--final", help="a later DEF (routed or final) held to the same spare cells, version ties and gates")
    parser.add_argument("--eco-spares", help="list of the spares that a metal-only change reconnected in --final "
                        "(INSTANCE MASTER ROLE a line); only these may leave their tie cells")
    parser.add_argument("--version", type=lambda text: int(text, 0),
                        help="version that --final must give as wired, read from the tie cells that drive each bit")
    parser.add_argument("--self-test", action="store_true",
                        help="run on the bad cases in tests/cases, each of which must fail as its expected.txt says")
    args = parser.parse_args()
    if (args.eco_spares or args.version is not None) and not args.final:
        parser.error("--eco-spares and --version judge the --final layout")

    # Each bad case must give every miss that its expected.txt lists, and
    # must be read in full, so that a failure to read it does not count as
    # a pass. The second case holds the release items alone, and the
    # metal-only cases hold only a final layout and its list of spares.
    if args.self_test:
        failed = False
        cases = [("floorplan_bad", FLOORPLAN_ITEMS), ("floorplan_spares_bad", RELEASE_ITEMS)] + \
            [(os.path.basename(path), ()) for path in sorted(glob.glob(os.path.join(root, "tests", "cases", "floorplan_eco2_*")))]
        for case_name, items in cases:
            case = os.path.join(root, "tests", "cases", case_name)
            print("self-test: %s" % case_name)
            eco = {} if items else {"final": os.path.join(case, "13_eco2.def"),
                                    "eco_spares": os.path.join(case, "13_eco2.spares"), "version": 0x03}
            results = report(run(case, os.path.join(case, "settings.tcl"), args.lef_dir,
                                 rtl_dir=os.path.join(case, "rtl"), items=items, **eco))
            found = ["%s: %s" % (name, miss) for name, figure, misses in results for miss in misses]
            expected = [line.strip() for line in open(os.path.join(case, "expected.txt")) if line.strip()]
            absent = [e for e in expected if not any(f.startswith(e.split(": ")[0] + ": ") and e.split(": ", 1)[1] in f for f in found)]
            unread = [f for f in found if "cannot check" in f]
            for line in absent:
                print("self-test: expected miss not found: " + line)
            for line in unread:
                print("self-test: " + line)
            failed = failed or bool(absent or unread)
        print("self-test: %s" % ("FAIL" if failed else "PASS, the bad cases fail as expected"))
        return 1 if failed else 0

    results = report(run(args.flow_dir, args.settings, args.lef_dir, rtl_dir=args.rtl_dir, final=args.final,
                         eco_spares=args.eco_spares, version=args.version))
    failed = [name for name, figure, misses in results if misses]
    print("floorplan check: %s" % ("FAIL (%s)" % ", ".join(failed) if failed else "PASS"))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
