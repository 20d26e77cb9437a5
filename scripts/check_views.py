#!/usr/bin/env python3
"""Holds the hand-off views of the lre block to its netlist, pin plan and mode constraints."""

import argparse
import fnmatch
import os
import re
import sys

DESIGN = "lre"
CORNERS = ("ss", "ff")
SUPPLY_PINS = {"VDD": "POWER", "VSS": "GROUND"}
SUPPLY_LAYERS = {"M8", "M9"}

# Liberty models by mode, each file name at both corners
MODELS = (("func", "lre_%s.lib"), ("shift", "lre_shift_%s.lib"), ("capture", "lre_capture_%s.lib"))

# Clock of each functional domain's registers in each mode. In func mode the
# scan-side gates are closed, so scan_clk clocks no register, and the south
# ports, whose budgets count from scan_clk, are timed against the domain
# that takes them through their set_max_delay bounds. In shift scan_clk
# clocks every scan flop, and in capture it clocks the cfg domain through
# the test clock mux.
DOMAIN_CLOCKS = {
    "func": {"clk_core": "clk_core", "clk_net": "clk_net", "clk_cfg": "clk_cfg"},
    "shift": {"clk_core": "scan_clk", "clk_net": "scan_clk", "clk_cfg": "scan_clk"},
    "capture": {"clk_core": "clk_core", "clk_net": "clk_net", "clk_cfg": "scan_clk"},
}

# Each reset is synchronized in its own domain
RESET_DOMAINS = {"rst_core_n": "clk_core", "rst_net_n": "clk_net", "rst_cfg_n": "clk_cfg"}

SETUP_ARCS = ("setup_rising", "setup_falling", "recovery_rising", "recovery_falling")
HOLD_ARCS = ("hold_rising", "hold_falling", "removal_rising", "removal_falling")
OUTPUT_ARCS = ("rising_edge", "falling_edge")
EDGES = ("west", "east", "north", "south")

# Arcs that the top times: a test mode model that equals the func model in
# all of these adds nothing
TOP_ARCS = SETUP_ARCS + HOLD_ARCS + OUTPUT_ARCS + ("combinational", "minimum_period")


class Miss(Exception):
    pass


def read_text(path):
    if not os.path.isfile(path):
        raise Miss("cannot read %s" % path)
    with open(path) as file:
        return file.read()


def blank_comments(text, pattern):
    """Comments replaced by spaces, so that line numbers stay."""
    return re.sub(pattern, lambda match: re.sub(r"[^\n]", " ", match.group(0)), text, flags=re.S)


def bits(name, high, low):
    step = 1 if low >= high else -1
    return ["%s[%d]" % (name, index) for index in range(high, low + step, step)]


# Netlist

def net_name(expression):
    expression = expression.strip()
    if expression.startswith("\\"):
        return expression[1:].strip()
    return expression


def read_netlist(path):
    """Ports, bus ranges and instances of one flat module."""
    text = blank_comments(read_text(path), r"/\*.*?\*/|//[^\n]*")
    netlist = {"ports": {}, "buses": {}, "instances": [], "assigns": {}}
    statements = text.split(";")
    if statements[-1].strip() != "endmodule":
        raise Miss("%s: no endmodule at the end" % path)
    for statement in statements[:-1]:
        statement = statement.strip()
        keyword = statement.split(None, 1)[0] if statement else ""
        if keyword == "module":
            match = re.match(r"module\s+(\S+)\s*\(", statement)
            if not match or match.group(1) != DESIGN:
                raise Miss("%s: the module is not %s" % (path, DESIGN))
        elif keyword in ("input", "output", "inout"):
            match = re.match(r"(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?(.+)$", statement, re.S)
            if not match:
                raise Miss("%s: cannot read '%s'" % (path, statement[:80]))
            direction, high, low, names = match.groups()
            for name in [net_name(item) for item in names.split(",")]:
                if high is None:
                    netlist["ports"][name] = direction
                else:
                    netlist["buses"][name] = (int(high), int(low))
                    for bit in bits(name, int(high), int(low)):
                        netlist["ports"][bit] = direction
        elif keyword == "wire":
            continue
        elif keyword == "assign":
            match = re.match(r"assign\s+(.+?)\s*=\s*(.+)$", statement, re.S)
            if not match:
                raise Miss("%s: cannot read '%s'" % (path, statement[:80]))
            netlist["assigns"][net_name(match.group(1))] = net_name(match.group(2))
        else:
            match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement, re.S)
            if not match:
                raise Miss("%s: cannot read '%s'" % (path, statement[:80]))
            cell, instance, body = match.groups()
            connections = re.findall(r"\.(\w+)\s*\(([^()]*)\)", body)
            rest = re.sub(r"\.(\w+)\s*\(([^()]*)\)", "", body)
            if rest.replace(",", "").strip():
                raise Miss("%s: cannot read the pins of %s" % (path, instance))
            netlist["instances"].append((cell, {pin: net_name(expression) for pin, expression in connections}))
    if not netlist["ports"]:
        raise Miss("%s: no ports" % path)
    return netlist


