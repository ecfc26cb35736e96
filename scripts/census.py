#!/usr/bin/env python3

import argparse
import bisect
import collections
import re
import sys

# NETLIST GRAMMAR
# Only the statements that Yosys and OpenROAD write are read. Anything else stops the census, so
# that no cell goes uncounted.
TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<attribute>\(\*.*?\*\))
  | (?P<escaped>\\\S+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<constant>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+)
  | (?P<number>\d+)
  | (?P<symbol>[()\[\]{}:;,.=\#])
  | (?P<other>.)
""", re.S | re.X)
DECLARATIONS = {"input", "output", "inout", "wire", "reg"}
KEYWORDS = {"always", "always_comb", "always_ff", "always_latch", "initial", "final", "parameter", "localparam", "defparam",
            "generate", "function", "task", "specify", "begin", "end", "integer", "genvar", "supply0", "supply1", "tri",
            "logic", "module", "primitive", "case", "if", "for"}

# CELL NAMES
OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L", "rd_out"}
INPUT_PINS = {"A", "A1", "A2", "A3", "A4", "A5", "B", "B1", "B2", "B3", "C", "C1", "C2", "C3", "D", "E", "CI", "CLK", "SE", "SI",
              "ENA", "RESET", "SET", "clk", "ce_in", "we_in", "addr_in", "wd_in", "w_mask_in"}
FLIP_FLOP = re.compile(r"^(DFF|SDF|ASYNC_DFF)")
CLOCK_GATE = re.compile(r"^ICG")
BUFFER = re.compile(r"^(BUF|HB\d)")
INVERTER = re.compile(r"^(INV|CKINV)")
BOOTH = re.compile(r"^(XOR|XNOR|MAJ|FA|HA)")
MEMORY = re.compile(r"^fakeram")
ENABLED = re.compile(r"\$_(S|AL)?DFF(SR)?C?E_")
PHYSICAL = [("decap", re.compile(r"^DECAP")), ("fill", re.compile(r"^FILLER")), ("tap", re.compile(r"^TAPCELL"))]

# Module of an instance by its name, for the flat netlist. The hierarchical netlist is held to it.
MODULE_OF_INSTANCE = [
    ("cnb_cmul", re.compile(r"^u_cmul$")),
    ("cnb_compress_3to2", re.compile(r"^u_compress_(re|im)$")),
    ("cnb_prefix_add", re.compile(r"^(g_part\[\d+\]\.)?u_(update_)?add(_\w+)?$")),
]

FLOW_ADDED = re.compile(r"^(hold|place|wire|load_slew|rebuffer|split|clkbuf|clkload|delaybuf|input|output)\w*\d+$")

# Flow-added cells of the flat netlist that carry no unit prefix, by name
FLOW_ROWS = [
    ("clock tree buffers", re.compile(r"^(clkbuf|delaybuf)_")),
    ("clock tree dummy loads", re.compile(r"^clkload\d+$")),
    ("hold buffers", re.compile(r"^hold\d+$")),
    ("repair buffers", re.compile(r"^(place|wire|load_slew|rebuffer|split)\d+$")),
    ("port buffers", re.compile(r"^(input|output)\d+$")),
    ("top-level logic", re.compile(r"^_\d+_$")),
]

CLASSES = ["flip-flops", "hold muxes", "clock gates", "adders", "booth", "buffers", "inverters", "other", "memories"]
GROUPS = ["clock tree", "registers", "combinational", "memories"]


class NetlistError(Exception):
    pass


# PARSING
class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.ranges = {}                  # net: (msb, lsb)
        self.instances = []               # (type, name, {pin: [bit]})
        self.assigns = []                 # ([bit], [bit])


class Parser:
    def __init__(self, path):
        try:
            with open(path) as handle:
                self.text = handle.read()
        except OSError as error:
            raise NetlistError(f"cannot read {path}: {error.strerror}")
        self.path = path
        self.lines = [match.start() for match in re.finditer("\n", self.text)]
        self.tokens = []
        for match in TOKEN.finditer(self.text):
            kind = match.lastgroup
            if kind in ("space", "comment", "attribute"):
                continue
            if kind == "other":
                self.fail(match.start(), f"unexpected character {match.group()!r}")
            value = match.group()[1:] if kind == "escaped" else match.group()
            self.tokens.append((kind, value, match.start()))
        self.tokens.append(("end", "", len(self.text)))
        self.at = 0

    def line(self, offset):
        return bisect.bisect_left(self.lines, offset) + 1

    def fail(self, offset, message):
        raise NetlistError(f"{self.path}:{self.line(offset)}: {message}")

    def peek(self, ahead=0):
        return self.tokens[self.at + ahead]

    def take(self, *expected):
        kind, value, offset = self.tokens[self.at]
        if expected and value not in expected and kind not in expected:
            self.fail(offset, f"expected {' or '.join(expected)}, found {value or 'the end'!r}")
        self.at += 1
        return value

    def identifier(self):
        kind, value, offset = self.peek()
        if kind not in ("name", "escaped"):
            self.fail(offset, f"expected a name, found {value!r}")
        self.at += 1
        return value

    def modules(self):
        found = {}
        while self.peek()[0] != "end":
            kind, value, offset = self.peek()
            if value != "module":
                self.fail(offset, f"unparsed statement starting {value!r}")
            module = self.module()
            found[module.name] = module
        if not found:
            raise NetlistError(f"{self.path}: no module")
        return found

    def module(self):
        self.take("module")
        module = Module(self.identifier())
        if self.peek()[1] == "(":
            self.take("(")
            while self.peek()[1] != ")":
                module.ports.append(self.identifier())
                if self.peek()[1] == ",":
                    self.take(",")
            self.take(")")
        self.take(";")
        while True:
            kind, value, offset = self.peek()
            if value == "endmodule" and kind == "name":
                self.take()
                return module
            if kind == "name" and value in DECLARATIONS:
                self.declaration(module)
            elif kind == "name" and value == "assign":
                self.take()
                left = self.expression(module)
                self.take("=")
                module.assigns.append((left, self.expression(module)))
                self.take(";")
            elif kind == "escaped" or (kind == "name" and value not in KEYWORDS):
                self.instance(module)
            else:
                self.fail(offset, f"unparsed statement starting {value!r} in module {module.name}")

    def number(self):
        kind, value, offset = self.peek()
        if kind != "number":
            self.fail(offset, f"expected a number, found {value!r}")
        self.at += 1
        return int(value)

    def range(self):
        self.take("[")
        msb = self.number()
        self.take(":")
        lsb = self.number()
        self.take("]")
        return msb, lsb

    def declaration(self, module):
        self.take()
        if self.peek()[1] in ("wire", "reg"):
            self.take()
        bounds = self.range() if self.peek()[1] == "[" else None
        while True:
            name = self.identifier()
            if bounds:
                module.ranges[name] = bounds
            if self.peek()[1] == ",":
                self.take(",")
                continue
            self.take(";")
            return

    def instance(self, module):
        cell = self.identifier()
        if self.peek()[1] == "#":
            self.fail(self.peek()[2], f"parameters on an instance of {cell}")
        name = self.identifier()
        pins = {}
        self.take("(")
        while self.peek()[1] != ")":
            self.take(".")
            pin = self.identifier()
            self.take("(")
            pins[pin] = [] if self.peek()[1] == ")" else self.expression(module)
            self.take(")")
            if self.peek()[1] == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        module.instances.append((cell, name, pins))

    def expression(self, module):
        kind, value, offset = self.peek()
        if value == "{":
            self.take("{")
            if self.peek()[0] == "number" and self.peek(1)[1] == "{":
                count = self.number()
                self.take("{")
                inner = self.expression(module)
                self.take("}")
                self.take("}")
                return inner * count
            bits = []
            while True:
                bits += self.expression(module)
                if self.peek()[1] == ",":
                    self.take(",")
                    continue
                self.take("}")
                return bits
        if kind == "constant":
            self.take()
            width, digits = value.split("'", 1)
            if not width:
                self.fail(offset, f"unsized constant {value}")
            return ["<constant>"] * int(width)
        if kind in ("name", "escaped"):
            self.take()
            if self.peek()[1] == "[":
                self.take("[")
                high = self.number()
                low = high
                if self.peek()[1] == ":":
                    self.take(":")
                    low = self.number()
                self.take("]")
                step = -1 if high >= low else 1
                return [f"{value}[{index}]" for index in range(high, low + step, step)]
            if value in module.ranges:
                msb, lsb = module.ranges[value]
                step = -1 if msb >= lsb else 1
                return [f"{value}[{index}]" for index in range(msb, lsb + step, step)]
            return [value]
        self.fail(offset, f"unparsed expression starting {value!r}")


# FLATTENING
class Cell:
    __slots__ = ("name", "type", "pins", "modules", "unit", "flow_row")

    def __init__(self, name, kind, pins, modules):
        self.name = name
        self.type = kind
        self.pins = pins                  # pin: [net]
        self.modules = modules            # module of each enclosing instance, outermost first
        self.unit = None
        self.flow_row = None


def module_base(name):
    return name.split("$", 1)[0].lstrip("\\")


def module_by_rule(instance):
    for module, pattern in MODULE_OF_INSTANCE:
        if pattern.match(instance):
            return module
    return None


def flatten(modules):
    used = {kind for module in modules.values() for kind, _, _ in module.instances}
    tops = [name for name in modules if name not in used]
    if len(tops) != 1:
        raise NetlistError(f"expected one top module, found {len(tops)}: {' '.join(sorted(tops)[:5])}")
    top = modules[tops[0]]
    cells = []
    aliases = []

    def walk(module, prefix, bound, modules_above):
        def net(bit):
            if bit == "<constant>":
                return bit
            if bit in bound:
                return bound[bit]
            return prefix + bit
        for left, right in module.assigns:
            if len(left) != len(right):
                raise NetlistError(f"assign of {len(right)} bits to {len(left)} in {module.name}")
            aliases.extend((net(a), net(b)) for a, b in zip(left, right))
        for kind, name, pins in module.instances:
            if kind in modules:
                child = modules[kind]
                base = module_base(kind)
                rule = module_by_rule(name)
                if rule != (base if base in dict(MODULE_OF_INSTANCE) else None):
                    raise NetlistError(f"instance {prefix}{name} of {base} breaks the naming rule of the flat netlist")
                inner = {}
                for port in child.ports:
                    if port in child.ranges:
                        msb, lsb = child.ranges[port]
                        step = -1 if msb >= lsb else 1
                        port_bits = [f"{port}[{index}]" for index in range(msb, lsb + step, step)]
                    else:
                        port_bits = [port]
                    outside = pins.get(port)
                    if not outside:
                        continue
                    if len(outside) != len(port_bits):
                        raise NetlistError(f"{prefix}{name}.{port}: {len(outside)} bits onto {len(port_bits)}")
                    inner.update(zip(port_bits, map(net, outside)))
                walk(child, f"{prefix}{name}/", inner, modules_above + [base])
            else:
                cells.append(Cell(prefix + name, kind, {pin: [net(bit) for bit in bits] for pin, bits in pins.items()},
                                  modules_above))

    walk(top, "", {}, [])
    return top, cells, aliases


# CONNECTIVITY
class Nets:
    def __init__(self, cells, aliases):
        self.parent = {}
        for a, b in aliases:
            self.join(a, b)
        self.drivers = {}
        self.loads = collections.defaultdict(list)
        for cell in cells:
            for pin, bits in cell.pins.items():
                output = pin in OUTPUT_PINS
                for bit in bits:
                    if bit == "<constant>":
                        continue
                    net = self.find(bit)
                    if output:
                        if net in self.drivers:
                            raise NetlistError(f"net {net} has two drivers, {self.drivers[net].name} and {cell.name}")
                        self.drivers[net] = cell
                    else:
                        self.loads[net].append((cell, pin))
            unknown = [pin for pin in cell.pins if pin not in OUTPUT_PINS and pin not in INPUT_PINS]
            if unknown:
                raise NetlistError(f"{cell.name} ({cell.type}) has a pin {unknown[0]} of no known direction")

    def find(self, net):
        root = net
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while self.parent.get(net, net) != root:
            self.parent[net], net = root, self.parent[net]
        return root

    def join(self, a, b):
        a, b = self.find(a), self.find(b)
        if a != b:
            self.parent[a] = b

    def outputs(self, cell):
        return [self.find(bit) for pin, bits in cell.pins.items() if pin in OUTPUT_PINS for bit in bits if bit != "<constant>"]

    def inputs(self, cell):
        return [self.find(bit) for pin, bits in cell.pins.items() if pin not in OUTPUT_PINS for bit in bits if bit != "<constant>"]


def is_buffer(cell):
    return bool(BUFFER.match(cell.type))


def is_inverter(cell):
    return bool(INVERTER.match(cell.type))


def hold_paths(cells, nets):
    # Placement and hold buffers are looked through on both sides, and one inverter on the
    # flip-flop's output side, since QN-only flip-flops feed the hold path inverted or not.
    def behind_buffers(net):
        for _ in range(16):
            driver = nets.drivers.get(net)
            if driver is None or not is_buffer(driver):
                return driver
            net = nets.inputs(driver)[0]
        return None

    def ahead_of_buffers(starts):
        found, waiting = set(starts), list(starts)
        while waiting:
            for cell, _ in nets.loads.get(waiting.pop(), []):
                if is_buffer(cell):
                    for net in nets.outputs(cell):
                        if net not in found:
                            found.add(net)
                            waiting.append(net)
        return found

    def combinational(cell):
        return cell is not None and not FLIP_FLOP.match(cell.type) and not MEMORY.match(cell.type)

    paths = {}
    for flop in cells:
        if not FLIP_FLOP.match(flop.type) or not flop.pins.get("D"):
            continue
        own = ahead_of_buffers(nets.outputs(flop))
        inverted = set()
        for net in own:
            for cell, _ in nets.loads.get(net, []):
                if is_inverter(cell):
                    inverted.update(nets.outputs(cell))
        own |= ahead_of_buffers(inverted)
        driver = behind_buffers(nets.find(flop.pins["D"][0]))
        if not combinational(driver):
            continue
        if own.intersection(nets.inputs(driver)):
            paths[flop.name] = (1, driver)
            continue
        for net in nets.inputs(driver):
            inner = behind_buffers(net)
            if combinational(inner) and not is_inverter(inner) and own.intersection(nets.inputs(inner)):
                paths[flop.name] = (2, driver)
                break
    return paths


def clock_tree(cells, nets, ports):
    tree = set()
    others = collections.Counter()
    waiting = [nets.find(port) for port in ports]
    seen = set(waiting)
    while waiting:
        for cell, pin in nets.loads.get(waiting.pop(), []):
            if is_buffer(cell) or is_inverter(cell) or (CLOCK_GATE.match(cell.type) and pin == "CLK"):
                tree.add(cell.name)
                for net in nets.outputs(cell):
                    if net not in seen:
                        seen.add(net)
                        waiting.append(net)
            elif not (FLIP_FLOP.match(cell.type) and pin == "CLK") and not (MEMORY.match(cell.type) and pin == "clk"):
                others[f"{cell.type}.{pin}"] += 1
    return tree, others


# CLASSES
def unit_of(cell, hierarchical):
    if "/" in cell.name:
        return cell.name.split("/", 1)[0], None
    if hierarchical:
        return "top level", None
    for row, pattern in FLOW_ROWS:
        if pattern.match(cell.name):
            return row, row
    raise NetlistError(f"{cell.name} ({cell.type}) has no unit prefix and no flow name pattern")


def modules_of(cell):
    if cell.modules:
        return cell.modules
    return [module_by_rule(part) for part in cell.name.split("/")[:-1]]


def class_of(cell, muxes):
    modules = modules_of(cell)
    if FLIP_FLOP.match(cell.type):
        return "flip-flops"
    if MEMORY.match(cell.type):
        return "memories"
    if CLOCK_GATE.match(cell.type):
        return "clock gates"
    if cell.name in muxes:
        return "hold muxes"
    if "cnb_prefix_add" in modules:
        return "adders"
    if BOOTH.match(cell.type) and ("cnb_cmul" in modules or "cnb_compress_3to2" in modules):
        return "booth"
    if is_buffer(cell):
        return "buffers"
    if is_inverter(cell):
        return "inverters"
    return "other"


# TABLES
def table(title, header, rows, note=None):
    widths = [max(len(str(row[index])) for row in [header] + rows) for index in range(len(header))]
    rule = "  ".join("=" * width for width in widths)

    def line(row):
        cells = [str(value).ljust(width) if index == 0 else str(value).rjust(width)
                 for index, (value, width) in enumerate(zip(row, widths))]
        return "  ".join(cells).rstrip()
    print(title)
    print()
    print(rule)
    print(line(header))
    print(rule)
    for row in rows:
        print(line(row))
    print(rule)
    if note:
        print()
        print(note)
    print()


def thousands(value):
    return f"{value:,}"


def read_power(path):
    try:
        handle = open(path)
    except OSError as error:
        raise NetlistError(f"cannot read {path}: {error.strerror}")
    power = {}
    with handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            raise NetlistError(f"{path}: unexpected header {header}")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            try:
                values = [float(value) for value in fields[2:]]
            except ValueError:
                values = []
            if len(fields) != 6 or len(values) != 4:
                raise NetlistError(f"{path}:{number}: unparsed line")
            power[fields[0]] = (fields[1], values)
    return power


def read_areas(paths):
    areas = {}
    for path in paths:
        try:
            with open(path) as handle:
                text = handle.read()
        except OSError as error:
            raise NetlistError(f"cannot read {path}: {error.strerror}")
        for name, width, height in re.findall(r"^MACRO (\S+).*?^\s*SIZE ([\d.]+) BY ([\d.]+)", text, re.M | re.S):
            areas[name] = float(width) * float(height)
    return areas


def read_slacks(path):
    try:
        handle = open(path)
    except OSError as error:
        raise NetlistError(f"cannot read {path}: {error.strerror}")
    slacks = collections.defaultdict(list)
    with handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if fields[:2] != ["slack", "max"]:
                continue
            if len(fields) != 7:
                raise NetlistError(f"{path}:{number}: unparsed line")
            instance = fields[5].rsplit("/", 1)[0]
            unit = "output ports" if fields[3] == "1" else instance.split("/", 1)[0] if "/" in instance else "top level"
            slacks[unit].append(float(fields[4]) * 1e3)
    if not slacks:
        raise NetlistError(f"{path}: no setup slack")
    return slacks


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", help="hierarchical netlist of synthesis or flat netlist of the layout")
    parser.add_argument("--lef", action="append", default=[], help="cell LEF, for the area of each unit")
    parser.add_argument("--power", help="instances.tsv of the sign-off power run (flat netlist only)")
    parser.add_argument("--timing", help="sta.tsv of a sign-off timing session, for each unit's worst setup slack")
    parser.add_argument("--clock", action="append", help="clock port the tree is traced from (default core_clk, ring_clk)")
    parser.add_argument("--macro-mw", type=float, default=0.0, help="mW added to each memory, as power.macro_mw")
    parser.add_argument("--groups", type=int, default=30, help="register groups listed")
    parser.add_argument("--expect-cells", type=int, help="standard cells the sign-off report gives for this netlist")
    parser.add_argument("--expect-area", type=float, help="standard cell area in um2 the sign-off report gives")
    parser.add_argument("--expect-mw", type=float, help="total power the sign-off report gives")
    arguments = parser.parse_args()
    clocks = arguments.clock or ["core_clk", "ring_clk"]

    modules = Parser(arguments.netlist).modules()
    top, cells, aliases = flatten(modules)
    hierarchical = len(modules) > 1
    nets = Nets(cells, aliases)
    paths = hold_paths(cells, nets)
    muxes = {driver.name for depth, driver in paths.values() if depth == 1}
    areas = read_areas(arguments.lef)
    if arguments.lef:
        unknown = sorted({cell.type for cell in cells if cell.type not in areas})
        if unknown:
            raise NetlistError(f"no LEF size for {', '.join(unknown[:3])}")

    power = {}
    if arguments.power:
        if hierarchical:
            raise NetlistError("--power needs the flat netlist of the layout, whose names the power run uses")
        power = read_power(arguments.power)
        named = {cell.name: cell for cell in cells}
        physical = collections.Counter()
        for name, (cell_type, _) in power.items():
            if name in named:
                if named[name].type != cell_type:
                    raise NetlistError(f"{name} is {named[name].type} in the netlist and {cell_type} in the power run")
                continue
            row = next((row for row, pattern in PHYSICAL if pattern.match(cell_type)), None)
            if row is None:
                raise NetlistError(f"{name} ({cell_type}) of the power run is not in the netlist")
            physical[row] += 1
        missing = [name for name in named if name not in power]
        if missing:
            raise NetlistError(f"{len(missing)} cells of the netlist are not in the power run, such as {missing[0]}")
        rows = [[row, thousands(physical[row])] for row, _ in PHYSICAL]
        rows.append(["total", thousands(sum(physical.values()))])
        physical_rows = rows


    # CELLS BY UNIT
    units = collections.OrderedDict()
    class_area = collections.Counter()
    class_power = collections.Counter()
    flow_rows = [row for row, _ in FLOW_ROWS]
    for cell in cells:
        cell.unit, cell.flow_row = unit_of(cell, hierarchical)
        counts = units.setdefault(cell.unit, collections.Counter())
        kind = class_of(cell, muxes)
        counts[kind] += 1
        class_area[kind] += areas.get(cell.type, 0.0)
        if power:
            class_power[kind] += power[cell.name][1][3]
        if MEMORY.match(cell.type):
            continue
        counts["cells"] += 1
        counts["area"] += areas.get(cell.type, 0.0)
        if cell.flow_row:
            counts["flow-added"] += cell.flow_row != "top-level logic"
        elif not hierarchical and FLOW_ADDED.match(cell.name.rsplit("/", 1)[-1]):
            counts["flow-added"] += 1
        if FLIP_FLOP.match(cell.type):
            counts["flops"] += 1
            enabled = bool(ENABLED.search(cell.name))
            depth = paths.get(cell.name, (0, None))[0]
            if enabled:
                counts["enabled"] += 1
                counts[f"enabled at {depth}"] += 1
            elif depth == 1:
                counts["not enabled at 1"] += 1
    order = sorted((unit for unit in units if unit not in flow_rows), key=lambda unit: -units[unit]["cells"])
    order += [unit for unit in flow_rows if unit in units]

    def total(key):
        return sum(counts[key] for counts in units.values())

    standard, area = total("cells"), total("area")
    kind = "hierarchical netlist" if hierarchical else "flat netlist"
    print(f"{arguments.netlist}: {kind} of {top.name}, {standard:,} standard cells and {total('memories')} memories")
    print()

    slacks = read_slacks(arguments.timing) if arguments.timing else {}
    header = (["unit", "cells"] + (["area um2"] if areas else []) + (["flow-added"] if not hierarchical else [])
              + (["worst setup ps", "endpoints"] if slacks else []))
    rows = []
    for unit in order + ["total"]:
        counts = units[unit] if unit != "total" else {key: total(key) for key in ("cells", "area", "flow-added")}
        row = [unit, thousands(counts["cells"])]
        if areas:
            row.append(f"{counts['area']:,.1f}")
        if not hierarchical:
            row.append(thousands(counts["flow-added"]))
        if slacks:
            found = slacks.get(unit) if unit != "total" else [value for values in slacks.values() for value in values]
            row += [f"{min(found):.1f}", thousands(len(found))] if found else ["", ""]
        rows.append(row)
    if slacks:
        rows.insert(-1, ["output ports", "", *([""] if areas else []), *([""] if not hierarchical else []),
                         f"{min(slacks['output ports']):.1f}", thousands(len(slacks["output ports"]))])
    table("Standard cells by unit (memories aside)", header, rows,
          None if hierarchical else "Flow-added: the flow's clock tree, hold, placement, repair and port buffers, "
                                    "in a unit when the flow named them inside it.")

    # CELLS BY CLASS
    header = ["unit", "cells"] + CLASSES[:-1]
    rows = [[unit] + [thousands(units[unit][name]) for name in ["cells"] + CLASSES[:-1]] for unit in order]
    rows.append(["total"] + [thousands(total(name)) for name in ["cells"] + CLASSES[:-1]])
    if areas:
        rows.append(["area um2", f"{area:,.1f}"] + [f"{class_area[name]:,.1f}" for name in CLASSES[:-1]])
    if power:
        rows.append(["power mW", f"{sum(class_power[name] for name in CLASSES[:-1]) * 1e3:.3f}"]
                    + [f"{class_power[name] * 1e3:.3f}" for name in CLASSES[:-1]])
    table("Standard cells by unit and class", header, rows,
          "Hold muxes: cells that drive a flip-flop's D and read that flip-flop's own output, directly or through "
          "one inverter. Booth: XOR, XNOR, MAJ, FA and HA cells of cnb_cmul and cnb_compress_3to2. "
          "Adders: every cell of cnb_prefix_add.")

    # ENABLED FLIP-FLOPS
    header = ["unit", "flip-flops", "enabled", "hold 1 gate", "hold 2 gates", "no hold found", "1 gate, no enable"]
    keys = ["flops", "enabled", "enabled at 1", "enabled at 2", "enabled at 0", "not enabled at 1"]
    rows = [[unit] + [thousands(units[unit][key]) for key in keys] for unit in order if units[unit]["flops"]]
    rows.append(["total"] + [thousands(total(key)) for key in keys])
    table("Flip-flops with a load enable", header, rows,
          "Enabled: the synthesis name of the flip-flop carries an enable ($_DFFE_, $_SDFFE_, $_SDFFCE_). "
          "Hold 1 gate: the hold mux rule above finds it. Hold 2 gates: the gate driving D reads a gate that "
          "reads the flip-flop's output. 1 gate, no enable: counters and state registers the rule also finds.")

    # REGISTER GROUPS
    registers = collections.defaultdict(collections.Counter)
    for cell in cells:
        if FLIP_FLOP.match(cell.type):
            name = re.sub(r"^g_lane\[\d+\]", "g_lane[k]", cell.name)
            kind = re.search(r"\$_(\w+?)_*$", name)
            group = (re.sub(r"\[\d+\]", "[]", name.split("$")[0]), kind.group(1) if kind else "")
            registers[group]["flops"] += 1
            registers[group][paths.get(cell.name, (0, None))[0]] += 1
    largest = sorted(registers.items(), key=lambda item: (-item[1]["flops"], item[0]))[:arguments.groups]
    rows = [[name, kind, thousands(counts["flops"]), thousands(counts[1]), thousands(counts[2])]
            for (name, kind), counts in largest]
    table("Largest register groups (lanes together)", ["group", "synthesis", "flip-flops", "hold 1 gate", "hold 2 gates"],
          rows)

    checks = []
    if arguments.power:
        table("Cells of the power run without signal pins (not placed cells)", ["kind", "cells"], physical_rows)

        # POWER BY GROUP
        tree, others = clock_tree(cells, nets, clocks)
        groups = collections.OrderedDict((group, [0.0] * 5) for group in GROUPS + ["fill, tap, decap"])
        by_unit = collections.defaultdict(lambda: [0.0, 0.0, 0])
        for name, (cell_type, values) in power.items():
            cell = named.get(name)
            if cell is None:
                group = "fill, tap, decap"
            elif name in tree:
                group = "clock tree"
            elif FLIP_FLOP.match(cell_type):
                group = "registers"
            elif MEMORY.match(cell_type):
                group = "memories"
            else:
                group = "combinational"
            stated = arguments.macro_mw / 1e3 if group == "memories" else 0.0
            for index, value in enumerate(values[:3] + [stated, values[3] + stated]):
                groups[group][index] += value
            if cell is not None:
                unit = group if group in ("clock tree", "memories") else cell.unit
                by_unit[unit][0 if group == "registers" else 1] += values[3] + stated
                by_unit[unit][2] += 1
        sums = [sum(values[index] for values in groups.values()) for index in range(5)]
        rows = [[group] + [f"{value * 1e3:.3f}" for value in values] for group, values in groups.items()]
        rows.append(["total"] + [f"{value * 1e3:.3f}" for value in sums])
        gates = sum(1 for name in tree if CLOCK_GATE.match(named[name].type))
        table("Power by group, mW", ["group", "internal", "switching", "leakage", "stated", "total"], rows,
              f"Clock tree: {len(tree):,} cells ({gates} clock gates) traced from {', '.join(clocks)} through "
              f"buffers, inverters and clock gates. Stated: {arguments.macro_mw:g} mW a memory, added to its total "
              f"as the sign-off power check adds power.macro_mw."
              + (f" Clock loads other than register and memory clock pins: "
                 f"{', '.join(f'{key} {value}' for key, value in others.most_common())}." if others else ""))
        rows = [[unit, thousands(count), f"{registers * 1e3:.3f}", f"{other * 1e3:.3f}", f"{(registers + other) * 1e3:.3f}"]
                for unit, (registers, other, count) in sorted(by_unit.items(), key=lambda item: -sum(item[1][:2]))]
        rows.append(["total"] + [thousands(sum(values[2] for values in by_unit.values()))]
                    + [f"{sum(values[index] for values in by_unit.values()) * 1e3:.3f}" for index in (0, 1)]
                    + [f"{sum(sum(values[:2]) for values in by_unit.values()) * 1e3:.3f}"])
        table("Power by unit, mW (clock tree and memories apart)", ["unit", "cells", "registers", "other", "total"], rows)
        if arguments.expect_mw is not None:
            checks.append(("total power, mW", sums[4] * 1e3, arguments.expect_mw, 0.001))

    if arguments.expect_cells is not None:
        checks.append(("standard cells", standard, arguments.expect_cells, 0))
    if arguments.expect_area is not None:
        if not areas:
            raise NetlistError("--expect-area needs --lef")
        checks.append(("standard cell area, um2", area, arguments.expect_area, 0.01))
    failed = False
    for name, found, expected, tolerance in checks:
        good = abs(found - expected) <= tolerance
        failed |= not good
        digits = 0 if isinstance(expected, int) else 3
        print(f"{'PASS' if good else 'FAIL'}  {name} {found:,.{digits}f} against the reference {expected:,.{digits}f}")
    return 1 if failed else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except NetlistError as error:
        sys.exit(f"census: {error}")
