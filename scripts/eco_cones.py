#!/usr/bin/env python3
"""Logic patch of a functional ECO, from the new synthesized netlist onto the
routed netlist of the frozen design.

Writes a Tcl file of odb edits that the ECO stage sources, and a report."""

import argparse
import collections
import fnmatch
import gzip
import random
import re
import sys

sys.setrecursionlimit(100000)

MASTER = re.compile(r"^(.+?)x(p?\d+(?:p\d+)?[a-z]*)_ASAP7_75t_(R|L|SL)$")
SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG|ASYNC)")
BUFFERS = re.compile(r"^(BUF|HB\d)")
SYMMETRIC = re.compile(r"^(AND|OR|NAND|NOR|XOR|XNOR)\d$")
SUM_OF_PRODUCTS = re.compile(r"^(AO|OA|AOI|OAI)\d+$")


class Netlist:
    def __init__(self, path, directions):
        self.path = path
        self.instances = {}
        self.ports = {}
        self.aliases = {}
        self.directions = directions
        self.read(path)
        self.driver = {}
        self.loads = collections.defaultdict(list)
        for name, (master, pins) in self.instances.items():
            pin_dirs = directions.get(master)
            if pin_dirs is None:
                raise SystemExit("%s: no LEF view of %s (instance %s)" % (path, master, name))
            for pin, net in pins.items():
                direction = pin_dirs.get(pin)
                if direction is None:
                    raise SystemExit("%s: %s has no pin %s" % (path, master, pin))
                if direction == "OUTPUT":
                    if net in self.driver:
                        raise SystemExit("%s: net %s has two drivers" % (path, net))
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        for port, direction in self.ports.items():
            if direction == "input":
                self.driver[port] = ("", port)

    def read(self, path):
        text = open(path).read()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        body = text.split("endmodule")[0]
        header_end = body.index(";")
        for statement in body[header_end + 1:].split(";"):
            statement = statement.strip()
            if not statement:
                continue
            keyword = statement.split(None, 1)[0]
            if keyword in ("input", "output", "inout"):
                self.declare(keyword, statement[len(keyword):])
            elif keyword == "wire":
                continue
            elif keyword == "assign":
                left, right = statement[len(keyword):].split("=")
                self.aliases[left.strip()] = right.strip()
            else:
                self.instance(statement)
        if self.aliases:
            raise SystemExit("%s: %d assign statements, which the patch cannot follow" % (path, len(self.aliases)))

    def declare(self, direction, rest):
        match = re.match(r"\s*\[(\d+):(\d+)\]\s*(.*)", rest, re.S)
        names = match.group(3) if match else rest
        for name in [n.strip() for n in names.split(",") if n.strip()]:
            if match:
                high, low = int(match.group(1)), int(match.group(2))
                for bit in range(min(high, low), max(high, low) + 1):
                    self.ports["%s[%d]" % (name, bit)] = direction
            else:
                self.ports[name] = direction

    def instance(self, statement):
        match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
        if not match:
            raise SystemExit("%s: unparsed statement: %s" % (self.path, statement[:120]))
        master, name, connections = match.groups()
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\\\S+|[^()\s]*)\s*\)", connections):
            if net:
                pins[pin] = unescape(net)
        self.instances[unescape(name)] = (master, pins)


# An escaped Verilog name keeps its brackets as part of the name, which the
# layout database writes with a backslash before each
def unescape(name):
    if name.startswith("\\"):
        return name[1:].replace("[", "\\[").replace("]", "\\]")
    return name


def read_directions(paths):
    directions = {}
    for path in paths:
        master = pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                master = words[1]
                directions.setdefault(master, {})
            elif words[0] == "PIN" and master:
                pin = words[1]
            elif words[0] == "DIRECTION" and master and pin:
                directions[master][pin] = words[1].rstrip(";")
            elif words[0] == "END" and len(words) > 1 and words[1] == master:
                master = None
    return directions


def function_of(master):
    match = MASTER.match(master)
    return match.group(1) if match else master


def is_sequential(master):
    return bool(SEQUENTIAL.match(function_of(master))) or "_ASAP7_" not in master