def constant_outputs(netlist):
    """Output ports that a tie cell drives, directly or through buffers and inverters."""
    constant = set()
    for cell, pins in netlist["instances"]:
        for pin in ("H", "L"):
            if re.match(r"TIE(HI|LO)", cell) and pin in pins:
                constant.add(pins[pin])
    repeaters = [pins for cell, pins in netlist["instances"] if re.match(r"(BUF|HB|INV)", cell)]
    changed = True
    while changed:
        changed = False
        for pins in repeaters:
            if pins.get("A") in constant and "Y" in pins and pins["Y"] not in constant:
                constant.add(pins["Y"])
                changed = True
    for target, source in netlist["assigns"].items():
        if source in constant or re.fullmatch(r"1'b[01]", source):
            constant.add(target)
    return {port for port, direction in netlist["ports"].items() if direction == "output" and port in constant}


# LEF

def read_lef(path):
    lines = read_text(path).split("\n")
    lef = {"first": lines[0], "size": None, "pins": {}, "obs": {}}
    state = []
    pin = None
    layer = None
    for number, line in enumerate(lines, 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        keyword = words[0]
        where = "%s line %d" % (os.path.basename(path), number)
        if keyword in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "DATABASE", "FOREIGN", "CLASS", "SYMMETRY",
                       "ORIGIN", "SITE", "SHAPE"):
            continue
        if keyword == "UNITS":
            state.append("UNITS")
        elif keyword == "MACRO":
            if words[1:] != [DESIGN]:
                raise Miss("%s: macro %s is not %s" % (where, " ".join(words[1:]), DESIGN))
            state.append("MACRO")
        elif keyword == "SIZE":
            match = re.match(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", line.strip())
            if not match:
                raise Miss("%s: cannot read '%s'" % (where, line.strip()))
            lef["size"] = (float(match.group(1)), float(match.group(2)))
        elif keyword == "PIN":
            pin = {"direction": None, "use": None, "shapes": []}
            lef["pins"][words[1]] = pin
            state.append("PIN")
        elif keyword == "DIRECTION" and state[-1:] == ["PIN"]:
            pin["direction"] = words[1]
        elif keyword == "USE" and state[-1:] == ["PIN"]:
            pin["use"] = words[1]
        elif keyword == "PORT":
            state.append("PORT")
        elif keyword == "OBS":
            state.append("OBS")
        elif keyword == "LAYER" and state[-1:] in (["PORT"], ["OBS"]):
            layer = words[1]
        elif keyword == "RECT" and state[-1:] in (["PORT"], ["OBS"]):
            try:
                box = tuple(float(value) for value in words[1:5])
            except ValueError:
                raise Miss("%s: cannot read '%s'" % (where, line.strip()))
            if len(box) != 4 or words[5:] != [";"] or layer is None:
                raise Miss("%s: cannot read '%s'" % (where, line.strip()))
            if state[-1] == "PORT":
                pin["shapes"].append((layer, box))
            else:
                lef["obs"].setdefault(layer, []).append(box)
        elif keyword == "END":
            if not state and words[1:] == ["LIBRARY"]:
                continue
            if not state:
                raise Miss("%s: END without a section" % where)
            state.pop()
            layer = None
        else:
            raise Miss("%s: cannot read '%s'" % (where, line.strip()))
    if state:
        raise Miss("%s: section %s is not closed" % (path, state[-1]))
    if lef["size"] is None:
        raise Miss("%s: no SIZE" % path)
    return lef


def covered_area(boxes):
    """Area of the union of rectangles."""
    xs = sorted({x for box in boxes for x in (box[0], box[2])})
    area = 0.0
    for left, right in zip(xs, xs[1:]):
        spans = sorted((box[1], box[3]) for box in boxes if box[0] <= left and box[2] >= right)
        length = 0.0
        end = None
        for low, high in spans:
            if end is None or low > end:
                length += high - low
                end = high
            elif high > end:
                length += high - end
                end = high
        area += length * (right - left)
    return area


# Liberty

def read_liberty(path):
    """The library as nested groups: (kind, argument, attributes, children)."""
    text = blank_comments(read_text(path), r"/\*.*?\*/")
    text = re.sub(r"\\\n", " ", text)
    root = ("file", "", {}, [])
    stack = [root]
    for number, line in enumerate(text.split("\n"), 1):
        line = line.strip()
        if not line:
            continue
        where = "%s line %d" % (os.path.basename(path), number)
        group = re.fullmatch(r"(\w+)\s*\(\s*\"?([^\"()]*)\"?\s*\)\s*\{", line)
        simple = re.fullmatch(r"(\w+)\s*:\s*(\"[^\"]*\"|[^;]*?)\s*;", line)
        complex_attribute = re.fullmatch(r"(\w+)\s*\((.*)\)\s*;", line)
        if group:
            child = (group.group(1), group.group(2), {}, [])
            stack[-1][3].append(child)
            stack.append(child)
        elif line == "}":
            if len(stack) == 1:
                raise Miss("%s: } without a group" % where)
            stack.pop()
        elif simple:
            stack[-1][2][simple.group(1)] = simple.group(2).strip('"')
        elif complex_attribute:
            stack[-1][2].setdefault(complex_attribute.group(1), complex_attribute.group(2))
        else:
            raise Miss("%s: cannot read '%s'" % (where, line[:80]))
    if len(stack) != 1:
        raise Miss("%s: group %s is not closed" % (path, stack[-1][0]))
    libraries = [child for child in root[3] if child[0] == "library"]
    if len(libraries) != 1:
        raise Miss("%s: not one library" % path)
    return libraries[0]


def liberty_cell(library, path):
    cells = [child for child in library[3] if child[0] == "cell" and child[1] == DESIGN]
    if len(cells) != 1:
        raise Miss("%s: no cell %s" % (path, DESIGN))
    cell = cells[0]
    types = {}
    for child in library[3]:
        if child[0] == "type":
            attributes = child[2]
            try:
                types[child[1]] = (int(attributes["bit_from"]), int(attributes["bit_to"]))
            except (KeyError, ValueError):
                raise Miss("%s: type %s has no bit range" % (path, child[1]))
    model = {"attributes": cell[2], "pins": {}, "buses": {}}

    def add_pin(group, bus):
        name = group[1]
        if bus and re.fullmatch(r"\d+", name):
            name = "%s[%s]" % (bus, name)
        arcs = [(timing[2].get("related_pin"), timing[2].get("timing_type", "combinational"), timing)
                for timing in group[3] if timing[0] == "timing"]
        model["pins"][name] = {"direction": group[2].get("direction"), "clock": group[2].get("clock") == "true",
                               "arcs": arcs}

    for child in cell[3]:
        if child[0] == "pin":
            add_pin(child, None)
        elif child[0] == "bus":
            bus_type = child[2].get("bus_type")
            if bus_type not in types:
                raise Miss("%s: bus %s has no type" % (path, child[1]))
            model["buses"][child[1]] = types[bus_type]
            for grandchild in child[3]:
                if grandchild[0] == "pin":
                    add_pin(grandchild, child[1])
                    if grandchild[2].get("direction") is None:
                        model["pins"][grandchild[1]]["direction"] = child[2].get("direction")
    return model


def timed_arcs(library):
    """Tables of the arcs that the top times, with their templates' indices written out."""
    templates = {child[1]: (child[2].get("index_1"), child[2].get("index_2"))
                 for child in library[3] if child[0] == "lu_table_template"}
    arcs = {}

    def add_pin(group, bus):
        name = group[1]
        if bus and re.fullmatch(r"\d+", name):
            name = "%s[%s]" % (bus, name)
        for timing in group[3]:
            attributes = timing[2]
            kind = attributes.get("timing_type", "combinational")
            if timing[0] != "timing" or kind not in TOP_ARCS:
                continue
            key = (name, attributes.get("related_pin"), kind, attributes.get("timing_sense"),
                   attributes.get("sdf_cond"))
            tables = {table[0]: (templates.get(table[1], table[1]), table[2].get("values")) for table in timing[3]}
            arcs.setdefault(key, []).append(tables)

    cell = next(child for child in library[3] if child[0] == "cell" and child[1] == DESIGN)
    for child in cell[3]:
        if child[0] == "pin":
            add_pin(child, None)
        elif child[0] == "bus":
            for grandchild in child[3]:
                if grandchild[0] == "pin":
                    add_pin(grandchild, child[1])
    return arcs


def largest_value(timing):
    """Largest number in the delay tables of a timing group."""
    values = []
    for child in timing[3]:
        table = child[2].get("values", "")
        values += [float(value) for value in re.findall(r"-?[\d.]+(?:e-?\d+)?", table)]
    return max(values) if values else None


# Pin plan

def tcl_commands(text):
    """Top-level commands of a Tcl file, continuations and open brackets joined, proc bodies left out."""
    text = re.sub(r"\\\n\s*", " ", text)
    commands = []
    depth = 0
    in_proc = False
    pending = ""
    for line in text.split("\n"):
        if pending:
            line = pending + " " + line.strip()
            pending = ""
        if line.count("[") > line.count("]") and not line.strip().startswith("#"):
            pending = line
            continue
        stripped = line.strip()
        if depth == 0:
            in_proc = stripped.startswith("proc ")
        if not in_proc and stripped and not stripped.startswith("#"):
            commands.append(stripped)
        depth += line.count("{") - line.count("}")
    if pending:
        raise Miss("a bracket is not closed: '%s'" % pending.strip()[:80])
    return commands


def ports_in_order(names, ports):
    """Ports of the given names in order, each bus in ascending bit order, as the pin script takes them."""
    ordered = []
    for name in names:
        if name in ports:
            ordered.append(name)
            continue
        found = []
        for port in ports:
            match = re.fullmatch(r"(.*)\[(\d+)\]", port)
            if match and match.group(1) == name:
                found.append((int(match.group(2)), port))
        ordered += [port for index, port in sorted(found)]
    return ordered


def pin_plan(pins_path, settings_path, ports):
    """Edge and layer of every port, from the pin script and the layout settings."""
    layers = {}
    for command in tcl_commands(read_text(settings_path)):
        match = re.fullmatch(r"set pin_layers\((\w+)\)\s+\{([^}]*)\}", command)
        if match:
            layers[match.group(1)] = match.group(2).split()
    if sorted(layers) != sorted(EDGES):
        raise Miss("%s: no pin layers for every edge" % settings_path)
    variables = {}
    plan = {}
    for command in tcl_commands(read_text(pins_path)):
        words = command.split()
        match = re.fullmatch(r"set (\w+)\s+\{([^}]*)\}", command)
        if match:
            variables[match.group(1)] = match.group(2).split()
        elif words[0] == "spread_pins":
            match = re.fullmatch(r"spread_pins (\w+) (?:\{([^}]*)\}|\$(\w+)) .*", command)
            if not match or match.group(1) not in EDGES:
                raise Miss("%s: cannot read '%s'" % (pins_path, command[:80]))
            edge = match.group(1)
            if match.group(3):
                if match.group(3) not in variables:
                    raise Miss("%s: no list %s" % (pins_path, match.group(3)))
                names = variables[match.group(3)]
            else:
                names = match.group(2).split()
            for index, port in enumerate(ports_in_order(names, ports)):
                plan[port] = (edge, layers[edge][index % 2])
        elif words[0] == "place_edge_pin":
            if len(words) < 4 or words[1] not in EDGES or words[2].startswith("$") or words[3].startswith("$"):
                raise Miss("%s: cannot read '%s'" % (pins_path, command[:80]))
            if words[2] in ports:
                plan[words[2]] = (words[1], words[3])
    if not plan:
        raise Miss("%s: no pins placed" % pins_path)
    return plan


# Mode constraints

def sdc_ports(expression, variables, ports, where, clock_ports=()):
    """Ports that a target of an SDC command names. A list of cells or
    registers names none."""
    expression = expression.strip()
    if expression.startswith("$"):
        name = expression[1:]
        if name not in variables:
            raise Miss("%s: no port list $%s" % (where, name))
        return variables[name]
    match = re.fullmatch(r"\[get_ports\s+(?:-quiet\s+)?(?:\{([^}]*)\}|(\S+))\s*\]", expression)
    if match:
        patterns = (match.group(1) or match.group(2)).split()
        return [port for port in ports if any(fnmatch.fnmatchcase(port, pattern) for pattern in patterns)]
    match = re.fullmatch(r"\[all_inputs(\s+-no_clocks)?\]", expression)
    if match:
        return [port for port, direction in ports.items()
                if direction == "input" and not (match.group(1) and port in clock_ports)]
    if re.fullmatch(r"\[(all_registers|get_cells|get_pins)\s.*\]", expression):
        return []
    match = re.fullmatch(r"\[all_outputs\]", expression)
    if match:
        return [port for port, direction in ports.items() if direction == "output"]
    raise Miss("%s: cannot read the ports of '%s'" % (where, expression))


def sdc_clocks(expression):
    match = re.fullmatch(r"\[get_clocks\s+(?:\{([^}]*)\}|(\S+))\s*\]", expression.strip())
    if not match:
        return None
    return (match.group(1) or match.group(2)).split()


def split_options(text):
    """Options and the trailing target of an SDC command, brackets kept whole."""
    items = []
    depth = 0
    current = ""
    for character in text:
        if character in "[{":
            depth += 1
        elif character in "]}":
            depth -= 1
        if character.isspace() and depth == 0:
            if current:
                items.append(current)
            current = ""
        else:
            current += character
    if current:
        items.append(current)
    return items


def read_constraints(path, ports, constraints=None, variables=None):
    """Clocks, port delays, case analysis, false paths and port bounds of one mode."""
    if constraints is None:
        constraints = {"clocks": {}, "delays": {}, "case": set(), "false_from": set(), "bounds_from": {},
                       "bounds_to": set()}
        variables = {}
    folder = os.path.dirname(path)
    for command in tcl_commands(read_text(path)):
        where = "%s: '%s'" % (os.path.basename(path), command[:60])
        command = re.sub(r"^if \{.*\} \{$", "", command).strip()
        if not command or command == "}":
            continue
        words = split_options(command)
        name = words[0]
        if name == "source":
            match = re.fullmatch(r"\$sdc_dir/(\S+)", words[1])
            if not match:
                raise Miss("%s: cannot follow the source" % where)
            read_constraints(os.path.join(folder, match.group(1)), ports, constraints, variables)
        elif name == "set" and len(words) == 3 and re.match(r"\[(get_ports|all_inputs|all_outputs|all_registers)\b",
                                                            words[2]):
            variables[words[1]] = sdc_ports(words[2], variables, ports, where, set(constraints["clocks"].values()))
        elif name == "create_clock":
            options = dict(zip(words[1:-1:2], words[2:-1:2]))
            target = sdc_ports(words[-1], variables, ports, where)
            if "-name" not in options or len(target) != 1:
                raise Miss("%s: cannot read the clock" % where)
            constraints["clocks"][options["-name"]] = target[0]
        elif name in ("set_input_delay", "set_output_delay"):
            if "-clock" not in words or "-min" in words:
                continue
            clock = words[words.index("-clock") + 1]
            for port in sdc_ports(words[-1], variables, ports, where):
                constraints["delays"].setdefault(port, set()).add(clock)
        elif name == "set_false_path":
            # A false path from ports alone, for setup and hold, leaves them no arcs
            options = [word for word in words[1:] if word.startswith("-")]
            if options == ["-from"]:
                start = words[words.index("-from") + 1]
                if sdc_clocks(start) is None:
                    constraints["false_from"].update(sdc_ports(start, variables, ports, where))
        elif name == "set_case_analysis":
            if words[-1].startswith("[get_ports") or words[-1].startswith("$"):
                constraints["case"].update(sdc_ports(words[-1], variables, ports, where))
        elif name == "set_max_delay":
            start = words[words.index("-from") + 1] if "-from" in words else None
            end = words[words.index("-to") + 1] if "-to" in words else None
            if start is None and end is None:
                raise Miss("%s: a bound without -from or -to" % where)
            start_clocks = sdc_clocks(start) if start else None
            end_clocks = sdc_clocks(end) if end else None
            if start and start_clocks is None:
                for port in sdc_ports(start, variables, ports, where):
                    bound = constraints["bounds_from"].setdefault(port, set())
                    bound.update(end_clocks if end_clocks else ["*"])
            elif end and end_clocks is None:
                constraints["bounds_to"].update(sdc_ports(end, variables, ports, where))
    return constraints


def expected_clocks(port, direction, constraints, constant, mode):
    """Clocks that the port must have arcs against, and those that it may have."""
    registers = set(DOMAIN_CLOCKS[mode].values())
    if port in constraints["case"] or port in constant or port in constraints["false_from"]:
        return set(), set()
    clocks = constraints["delays"].get(port)
    if not clocks:
        return None
    bound = constraints["bounds_from"].get(port, set())
    if bound and "*" not in bound:
        return set(bound), set(bound)
    if port in RESET_DOMAINS:
        domain = {DOMAIN_CLOCKS[mode][RESET_DOMAINS[port]]}
        return domain, domain
    if bound or port in constraints["bounds_to"]:
        return {"any"}, registers
    if clocks <= registers:
        return set(clocks), set(clocks)
    return set(), registers


# Checks

def check(views_dir, pins_path, settings_path, sdc_dir):
    misses = []
    netlist = read_netlist(os.path.join(views_dir, "lre.v"))
    ports = netlist["ports"]
    constant = constant_outputs(netlist)
    power_netlist = read_netlist(os.path.join(views_dir, "lre_pwr.v"))
    power_ports = dict(ports, VDD="inout", VSS="inout")
    if power_netlist["ports"] != power_ports:
        misses.append("lre_pwr.v: ports are not those of lre.v with VDD and VSS")

    # Abstract
    lef = read_lef(os.path.join(views_dir, "lre.lef"))
    if "make views" not in lef["first"]:
        misses.append("lre.lef: the first line does not name its generator")
    width, height = lef["size"]
    signal_pins = {name: pin for name, pin in lef["pins"].items() if name not in SUPPLY_PINS}
    for name in sorted(set(ports) - set(signal_pins)):
        misses.append("lre.lef: no pin %s" % name)
    for name in sorted(set(signal_pins) - set(ports)):
        misses.append("lre.lef: pin %s is no port of the netlist" % name)
    plan = pin_plan(pins_path, settings_path, ports)
    for name in sorted(set(ports) - set(plan)):
        misses.append("pin plan: no place for port %s" % name)
    signal_layers = signal_layer_names(settings_path)
    for name, pin in sorted(signal_pins.items()):
        if name not in ports:
            continue
        if pin["direction"] != ports[name].upper():
            misses.append("lre.lef: pin %s is %s, the netlist has %s" % (name, pin["direction"], ports[name]))
        if not pin["shapes"]:
            misses.append("lre.lef: pin %s has no shape" % name)
        if name not in plan:
            continue
        edge, layer = plan[name]
        for shape_layer, (x0, y0, x1, y1) in pin["shapes"]:
            touches = {"west": x0 <= 0.0005, "east": x1 >= width - 0.0005,
                       "north": y1 >= height - 0.0005, "south": y0 <= 0.0005}
            sides = [side for side in EDGES if touches[side]]
            if edge not in sides:
                misses.append("lre.lef: pin %s on the %s edge, the pin plan puts it on the %s edge"
                              % (name, "/".join(sides) or "no", edge))
            if shape_layer != layer:
                misses.append("lre.lef: pin %s on %s, the pin plan puts it on %s" % (name, shape_layer, layer))
            if x0 < 0 or y0 < 0 or x1 > width or y1 > height:
                misses.append("lre.lef: pin %s reaches outside the outline" % name)
    for name, use in SUPPLY_PINS.items():
        pin = lef["pins"].get(name)
        if pin is None:
            misses.append("lre.lef: no supply pin %s" % name)
            continue
        layers = {layer for layer, box in pin["shapes"]}
        if pin["use"] != use or layers != SUPPLY_LAYERS:
            misses.append("lre.lef: %s is %s on %s, not %s on %s" % (
                name, pin["use"], " ".join(sorted(layers)), use, " ".join(sorted(SUPPLY_LAYERS))))
    die_area = width * height
    for layer in signal_layers:
        boxes = lef["obs"].get(layer, [])
        if covered_area(boxes) < 0.999 * die_area:
            misses.append("lre.lef: %s is not obstructed over the outline" % layer)
        for name, pin in sorted(signal_pins.items()):
            for shape_layer, (x0, y0, x1, y1) in pin["shapes"]:
                if shape_layer == layer and any(x0 < b[2] and b[0] < x1 and y0 < b[3] and b[1] < y1 for b in boxes):
                    misses.append("lre.lef: an obstruction on %s covers pin %s" % (layer, name))
    for layer in sorted(set(lef["obs"]) - set(signal_layers)):
        misses.append("lre.lef: obstruction on %s, above the signal layers" % layer)

    # Liberty models
    func_arcs = {}
    for mode, pattern in MODELS:
        misses += check_models(views_dir, mode, pattern, os.path.join(sdc_dir, "lre_%s.sdc" % mode), netlist,
                               constant, func_arcs)
    return misses


def check_models(views_dir, mode, pattern, sdc_path, netlist, constant, func_arcs):
    """The pair of Liberty models of one mode against its constraints, and
    a test mode's against the func pair."""
    misses = []
    ports = netlist["ports"]
    constraints = read_constraints(sdc_path, ports)
    clock_ports = {port: clock for clock, port in constraints["clocks"].items()}
    tree = {}
    for corner in CORNERS:
        path = os.path.join(views_dir, pattern % corner)
        library = read_liberty(path)
        model = liberty_cell(library, path)
        label = os.path.basename(path)
        first_line = read_text(path).split("\n")[0]
        if not first_line.startswith("/*") or "make views" not in first_line:
            misses.append("%s: the first line does not name its generator" % label)
        elif not re.search(r"\b%s\b.* %s mode" % (corner.upper(), mode), first_line):
            misses.append("%s: the first line does not name %s mode at %s" % (label, mode, corner.upper()))
        name = os.path.splitext(label)[0]
        if library[1] != name:
            misses.append("%s: library %s, not %s" % (label, library[1], name))
        for attribute in ("area", "cell_leakage_power"):
            try:
                if float(model["attributes"].get(attribute, "0")) <= 0:
                    misses.append("%s: no %s" % (label, attribute))
            except ValueError:
                misses.append("%s: cannot read the %s" % (label, attribute))
        pins = model["pins"]
        for name in sorted(set(ports) - set(pins)):
            misses.append("%s: no pin %s" % (label, name))
        for name in sorted(set(pins) - set(ports)):
            misses.append("%s: pin %s is no port of the netlist" % (label, name))
        for bus, (high, low) in sorted(model["buses"].items()):
            if netlist["buses"].get(bus) != (high, low):
                misses.append("%s: bus %s is [%d:%d], the netlist has %s" % (label, bus, high, low,
                                                                              netlist["buses"].get(bus)))
        for name in sorted(set(ports) & set(pins)):
            pin = pins[name]
            direction = ports[name]
            if pin["direction"] != direction:
                misses.append("%s: pin %s is %s, the netlist has %s" % (label, name, pin["direction"], direction))
            if name in clock_ports:
                if not pin["clock"]:
                    misses.append("%s: clock pin %s is not marked as a clock" % (label, name))
                continue
            expected = expected_clocks(name, direction, constraints, constant, mode)
            if expected is None:
                misses.append("%s: port %s has no delay in the %s constraints" % (label, name, mode))
                continue
            required, allowed = expected
            arcs = [(related, kind) for related, kind, timing in pin["arcs"]]
            arc_clocks = {clock_ports.get(related, related) for related, kind in arcs}
            for clock in sorted(arc_clocks - allowed):
                misses.append("%s: pin %s has an arc against %s" % (label, name, clock))
            if direction == "input":
                kinds = [("setup", SETUP_ARCS), ("hold", HOLD_ARCS)]
            else:
                kinds = [("clock-to-output", OUTPUT_ARCS)]
            for clock in sorted(required):
                for kind_name, kind_types in kinds:
                    if not any(kind in kind_types and (clock == "any" or clock_ports.get(related) == clock)
                               for related, kind in arcs):
                        misses.append("%s: pin %s has no %s arc against %s" % (
                            label, name, kind_name, "a register clock" if clock == "any" else clock))

        # Insertion delay of every clock that some port is timed against
        timed = set()
        for name in ports:
            expected = expected_clocks(name, ports[name], constraints, constant, mode)
            if name not in clock_ports and expected:
                timed |= expected[0] - {"any"}
        for clock in sorted(timed):
            pin = pins.get(constraints["clocks"][clock])
            if pin is None:
                continue
            kinds = {kind: timing for related, kind, timing in pin["arcs"]}
            for kind in ("min_clock_tree_path", "max_clock_tree_path"):
                if kind not in kinds:
                    misses.append("%s: clock %s has no %s" % (label, clock, kind))
            if "max_clock_tree_path" in kinds:
                tree[(corner, clock)] = largest_value(kinds["max_clock_tree_path"])

        # A test mode model that the top would time exactly as the func
        # model of its corner is not shipped
        arcs = timed_arcs(library)
        if mode == "func":
            func_arcs[corner] = arcs
        elif arcs == func_arcs.get(corner):
            misses.append("%s: every timed arc equals that of %s" % (label, MODELS[0][1] % corner))

    # The fast model must have the shorter trees, which a model written with
    # both corners loaded would not
    for clock in sorted({clock for corner, clock in tree}):
        slow, fast = tree.get(("ss", clock)), tree.get(("ff", clock))
        if slow is not None and fast is not None and not fast < slow:
            misses.append("%s: clock %s has %.1f of insertion delay, not less than the %.1f of %s"
                          % (pattern % "ff", clock, fast, slow, pattern % "ss"))
    return misses


def signal_layer_names(settings_path):
    match = re.search(r"^set max_routing_layer M(\d+)", read_text(settings_path), re.M)
    if not match:
        raise Miss("%s: no max_routing_layer" % settings_path)
    return ["M%d" % level for level in range(1, int(match.group(1)) + 1)]


def run(views_dir, pins_path, settings_path, sdc_dir):
    try:
        return check(views_dir, pins_path, settings_path, sdc_dir)
    except Miss as miss:
        return ["cannot check: %s" % miss]


def main():
    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--views-dir", default="build/views")
    parser.add_argument("--pins", default=os.path.join(root, "flow", "pins.tcl"))
    parser.add_argument("--settings", default=os.path.join(root, "flow", "settings.tcl"))
    parser.add_argument("--sdc-dir", default=os.path.join(root, "constraints"),
                        help="folder of the mode constraints lre_func.sdc, lre_shift.sdc and lre_capture.sdc")
    parser.add_argument("--self-test", action="store_true",
                        help="run on the bad case in tests/cases/views_bad, which must fail exactly as its expected.txt says")
    args = parser.parse_args()

    # The bad case must give exactly the misses that expected.txt lists, so
    # that a failure to read it does not count as a pass
    if args.self_test:
        case = os.path.join(root, "tests", "cases", "views_bad")
        found = run(case, args.pins, args.settings, args.sdc_dir)
        expected = [line.strip() for line in open(os.path.join(case, "expected.txt")) if line.strip()]
        for line in found:
            print("bad case: " + line)
        absent = [line for line in expected if line not in found]
        extra = [line for line in found if line not in expected]
        for line in absent:
            print("self-test: expected miss not found: " + line)
        for line in extra:
            print("self-test: miss not expected: " + line)
        print("self-test: %s" % ("PASS, the bad case fails as expected" if found and not absent and not extra else "FAIL"))
        return 1 if absent or extra or not found else 0

    misses = run(args.views_dir, args.pins, args.settings, args.sdc_dir)
    for line in misses:
        print(line)
    print("views check: %s" % ("FAIL (%d misses)" % len(misses) if misses else "PASS"))
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
