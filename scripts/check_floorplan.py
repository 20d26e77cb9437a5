#!/usr/bin/env python3
"""Holds the placed lre block and the layout settings to the floorplan and scan targets."""

import argparse
import glob
import os
import re
import sys

# Targets of the floorplan
UTILIZATION = 0.53
UTILIZATION_TOLERANCE = 0.01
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
    design["core"] = [
        min(int(r[1]) for r in rows) / scale,
        min(int(r[2]) for r in rows) / scale,
        max(int(r[1]) + int(r[3]) * int(r[4]) for r in rows) / scale,
        max(int(r[2]) for r in rows) / scale + site_height,
    ]

    for tokens in statements(text, "COMPONENTS"):
        name, master = tokens[1], tokens[2]
        place = None
        for status in ("PLACED", "FIXED", "FIRM"):
            if status in tokens:
                at = tokens.index(status)
                place = (int(tokens[at + 2]) / scale, int(tokens[at + 3]) / scale, tokens[at + 5])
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

    unchained = [n for n, c in components.items() if SCAN_FLOP.match(c[0]) and n not in chained]
    if unchained:
        misses.append("%d scan flops in no chain, such as %s" % (len(unchained), unchained[0]))
    plain = [n for n, c in components.items() if PLAIN_REGISTER.match(c[0]) and not n.startswith("scan_lockup")
             and not any(re.match(p.replace(".", r"\.").replace("*", ".*") + "$", n) for p in exclude)]
    if plain:
        misses.append("%d registers without scan outside the clocking and reset logic, such as %s" % (len(plain), plain[0]))
    return misses


def run(flow_dir, settings_path, lef_dir):
    results = []

    def record(name, action):
        try:
            figure, misses = action()
        except Miss as error:
            figure, misses = "", ["cannot check: %s" % error]
        except (KeyError, ValueError, IndexError) as error:
            figure, misses = "", ["cannot check: %s %s" % (type(error).__name__, error)]
        results.append((name, figure, misses))

    sizes = {}
    designs = {}

    def load():
        sizes.update(read_lef_sizes(lef_dir))
        for stage in ("4_scan", "7_place"):
            path = os.path.join(flow_dir, stage + ".def")
            designs[stage] = read_def(path, sizes)
        return "", []

    record("inputs", load)
    if results[-1][2]:
        return results
    settings = {}

    def settings_check():
        settings.update(read_settings(settings_path))
        return "", check_settings(settings)

    record("settings", settings_check)
    if results[-1][2] and not settings:
        return results
    placed = designs["7_place"]

    def utilization_check():
        start = utilization(designs["4_scan"], sizes)
        end = utilization(placed, sizes)
        figure = "starting %.1f%%, placed %.1f%%" % (100 * start, 100 * end)
        misses = [] if abs(start - UTILIZATION) <= UTILIZATION_TOLERANCE else \
            ["starting utilization %.1f%%, not %.0f%% +- %.0f" % (100 * start, 100 * UTILIZATION, 100 * UTILIZATION_TOLERANCE)]
        return figure, misses

    record("utilization", utilization_check)
    record("outline", lambda: check_outline(placed))

    def macro_check():
        figures, misses = check_macros(placed, sizes, float(settings["macro_halo"]))
        return "; ".join(figures), misses

    record("macros", macro_check)
    record("clocks", lambda: check_clock_controllers(placed, sizes))
    record("pins", lambda: ("%d signal pins" % sum(1 for p in placed["pins"].values() if not p[2]), check_pins(placed)))
    exclude = settings.get("scan_exclude", "").strip("{}").split()
    record("chains", lambda: ("", check_chains(placed, os.path.join(flow_dir, "6_stitch.chains"), exclude)))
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
    parser.add_argument("--self-test", action="store_true",
                        help="run on the bad case in tests/cases/floorplan_bad, which must fail as its expected.txt says")
    args = parser.parse_args()

    # The bad case must give every miss that expected.txt lists, and must be
    # read in full, so that a failure to read it does not count as a pass
    if args.self_test:
        case = os.path.join(root, "tests", "cases", "floorplan_bad")
        results = report(run(case, os.path.join(case, "settings.tcl"), args.lef_dir))
        found = ["%s: %s" % (name, miss) for name, figure, misses in results for miss in misses]
        expected = [line.strip() for line in open(os.path.join(case, "expected.txt")) if line.strip()]
        absent = [e for e in expected if not any(f.startswith(e.split(": ")[0] + ": ") and e.split(": ", 1)[1] in f for f in found)]
        unread = [f for f in found if "cannot check" in f]
        for line in absent:
            print("self-test: expected miss not found: " + line)
        for line in unread:
            print("self-test: " + line)
        print("self-test: %s" % ("PASS, the bad case fails as expected" if not absent and not unread else "FAIL"))
        return 1 if absent or unread else 0

    results = report(run(args.flow_dir, args.settings, args.lef_dir))
    failed = [name for name, figure, misses in results if misses]
    print("floorplan check: %s" % ("FAIL (%s)" % ", ".join(failed) if failed else "PASS"))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