# Structural keys
# A net's key names its function from the registers, macros and ports that
# it starts at. Buffers and delay cells are looked through, two inverters in
# a row cancel, and inputs that the cell's function may swap are sorted.
class Keys:
    def __init__(self, netlist):
        self.netlist = netlist
        self.memo = {}

    def of(self, net):
        if net in self.memo:
            return self.memo[net]
        key = self.compute(net)
        self.memo[net] = key
        return key

    def compute(self, net):
        if net in ("1'b0", "1'b1"):
            return ("const", net)
        driver = self.netlist.driver.get(net)
        if driver is None:
            return ("undriven", net)
        name, pin = driver
        if name == "":
            return ("port", pin)
        master, pins = self.netlist.instances[name]
        function = function_of(master)
        if is_sequential(master):
            return ("register", name, pin)
        if function.startswith("TIE"):
            return ("const", function)
        inputs = {p: n for p, n in pins.items() if self.netlist.directions[master][p] != "OUTPUT"}
        if BUFFERS.match(function):
            return self.of(inputs["A"])
        if function == "INV":
            inner = self.of(inputs["A"])
            if inner[0] == "not":
                return inner[1]
            return ("not", inner)
        return (function, pin) + canonical(function, {p: self.of(n) for p, n in inputs.items()})


def canonical(function, inputs):
    if SYMMETRIC.match(function):
        return tuple(sorted(inputs.values(), key=repr))
    if SUM_OF_PRODUCTS.match(function):
        groups = collections.defaultdict(list)
        for pin, key in inputs.items():
            groups[pin[0]].append(key)
        return tuple(sorted((tuple(sorted(g, key=repr)) for g in groups.values()), key=lambda g: (len(g), repr(g))))
    return tuple(inputs[p] for p in sorted(inputs))


# Functions of the library's cells, from the Liberty files
def read_functions(paths):
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = pin = None
        with opener(path, "rt") as text:
            for line in text:
                match = re.match(r'\s*cell\s*\(\s*"?(\w+)"?\s*\)', line)
                if match:
                    cell = match.group(1)
                    continue
                match = re.match(r'\s*pin\s*\(\s*"?(\w+)"?\s*\)', line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r'\s*function\s*:\s*"(.*)"', line)
                if match and cell and pin:
                    expression = match.group(1).replace("!", "~").replace("*", "&").replace("+", "|")
                    functions.setdefault(cell, {})[pin] = compile(expression, cell, "eval")
    return functions


# Random simulation
# Every net gets the values that its function takes over a set of random
# patterns, with the same patterns at the registers, macros and ports of
# both netlists. Nets with the same values are taken as the same function,
# and the final netlist is proved equal to the RTL afterwards.
class Signatures:
    def __init__(self, netlist, functions, leaves, width):
        self.netlist = netlist
        self.functions = functions
        self.leaves = leaves
        self.width = width
        self.mask = (1 << width) - 1
        self.memo = {}

    def leaf(self, key):
        if key not in self.leaves:
            self.leaves[key] = random.Random(repr(key)).getrandbits(self.width)
        return self.leaves[key]

    def of(self, net):
        if net in self.memo:
            return self.memo[net]
        if net == "1'b0":
            return 0
        if net == "1'b1":
            return self.mask
        driver = self.netlist.driver.get(net)
        if driver is None:
            value = self.leaf(("undriven", net))
        elif driver[0] == "":
            value = self.leaf(("port", driver[1]))
        else:
            master, pins = self.netlist.instances[driver[0]]
            if is_sequential(master):
                value = self.leaf(("register", driver[0], driver[1]))
            else:
                function = self.functions.get(master, {}).get(driver[1])
                if function is None:
                    raise SystemExit("no Liberty function for %s/%s" % (master, driver[1]))
                inputs = {p: self.of(n) for p, n in pins.items()
                          if self.netlist.directions[master][p] != "OUTPUT"}
                value = eval(function, {}, inputs) & self.mask
        self.memo[net] = value
        return value


