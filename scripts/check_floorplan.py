import argparse
import re
import sys

import odb

# TARGETS
UTILIZATION = 54.0          # percent, at the start
ASPECT = (1.2, 1.4)         # width over height, about 1.3
KEEPOUT = 40.0              # square at the die's southeast corner
KEEPOUT_TOP_LEVEL = 4       # nothing on M1 to M4 inside it
CHANNEL = (13.0, 15.0)      # shared by a facing pair, about 14
BACK_GAP = 1.0              # pins of neither macro face the gap
EAST_PIN_MARGIN = 2.0       # out_* pins above the keep-out by at least this
SIGNAL_TOP_LEVEL = 7        # M7
SUPPLY_PIN_LEVEL = 9        # M9
SLVT_SHARE = 28.0           # percent of the cells
CHAINS = {"core_clk": 16, "ring_clk": 1}

MACRO_MASTER = "fakeram_256x128"
MACRO_ROW = ["wgt0", "wgt1", "cov0", "cov1", "cov2", "cov3", "basis"]
MACRO_ORIENT = {"wgt0": "MY", "wgt1": "R0", "cov0": "MY", "cov1": "R0",
                "cov2": "MY", "cov3": "R0", "basis": "MY"}
FACING = [("wgt0", "wgt1"), ("cov0", "cov1"), ("cov2", "cov3")]
BACK_TO_BACK = [("wgt1", "cov0"), ("cov1", "cov2"), ("cov3", "basis")]
MACRO_NAMES = [(re.compile(r"u_weight_store/g_buffer\[([01])\]\W"), "wgt"),
               (re.compile(r"u_cov_store/g_bank\[([0-3])\]\W"), "cov"),
               (re.compile(r"u_basis_store/()"), "basis")]

PIN_EDGES = [("cov_", "west"), ("wgt_", "west"), ("out_", "east"), ("core_clk", "north"),
             ("core_rst_n", "north"), ("ring_", "north"), ("scan_", "north")]
PHYSICAL_TYPES = ("CORE_SPACER", "CORE_WELLTAP", "CORE_ANTENNACELL", "ENDCAP")
FLOP = re.compile(r"^(S?DFF|SDF)")
SCAN_FLOP = re.compile(r"^SDF")
RESET_SYNC_MODULE = re.compile(r"^cnb_reset_sync(\$.*)?$")


class Checker:
    def __init__(self):
        self.results = []

    def item(self, name, function, *arguments):
        try:
            passed, figure = function(*arguments)
        except Exception as error:    # anything unreadable counts as a failure
            passed, figure = False, f"cannot check: {error}"
        self.results.append((name, passed, figure))
        state = {True: "PASS", False: "FAIL", None: "OPEN"}[passed]
        print(f"{state}  {name:<13} {figure}", flush=True)