# Exact check of a match
# Both nets are evaluated over every combination of the registers, macros
# and ports that they depend on, which must be few enough to list.
class TruthTables:
    def __init__(self, netlist, functions, limit):
        self.netlist = netlist
        self.functions = functions
        self.limit = limit
        self.support_memo = {}

    def leaf_key(self, net):
        if net in ("1'b0", "1'b1"):
            return None
        driver = self.netlist.driver.get(net)
        if driver is None:
            return ("undriven", net)
        if driver[0] == "":
            return ("port", driver[1])
        master = self.netlist.instances[driver[0]][0]
        if is_sequential(master):
            return ("register", driver[0], driver[1])
        return False

    def support(self, net):
        if net in self.support_memo:
            return self.support_memo[net]
        key = self.leaf_key(net)
        if key is None:
            result = frozenset()
        elif key:
            result = frozenset([key])
        else:
            master, pins = self.netlist.instances[self.netlist.driver[net][0]]
            result = frozenset()
            for pin, pin_net in pins.items():
                if self.netlist.directions[master][pin] != "OUTPUT":
                    result = result | self.support(pin_net)
                    if len(result) > self.limit:
                        break
        self.support_memo[net] = result
        return result

    def table(self, net, variables, memo):
        if net in memo:
            return memo[net]
        key = self.leaf_key(net)
        if key is None:
            value = 0 if net == "1'b0" else variables["all"]
        elif key:
            value = variables[key]
        else:
            driver = self.netlist.driver[net]
            master, pins = self.netlist.instances[driver[0]]
            inputs = {p: self.table(n, variables, memo) for p, n in pins.items()
                      if self.netlist.directions[master][p] != "OUTPUT"}
            value = eval(self.functions[master][driver[1]], {}, inputs) & variables["all"]
        memo[net] = value
        return value


def same_function(new_tables, new_net, base_tables, base_net, limit):
    leaves = new_tables.support(new_net) | base_tables.support(base_net)
    if len(leaves) > limit:
        return False
    size = 1 << len(leaves)
    variables = {"all": (1 << size) - 1}
    for index, leaf in enumerate(sorted(leaves, key=repr)):
        block = 1 << index
        pattern = 0
        for start in range(0, size, 2 * block):
            pattern |= ((1 << block) - 1) << (start + block)
        variables[leaf] = pattern
    return new_tables.table(new_net, variables, {}) == base_tables.table(base_net, variables, {})


def cone(netlist, roots):
    """Combinational cells behind the given input pins, back to registers,
    macros, ports and ties."""
    cells = set()
    stack = list(roots)
    while stack:
        net = stack.pop()
        driver = netlist.driver.get(net)
        if driver is None or driver[0] == "" or driver[0] in cells:
            continue
        master, pins = netlist.instances[driver[0]]
        if is_sequential(master):
            continue
        cells.add(driver[0])
        stack.extend(n for p, n in pins.items() if netlist.directions[master][p] != "OUTPUT")
    return cells


def data_inputs(netlist, name):
    master, pins = netlist.instances[name]
    return [n for p, n in pins.items()
            if netlist.directions[master][p] != "OUTPUT" and p not in ("CLK", "SE", "SI")]


def tcl_name(name):
    return "{" + name + "}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--new", required=True, help="netlist synthesized from the patched RTL")
    parser.add_argument("--base", required=True, help="netlist of the routed frozen design")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--changed", nargs="+", required=True, help="registers whose next state changes (patterns)")
    parser.add_argument("--liberty", nargs="*", default=[], help="Liberty files whose cell functions allow reuse by function")
    parser.add_argument("--patterns", type=int, default=4096)
    parser.add_argument("--exact-limit", type=int, default=16,
                        help="most registers and ports behind a net that is reused by function")
    parser.add_argument("--prefix", default="eco1_")
    parser.add_argument("--scan-swap", nargs="+", default=["DFFHQNx1_ASAP7_75t_R=SDFHx1_ASAP7_75t_R"])
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    directions = read_directions(args.lef)
    new = Netlist(args.new, directions)
    base = Netlist(args.base, directions)
    scan_swap = dict(item.split("=") for item in args.scan_swap)

    # Registers
    new_registers = {n for n, (m, p) in new.instances.items() if is_sequential(m)}
    base_registers = {n for n, (m, p) in base.instances.items() if is_sequential(m)}
    added = sorted(new_registers - base_registers)
    lost = sorted(r for r in base_registers - new_registers
                  if not r.startswith("scan_lockup_") and not any(fnmatch.fnmatchcase(r, p) for p in args.changed))
    unknown_lost = [r for r in lost if base.instances[r][0].startswith(("SDF", "DFF"))]
    if unknown_lost:
        raise SystemExit("registers of the frozen design missing from the new netlist: %s" % unknown_lost[:10])
    changed = sorted(r for r in new_registers & base_registers if any(fnmatch.fnmatchcase(r, p) for p in args.changed))
    unmatched = [p for p in args.changed if not any(fnmatch.fnmatchcase(r, p) for r in new_registers)]
    if unmatched:
        raise SystemExit("changed-register patterns that match nothing: %s" % unmatched)
    for name in added:
        master = new.instances[name][0]
        if master not in scan_swap:
            raise SystemExit("new register %s is a %s, which has no scan twin" % (name, master))

    # Cones and reuse
    base_keys = Keys(base)
    known = {}
    for net in list(base.driver) + list(base.loads):
        key = base_keys.of(net)
        driver = base.driver.get(net)
        direct = driver is not None and driver[0] != "" and not BUFFERS.match(function_of(base.instances[driver[0]][0]))
        if key not in known or (direct and not known[key][1]):
            known[key] = (net, direct)
    new_keys = Keys(new)
    targets = added + changed
    roots = [n for r in targets for n in data_inputs(new, r)]
    new_cone = cone(new, roots)

    # Reuse by function
    # Random patterns propose a net of the frozen design with the same
    # values, and the match stands only where the truth tables of both nets
    # over their registers and ports are equal. Values that occur fewer
    # than min_count times are not proposed.
    by_value = {}
    new_values = None
    if args.liberty:
        functions = read_functions(args.liberty)
        leaves = {}
        base_values = Signatures(base, functions, leaves, args.patterns)
        new_values = Signatures(new, functions, leaves, args.patterns)
        new_tables = TruthTables(new, functions, args.exact_limit)
        base_tables = TruthTables(base, functions, args.exact_limit)
        for net in base.driver:
            driver = base.driver[net]
            if driver[0] and BUFFERS.match(function_of(base.instances[driver[0]][0])):
                continue
            by_value.setdefault(base_values.of(net), net)
    min_count = args.patterns // 256

    def functional_match(net):
        if new_values is None:
            return None
        value = new_values.of(net)
        ones = bin(value).count("1")
        if ones < min_count or args.patterns - ones < min_count:
            return None
        match = by_value.get(value)
        if match is None or not same_function(new_tables, net, base_tables, match, args.exact_limit):
            return None
        return match

    reused_by_function = set()
    mapped = {}
    created = []
    created_names = set()

    def place_net(net):
        if net in mapped:
            return mapped[net]
        key = new_keys.of(net)
        if key in known:
            mapped[net] = known[key][0]
            return mapped[net]
        if key[0] == "register" and key[1] in added:
            mapped[net] = args.prefix + net
            return mapped[net]
        if key[0] == "port":
            mapped[net] = key[1]
            return mapped[net]
        match = functional_match(net)
        if match is not None:
            mapped[net] = match
            reused_by_function.add(net)
            return mapped[net]
        driver = new.driver.get(net)
        if driver is None or driver[0] not in new_cone:
            raise SystemExit("net %s (%s) of the new cone has no match in the frozen design" % (net, repr(key)[:200]))
        mapped[net] = args.prefix + net
        name = driver[0]
        if name in created_names:
            return mapped[net]
        created_names.add(name)
        master, pins = new.instances[name]
        connections = {}
        for pin, pin_net in pins.items():
            if directions[master][pin] == "OUTPUT":
                connections[pin] = args.prefix + pin_net
            else:
                connections[pin] = place_net(pin_net)
        created.append((args.prefix + name, master, connections))
        return mapped[net]

    # A changed register whose input keeps its function keeps its wiring,
    # delay cells included
    rewired = []
    for register in targets:
        master, pins = new.instances[register]
        for pin, net in pins.items():
            if directions[master][pin] == "OUTPUT" or pin == "CLK":
                continue
            if register in base.instances:
                old_net = base.instances[register][1].get(pin)
                if old_net is not None and base_keys.of(old_net) == new_keys.of(net):
                    continue
            rewired.append((register, pin, place_net(net)))
    # A new flop's clock is named by the cell pin that drives it in the new
    # netlist, behind any buffers, since net names differ between syntheses
    new_flops = []
    for register in added:
        master, pins = new.instances[register]
        output = {p: args.prefix + n for p, n in pins.items() if directions[master][p] == "OUTPUT"}
        clock = pins["CLK"]
        while True:
            driver = new.driver.get(clock)
            if driver is None or driver[0] == "":
                raise SystemExit("clock of %s is not driven by a cell" % register)
            clock_master, clock_pins = new.instances[driver[0]]
            if not BUFFERS.match(function_of(clock_master)):
                break
            clock = clock_pins["A"]
        if driver[0] not in base.instances:
            raise SystemExit("clock source %s of %s is not in the frozen design" % (driver[0], register))
        new_flops.append((register, scan_swap[master], output, "%s/%s" % driver))
    # Outputs of new flops that nothing in the new cone reads still need nets

    # Logic left without loads
    # A cell of the frozen design stays while it drives a register, macro or
    # port, or a cell that stays, once the changed registers read the new
    # cones.
    base_loads = collections.defaultdict(set)
    for net, loads in base.loads.items():
        for name, pin in loads:
            base_loads[net].add((name, pin))
    old_input = {}
    for register in changed:
        master, pins = base.instances[register]
        for pin, net in pins.items():
            if pin in ("D",):
                old_input[(register, pin)] = net
    rewired_pins = {(register, pin) for register, pin, net in rewired}
    old_input = {k: v for k, v in old_input.items() if k in rewired_pins}
    for (register, pin), net in old_input.items():
        base_loads[net].discard((register, pin))
    reused_nets = set()
    for name, master, connections in created:
        for pin, net in connections.items():
            if directions[master][pin] != "OUTPUT" and not net.startswith(args.prefix):
                reused_nets.add(net)
    for register, pin, net in rewired:
        if not net.startswith(args.prefix):
            reused_nets.add(net)
    candidates = cone(base, list(old_input.values()))
    removed = set()
    changed_any = True
    while changed_any:
        changed_any = False
        for name in sorted(candidates - removed):
            master, pins = base.instances[name]
            outputs = [n for p, n in pins.items() if directions[master][p] == "OUTPUT"]
            live = False
            for net in outputs:
                if net in reused_nets or net in base.ports:
                    live = True
                    break
                if any(load not in removed for load, _ in base_loads.get(net, ())):
                    live = True
                    break
            if not live:
                removed.add(name)
                changed_any = True

    # Tcl patch
    with open(args.tcl, "w") as out:
        out.write("# Generated by scripts/eco_cones.py from %s and %s\n" % (args.new, args.base))
        out.write("set eco_new_flops {\n")
        for register, master, output, clock in new_flops:
            out.write("  {%s %s {%s} %s}\n" % (tcl_name(register), master,
                                                " ".join("%s %s" % (p, tcl_name(n)) for p, n in sorted(output.items())),
                                                tcl_name(clock)))
        out.write("}\n")
        out.write("set eco_new_cells {\n")
        for name, master, connections in created:
            out.write("  {%s %s {%s}}\n" % (tcl_name(name), master,
                                             " ".join("%s %s" % (p, tcl_name(n)) for p, n in sorted(connections.items()))))
        out.write("}\n")
        out.write("set eco_rewired {\n")
        for register, pin, net in rewired:
            out.write("  {%s %s %s}\n" % (tcl_name(register), pin, tcl_name(net)))
        out.write("}\n")
        out.write("set eco_removed {\n")
        for name in sorted(removed):
            out.write("  %s\n" % tcl_name(name))
        out.write("}\n")

    by_function = collections.Counter(function_of(m) for _, m, _ in created)
    with open(args.report, "w") as out:
        out.write("Logic patch of the ECO\n\n")
        out.write("%-40s %6d\n" % ("new registers", len(added)))
        out.write("%-40s %6d\n" % ("changed registers", len(changed)))
        out.write("%-40s %6d\n" % ("cells in the new cones", len(new_cone)))
        out.write("%-40s %6d\n" % ("of them reused from the frozen design", len(new_cone) - len(created)))
        out.write("%-40s %6d\n" % ("of them created", len(created)))
        out.write("%-40s %6d\n" % ("nets reused by function", len(reused_by_function)))
        out.write("%-40s %6d\n" % ("frozen cells left without loads", len(removed)))
        out.write("\nNew registers\n")
        for register in added:
            out.write("  %s\n" % register)
        out.write("\nChanged registers\n")
        for register in changed:
            out.write("  %s\n" % register)
        out.write("\nCreated cells by function\n")
        for function, count in by_function.most_common():
            out.write("  %-12s %4d\n" % (function, count))
    print(open(args.report).read().split("\nNew registers")[0])


if __name__ == "__main__":
    main()