# NETLIST
def read_netlist(path):
    """Return {module: [(cell, instance)]} and the top module of a structural Verilog netlist."""
    modules = {}
    current = None
    module_line = re.compile(r"^\s*module\s+(\\\S+|[\w$]+)")
    instance_line = re.compile(r"^\s*(\\\S+|[A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
    keywords = {"module", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1"}
    with open(path) as netlist:
        for line in netlist:
            match = module_line.match(line)
            if match:
                current = match.group(1).lstrip("\\")
                modules[current] = []
            elif line.strip().startswith("endmodule"):
                current = None
            elif current is not None:
                match = instance_line.match(line)
                if match and match.group(1) not in keywords:
                    modules[current].append((match.group(1).lstrip("\\"), match.group(2).lstrip("\\")))
    used = {cell for cells in modules.values() for cell, _ in cells}
    tops = [name for name in modules if name not in used]
    if len(tops) != 1:
        raise ValueError(f"{path}: expected one top module, found {len(tops)}")
    return modules, tops[0]


def leaf_cells(modules, module, path=""):
    for cell, name in modules[module]:
        full = f"{path}/{name}" if path else name
        if cell in modules:
            yield from leaf_cells(modules, cell, full)
        else:
            yield full, cell


def module_instances(modules, module, pattern, path=""):
    for cell, name in modules[module]:
        full = f"{path}/{name}" if path else name
        if cell in modules:
            if pattern.match(cell):
                yield full
            yield from module_instances(modules, cell, pattern, full)


def name_of(inst):
    return inst.getName().replace("\\", "")


# GEOMETRY
def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def box(shape):
    return (shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())


def level_range(layer_or_via):
    """Lowest and highest routing level that a layer or a via touches."""
    if isinstance(layer_or_via, odb.dbTechLayer):
        level = layer_or_via.getRoutingLevel()
        if level == 0 and layer_or_via.getType() == "CUT":
            below = layer_or_via.getLowerLayer()
            above = layer_or_via.getUpperLayer()
            return below.getRoutingLevel(), above.getRoutingLevel()
        return level, level
    return layer_or_via.getBottomLayer().getRoutingLevel(), layer_or_via.getTopLayer().getRoutingLevel()


def design_shapes(block):
    """Yield (net or port name, is supply, (low level, high level), box) for every drawn wire and pin."""
    for net in block.getNets():
        supply = net.getSigType() in ("POWER", "GROUND")
        for swire in net.getSWires():
            for sbox in swire.getWires():
                if sbox.isVia():
                    via = sbox.getTechVia() or sbox.getBlockVia()
                    yield net.getName(), supply, level_range(via), box(sbox)
                else:
                    yield net.getName(), supply, level_range(sbox.getTechLayer()), box(sbox)
        wire = net.getWire()
        if wire is None:
            continue
        paths = odb.dbWirePathItr()
        paths.begin(wire)
        path = odb.dbWirePath()
        shape = odb.dbWirePathShape()
        while paths.getNextPath(path):
            while paths.getNextShape(shape):
                drawn = shape.shape
                if drawn.isVia():
                    via = drawn.getTechVia() or drawn.getVia()
                    yield net.getName(), supply, level_range(via), box(drawn)
                else:
                    yield net.getName(), supply, level_range(drawn.getTechLayer()), box(drawn)
    for bterm in block.getBTerms():
        supply = bterm.getSigType() in ("POWER", "GROUND")
        for bpin in bterm.getBPins():
            for pin_box in bpin.getBoxes():
                layer = pin_box.getTechLayer()
                if layer is None:
                    continue
                yield bterm.getName(), supply, level_range(layer), box(pin_box)


# ITEMS
def check_outline(block, um):
    die = box(block.getDieArea())
    core = box(block.getCoreArea())
    width, height = (die[2] - die[0]) * um, (die[3] - die[1]) * um
    core_width, core_height = (core[2] - core[0]) * um, (core[3] - core[1]) * um
    aspect = width / height
    inside = core[0] >= die[0] and core[1] >= die[1] and core[2] <= die[2] and core[3] <= die[3]
    passed = inside and ASPECT[0] <= aspect <= ASPECT[1] and ASPECT[0] <= core_width / core_height <= ASPECT[1]
    return passed, (f"die {width:.2f} x {height:.2f} um (aspect {aspect:.3f}), core {core_width:.2f} x "
                    f"{core_height:.2f} um (aspect {core_width / core_height:.3f}), wanted {ASPECT[0]} to {ASPECT[1]}")


def check_utilization(block, db, um, netlist, target, tolerance):
    modules, top = read_netlist(netlist)
    excluded = [prefix + "/" for prefix in module_instances(modules, top, RESET_SYNC_MODULE)]
    cell_area = macro_area = 0.0
    scan_swaps = 0
    for path, cell in leaf_cells(modules, top):
        master = db.findMaster(cell)
        if master is None:
            raise ValueError(f"netlist cell {cell} has no LEF master in the database")
        if cell.startswith("DFFHQN") and not any(path.startswith(prefix) for prefix in excluded):
            scan_master = db.findMaster(cell.replace("DFFHQN", "SDFH", 1))
            if scan_master is None:
                raise ValueError(f"no scan flip-flop for {cell}")
            master = scan_master
            scan_swaps += 1
        area = master.getWidth() * master.getHeight() * um * um
        if master.getType() == "BLOCK":
            macro_area += area
        else:
            cell_area += area
    die = box(block.getDieArea())
    core = box(block.getCoreArea())
    keepout = (die[2] - round(KEEPOUT / um), die[1], die[2], die[1] + round(KEEPOUT / um))
    shared_x = max(0, min(core[2], keepout[2]) - max(core[0], keepout[0]))
    shared_y = max(0, min(core[3], keepout[3]) - max(core[1], keepout[1]))
    free = ((core[2] - core[0]) * (core[3] - core[1]) - shared_x * shared_y) * um * um
    utilization = 100 * (cell_area + macro_area) / free
    return abs(utilization - target) <= tolerance, (
        f"{utilization:.2f}% = (cells {cell_area:.0f} um2 with {scan_swaps} scan swaps + macros "
        f"{macro_area:.0f} um2) / (core less keep-out {free:.0f} um2), wanted {target} +- {tolerance}")


def check_keepout(block, um):
    die = box(block.getDieArea())
    keepout = (die[2] - round(KEEPOUT / um), die[1], die[2], die[1] + round(KEEPOUT / um))
    instances = [name_of(inst) for inst in block.getInsts()
                 if inst.isPlaced() and overlaps(box(inst.getBBox()), keepout)]
    rows = [row.getName() for row in block.getRows() if overlaps(box(row.getBBox()), keepout)]
    shapes = [name for name, _, levels, shape in design_shapes(block)
              if levels[0] <= KEEPOUT_TOP_LEVEL and overlaps(shape, keepout)]
    placement = any(not blockage.isSoft() and covers(box(blockage.getBBox()), keepout)
                    for blockage in block.getBlockages())
    routing = {obstruction.getBBox().getTechLayer().getRoutingLevel()
               for obstruction in block.getObstructions()
               if obstruction.getBBox().getTechLayer() is not None
               and covers(box(obstruction.getBBox()), keepout)}
    missing = [f"M{level}" for level in range(1, KEEPOUT_TOP_LEVEL + 1) if level not in routing]
    passed = not instances and not rows and not shapes and placement and not missing
    figure = (f"{len(instances)} instances, {len(rows)} rows, {len(shapes)} M1-M4 shapes inside; "
              f"placement blockage {'present' if placement else 'missing'}, routing blockage "
              f"{'on M1-M4' if not missing else 'missing on ' + ' '.join(missing)}")
    for label, names in (("instance", instances), ("row", rows), ("shape of", shapes)):
        if names:
            figure += f"; first {label} {names[0]}"
    return passed, figure


def covers(outer, inner):
    return outer[0] <= inner[0] and outer[1] <= inner[1] and outer[2] >= inner[2] and outer[3] >= inner[3]


def find_macros(block):
    macros = {}
    for inst in block.getInsts():
        if inst.getMaster().getName() != MACRO_MASTER:
            continue
        for pattern, kind in MACRO_NAMES:
            match = pattern.search(name_of(inst))
            if match:
                slot = kind + match.group(1)
                if slot in macros:
                    raise ValueError(f"{slot} claimed by {name_of(macros[slot])} and {name_of(inst)}")
                macros[slot] = inst
                break
        else:
            raise ValueError(f"memory {name_of(inst)} belongs to no slot")
    return macros


def check_macros(block, um):
    macros = find_macros(block)
    problems = []
    if sorted(macros) != sorted(MACRO_ROW):
        return False, f"found {sorted(macros)}, wanted {MACRO_ROW}"
    core = box(block.getCoreArea())
    boxes = {slot: box(inst.getBBox()) for slot, inst in macros.items()}
    order = sorted(macros, key=lambda slot: boxes[slot][0])
    if order != MACRO_ROW:
        problems.append("order " + " ".join(order))
    for slot, inst in macros.items():
        if not inst.isPlaced():
            problems.append(f"{slot} unplaced")
        if inst.getOrient() != MACRO_ORIENT[slot]:
            problems.append(f"{slot} {inst.getOrient()}")
        if not covers(core, boxes[slot]):
            problems.append(f"{slot} outside the core")
    offsets = [(core[3] - shape[3]) * um for shape in boxes.values()]
    if max(abs(offset) for offset in offsets) > 0.0005:
        problems.append(f"top edge up to {max(offsets, key=abs):.3f} um from the core top")
    channels = [(boxes[east][0] - boxes[west][2]) * um for west, east in FACING]
    backs = [(boxes[east][0] - boxes[west][2]) * um for west, east in BACK_TO_BACK]
    east_room = (core[2] - boxes["basis"][2]) * um
    if not all(CHANNEL[0] <= gap <= CHANNEL[1] for gap in channels):
        problems.append("channel out of range")
    if not all(0 <= gap <= BACK_GAP for gap in backs):
        problems.append("back-to-back gap out of range")
    if east_room < CHANNEL[0]:
        problems.append("no channel east of basis")
    figure = (f"7 in row, channels {' '.join(f'{gap:.2f}' for gap in channels)} um, back gaps "
              f"{' '.join(f'{gap:.3f}' for gap in backs)} um, east of basis {east_room:.2f} um, "
              f"top offset {max(offsets, key=abs):.3f} um")
    if problems:
        figure += "; " + "; ".join(problems)
    return not problems, figure


def pin_box(bterm):
    boxes = [box(shape) for bpin in bterm.getBPins() for shape in bpin.getBoxes()]
    if not boxes:
        return None
    return (min(b[0] for b in boxes), min(b[1] for b in boxes), max(b[2] for b in boxes), max(b[3] for b in boxes))


def check_pins(block, um, east_margin):
    die = box(block.getDieArea())
    macro_spans = [(box(inst.getBBox())[0], box(inst.getBBox())[2]) for inst in find_macros(block).values()]
    problems = []
    counts = {"west": 0, "east": 0, "north": 0}
    lowest_east = None
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        name = bterm.getName()
        wanted = next((edge for prefix, edge in PIN_EDGES if name.startswith(prefix)), None)
        if wanted is None:
            problems.append(f"{name} has no edge")
            continue
        shape = pin_box(bterm)
        if shape is None:
            problems.append(f"{name} unplaced")
            continue
        distances = {"west": shape[0] - die[0], "east": die[2] - shape[2],
                     "south": shape[1] - die[1], "north": die[3] - shape[3]}
        edge = min(distances, key=distances.get)
        if edge != wanted:
            problems.append(f"{name} on {edge}")
            continue
        counts[edge] += 1
        if edge == "east":
            lowest_east = shape[1] if lowest_east is None else min(lowest_east, shape[1])
            if (shape[1] - die[1]) * um < KEEPOUT + east_margin:
                problems.append(f"{name} at y {(shape[1] - die[1]) * um:.2f} um")
        if edge == "north" and any(shape[0] < span[1] and span[0] < shape[2] for span in macro_spans):
            problems.append(f"{name} over a macro")
    figure = f"west {counts['west']}, east {counts['east']}, north {counts['north']}"
    if lowest_east is not None:
        figure += f", lowest east pin {(lowest_east - die[1]) * um:.2f} um (floor {KEEPOUT + east_margin:.1f})"
    if problems:
        figure += f"; {len(problems)} wrong, first: " + ", ".join(problems[:3])
    return not problems, figure


def read_setting(config, name):
    value = None
    assignment = re.compile(rf"^\s*(?:override\s+)?(?:export\s+)?{name}\s*(:=|\?=|=)\s*(\S+)")
    with open(config) as settings:
        for line in settings:
            match = assignment.match(line)
            if match and not (match.group(1) == "?=" and value is not None):
                value = match.group(2)
    if value is None:
        raise ValueError(f"{name} is not set in {config}")
    return value


def check_routing(block, config):
    setting = read_setting(config, "MAX_ROUTING_LAYER")
    high_signal = [name for name, supply, levels, _ in design_shapes(block)
                   if not supply and levels[1] > SIGNAL_TOP_LEVEL]
    supply_pins = {}
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            levels = {level_range(shape.getTechLayer())[0] for bpin in bterm.getBPins()
                      for shape in bpin.getBoxes() if shape.getTechLayer() is not None}
            supply_pins[bterm.getName()] = levels
    supply_ok = bool(supply_pins) and all(levels == {SUPPLY_PIN_LEVEL} for levels in supply_pins.values())
    passed = setting == f"M{SIGNAL_TOP_LEVEL}" and not high_signal and supply_ok
    supply_text = ", ".join(f"{name} on {' '.join(f'M{level}' for level in sorted(levels)) or 'nothing'}"
                            for name, levels in sorted(supply_pins.items())) or "no supply pins"
    figure = (f"MAX_ROUTING_LAYER = {setting}, {len(high_signal)} signal shapes above M{SIGNAL_TOP_LEVEL}"
              + (f" (first on {high_signal[0]})" if high_signal else "") + f"; {supply_text}")
    return passed, figure


def logic_cells(block):
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getType() == "BLOCK" or master.getType().startswith(PHYSICAL_TYPES):
            continue
        yield inst


def check_slvt(block):
    cells = list(logic_cells(block))
    slvt = sum(1 for inst in cells if inst.getMaster().getName().endswith("_SL"))
    if not cells:
        return False, "no cells"
    share = 100 * slvt / len(cells)
    return share <= SLVT_SHARE, f"{share:.1f}% ({slvt} of {len(cells)} cells), limit {SLVT_SHARE}%"


def reset_sync_prefixes(netlist):
    modules, top = read_netlist(netlist)
    prefixes = [prefix + "/" for prefix in module_instances(modules, top, RESET_SYNC_MODULE)]
    if not prefixes:
        raise ValueError("no cnb_reset_sync instance in the netlist")
    return prefixes


def check_scan_flops(block, netlist):
    prefixes = reset_sync_prefixes(netlist)
    flops = [inst for inst in block.getInsts() if FLOP.match(inst.getMaster().getName())]
    plain_outside = [name_of(inst) for inst in flops if not SCAN_FLOP.match(inst.getMaster().getName())
                     and not name_of(inst).startswith(tuple(prefixes))]
    scan_inside = [name_of(inst) for inst in flops if SCAN_FLOP.match(inst.getMaster().getName())
                   and name_of(inst).startswith(tuple(prefixes))]
    scan = sum(1 for inst in flops if SCAN_FLOP.match(inst.getMaster().getName()))
    figure = f"{scan} of {len(flops)} flip-flops are scan flip-flops"
    if plain_outside:
        figure += f"; {len(plain_outside)} plain outside the reset synchronizers, first {plain_outside[0]}"
    if scan_inside:
        figure += f"; {len(scan_inside)} scan inside the reset synchronizers"
    return bool(flops) and not plain_outside and not scan_inside, figure


# SCAN CHAINS
def is_repeater(inst):
    name = inst.getMaster().getName()
    return re.match(r"^(BUF|INV|HB|CKINV)", name) is not None


def net_loads(net):
    for iterm in net.getITerms():
        if iterm.isInputSignal() or iterm.getIoType() == "INPUT":
            yield iterm


def follow(net, seen):
    """Scan inputs and output ports reached from a net through buffers and inverters."""
    scan_inputs, ports = [], []
    pending = [net]
    while pending:
        current = pending.pop()
        if current is None or current.getId() in seen:
            continue
        seen.add(current.getId())
        for iterm in current.getITerms():
            inst = iterm.getInst()
            pin = iterm.getMTerm().getName()
            if SCAN_FLOP.match(inst.getMaster().getName()) and pin == "SI":
                scan_inputs.append(inst)
            elif is_repeater(inst) and iterm.getIoType() == "INPUT":
                pending.extend(out.getNet() for out in inst.getITerms()
                               if out.getIoType() == "OUTPUT" and out.getNet() is not None)
        ports.extend(bterm.getName() for bterm in current.getBTerms() if bterm.getIoType() == "OUTPUT")
    return scan_inputs, ports


def clock_root(inst):
    """The clock port that reaches a flip-flop's clock pin through buffers and clock gates."""
    iterm = inst.findITerm("CLK")
    for _ in range(200):
        net = iterm.getNet() if iterm is not None else None
        if net is None:
            return None
        if net.getBTerms():
            return net.getBTerms()[0].getName()
        driver = next((term for term in net.getITerms() if term.getIoType() == "OUTPUT"), None)
        if driver is None:
            return None
        source = driver.getInst()
        if source.getMaster().getName().startswith("ICG"):
            iterm = source.findITerm("CLK")
        elif is_repeater(source):
            iterm = next(term for term in source.getITerms() if term.getIoType() == "INPUT"
                         and term.getSigType() not in ("POWER", "GROUND"))
        else:
            return None
    return None


def check_chains(block, required):
    chains = {}
    problems = []
    stitched = False
    for bterm in block.getBTerms():
        match = re.fullmatch(r"scan_in\[(\d+)\]", bterm.getName())
        if not match:
            continue
        index = int(match.group(1))
        scan_inputs, _ = follow(bterm.getNet(), set()) if bterm.getNet() else ([], [])
        if not scan_inputs:
            continue
        stitched = True
        seen = set()
        length = 0
        current = scan_inputs
        end = None
        domains = set()
        while True:
            if len(current) != 1:
                problems.append(f"chain {index} branches or breaks after {length} flip-flops")
                break
            flop = current[0]
            if flop.getId() in seen:
                problems.append(f"chain {index} loops at {name_of(flop)}")
                break
            seen.add(flop.getId())
            length += 1
            domains.add(clock_root(flop))
            output = flop.findITerm("QN") or flop.findITerm("Q")
            nets = set()
            current, ports = follow(output.getNet(), nets) if output.getNet() else ([], [])
            current = [inst for inst in current if inst.getId() != flop.getId()]
            if ports and not current:
                # The last flip-flop may also drive a functional output, such as a port register.
                end = f"scan_out[{index}]" if f"scan_out[{index}]" in ports else ports[0]
                break
        chains[index] = (length, domains, end)
    if not stitched:
        if required:
            return False, "no scan_in port reaches a scan flip-flop"
        return None, "not stitched yet; judged once a scan_in port reaches a scan flip-flop (or with --chains)"
    counts = {clock: 0 for clock in CHAINS}
    for index, (length, domains, end) in sorted(chains.items()):
        if end != f"scan_out[{index}]":
            problems.append(f"chain {index} ends at {end}")
        if len(domains) != 1 or None in domains or next(iter(domains)) not in CHAINS:
            problems.append(f"chain {index} clocked by {sorted(map(str, domains))}")
        else:
            counts[next(iter(domains))] += 1
    scan_flops = sum(1 for inst in block.getInsts() if SCAN_FLOP.match(inst.getMaster().getName()))
    on_chains = sum(length for length, _, _ in chains.values())
    if counts != CHAINS:
        problems.append(f"wanted {CHAINS}")
    if on_chains != scan_flops:
        problems.append(f"{scan_flops - on_chains} scan flip-flops on no chain")
    figure = (f"{len(chains)} chains ({', '.join(f'{count} on {clock}' for clock, count in counts.items())}), "
              f"{on_chains} of {scan_flops} scan flip-flops, longest {max(l for l, _, _ in chains.values())}")
    if problems:
        figure += "; " + "; ".join(problems[:4])
    return not problems, figure


def main():
    parser = argparse.ArgumentParser(
        description="Check a placed cnb database and the flow settings against the floorplan and scan targets. "
                    "Run as: openroad -python -exit scripts/check_floorplan.py --odb DB --netlist V --config MK")
    parser.add_argument("--odb", required=True, help="placed database")
    parser.add_argument("--netlist", required=True, help="synthesized netlist, for the cell area")
    parser.add_argument("--config", required=True, help="flow settings (make syntax)")
    parser.add_argument("--utilization", type=float, default=UTILIZATION, help="target in percent")
    parser.add_argument("--tolerance", type=float, default=1.0, help="allowed utilization error in percent")
    parser.add_argument("--east-margin", type=float, default=EAST_PIN_MARGIN, help="um above the keep-out")
    parser.add_argument("--chains", action="store_true", help="require stitched scan chains")
    arguments = parser.parse_args()

    checker = Checker()
    db = odb.dbDatabase.create()
    try:
        odb.read_db(db, arguments.odb)
        block = db.getChip().getBlock()
        um = 1.0 / block.getDbUnitsPerMicron()
    except Exception as error:
        print(f"FAIL  database      cannot read {arguments.odb}: {error}")
        sys.exit(1)

    print(f"database {arguments.odb}")
    checker.item("outline", check_outline, block, um)
    checker.item("utilization", check_utilization, block, db, um, arguments.netlist,
                 arguments.utilization, arguments.tolerance)
    checker.item("keep-out", check_keepout, block, um)
    checker.item("macros", check_macros, block, um)
    checker.item("pins", check_pins, block, um, arguments.east_margin)
    checker.item("routing", check_routing, block, arguments.config)
    checker.item("slvt", check_slvt, block)
    checker.item("scan flops", check_scan_flops, block, arguments.netlist)
    checker.item("scan chains", check_chains, block, arguments.chains)

    failed = [name for name, passed, _ in checker.results if passed is False]
    print(f"{'FAILED: ' + ', '.join(failed) if failed else 'all items pass'}")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
