#!/usr/bin/env python3

import argparse
import math
import re
import sys
from collections import Counter, defaultdict

# TARGETS
UTILIZATION = 0.54
ASPECT = 1.3  # width over height
KEEPOUT = 40.0  # square at the die's southeast corner
CHANNEL = 14.0  # shared by a facing pair of macros
MARGIN = 1.08  # die edge to core edge, 20 sites and 4 rows
EAST_PIN_FLOOR = KEEPOUT + 5.0
PIN_CLEARANCE = 1.0  # pins keep this far from a macro's side and from the corners
NORTHEAST_MIN = 30.0  # ring node and registers

# The outline is fixed at RTL freeze. A later netlist is placed on it, and the report gives the
# outline derived from that netlist beside the frozen one.
FROZEN_CORE = (213.354, 162.840)  # release 1.3 freeze, RTL of 1f38146, core width and height in um

# GRIDS
SITE_WIDTH = 0.054
ROW_HEIGHT = 0.270
M4_PITCH = 0.048  # macro pins are on M4 tracks when the macro's y is a multiple of this

MACRO_MASTER = "fakeram_256x128"
SCAN_SWAP = {"DFFHQNx1": "SDFHx1", "DFFHQNx2": "SDFHx2", "DFFHQNx3": "SDFHx3"}
SCAN_EXCLUDED_MODULE = re.compile(r"^cnb_reset_sync(\$.*)?$")

# West to east. None stands for a channel.
MACRO_ROW = ["wgt0", None, "wgt1", "cov0", None, "cov1", "cov2", None, "cov3", "basis", None]
MACRO_ORIENT = {"wgt0": "MY", "wgt1": "R0", "cov0": "MY", "cov1": "R0",
                "cov2": "MY", "cov3": "R0", "basis": "MY"}


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def unescape(name):
    return name[1:] if name.startswith("\\") else name


def read_netlist(path):
    """Return {module: [(cell_type, instance_name)]} and the top module's name."""
    modules = {}
    current = None
    module_line = re.compile(r"^module\s+(\\\S+|[\w$]+)\s*\(")
    instance_line = re.compile(r"^\s+(\\\S+|[A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\($")
    with open(path) as netlist:
        for line in netlist:
            match = module_line.match(line)
            if match:
                current = unescape(match.group(1))
                modules[current] = []
                continue
            if line.startswith("endmodule"):
                current = None
                continue
            if current is None:
                continue
            match = instance_line.match(line)
            if match and match.group(1) not in ("module", "wire", "input", "output", "assign"):
                modules[current].append((unescape(match.group(1)), unescape(match.group(2))))
    children = {child for cells in modules.values() for child, _ in cells if child in modules}
    tops = [name for name in modules if name not in children]
    if len(tops) != 1:
        sys.exit(f"floorplan.py: expected one top module, found {tops}")
    return modules, tops[0]


def leaf_cells(modules, module, path=""):
    """Yield (hierarchical path, cell type, module) for every library cell below module."""
    for cell_type, name in modules[module]:
        full = f"{path}/{name}" if path else name
        if cell_type in modules:
            yield from leaf_cells(modules, cell_type, full)
        else:
            yield full, cell_type, module


def instances_of(modules, module, pattern, path=""):
    for cell_type, name in modules[module]:
        full = f"{path}/{name}" if path else name
        if cell_type in modules:
            if pattern.match(cell_type):
                yield full
            yield from instances_of(modules, cell_type, pattern, full)


def base_name(cell_type):
    return re.sub(r"_ASAP7_75t_(L|SL|R)$", "", cell_type)


def nm(value):
    return round(value * 1000)


def snap_up(value, origin, pitch):
    steps = -(-(nm(value) - nm(origin)) // nm(pitch))
    return (nm(origin) + steps * nm(pitch)) / 1000


def main():
    parser = argparse.ArgumentParser(description="Write the cnb floorplan for the flow hooks.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    sizes = lef_sizes(args.lef)
    modules, top = read_netlist(args.netlist)
    cells = list(leaf_cells(modules, top))

    # CELL AREA WITH SCAN FLOPS
    excluded = sorted(instances_of(modules, top, SCAN_EXCLUDED_MODULE))
    macros = [path for path, cell_type, _ in cells if cell_type == MACRO_MASTER]
    standard = [(path, cell_type) for path, cell_type, _ in cells if cell_type != MACRO_MASTER]
    missing = sorted({cell_type for _, cell_type in standard if cell_type not in sizes})
    if missing:
        sys.exit(f"floorplan.py: no LEF size for {missing}")

    def area(cell_type):
        width, height = sizes[cell_type]
        return width * height

    synthesized_area = sum(area(cell_type) for _, cell_type in standard)
    scan_area = 0.0
    scan_flops = 0
    for path, cell_type in standard:
        base = base_name(cell_type)
        if base in SCAN_SWAP and not any(path.startswith(prefix + "/") for prefix in excluded):
            scan_cell = cell_type.replace(base, SCAN_SWAP[base])
            scan_area += area(scan_cell) - area(cell_type)
            scan_flops += 1
    cell_area = synthesized_area + scan_area
    macro_width, macro_height = sizes[MACRO_MASTER]
    macro_area = len(macros) * macro_width * macro_height
    if len(macros) != len(MACRO_ORIENT):
        sys.exit(f"floorplan.py: expected {len(MACRO_ORIENT)} {MACRO_MASTER}, found {len(macros)}")

    # OUTLINE
    keepout_in_core = (KEEPOUT - MARGIN) ** 2
    core_target = (cell_area + macro_area) / UTILIZATION + keepout_in_core
    height_target = math.sqrt(core_target / ASPECT)

    # The macro row is flush with the core's top edge. Its bottom edge must fall on a row
    # boundary and on an M4 track, so the rows below it come in steps of 8 from an offset of 4.
    core_y0 = MARGIN
    rows = max(0, round((height_target - macro_height) / ROW_HEIGHT))
    candidates = [n for n in range(max(0, rows - 8), rows + 9)
                  if nm(core_y0 + n * ROW_HEIGHT) % nm(M4_PITCH) == 0]
    rows = min(candidates, key=lambda n: abs(n - (height_target - macro_height) / ROW_HEIGHT))
    macro_y = round(core_y0 + rows * ROW_HEIGHT, 3)
    core_y1 = round(macro_y + macro_height, 3)
    core_height = core_y1 - core_y0

    row_width = 0.0
    for slot in MACRO_ROW:
        row_width += CHANNEL if slot is None else macro_width + SITE_WIDTH
    core_width_target = max(core_target / core_height, row_width + NORTHEAST_MIN)
    core_x0 = MARGIN
    core_x1 = round(snap_up(core_x0 + core_width_target, core_x0, SITE_WIDTH), 3)
    derived_core = (core_x1 - core_x0, core_height)

    if FROZEN_CORE:
        core_x1 = round(core_x0 + FROZEN_CORE[0], 3)
        core_y1 = round(core_y0 + FROZEN_CORE[1], 3)
        macro_y = round(core_y1 - macro_height, 3)
        core_height = core_y1 - core_y0
        if nm(macro_y - core_y0) % nm(ROW_HEIGHT) or nm(macro_y) % nm(M4_PITCH):
            sys.exit("floorplan.py: the frozen core puts the macro row off the row or M4 grid")
    die = (0.0, 0.0, round(core_x1 + MARGIN, 3), round(core_y1 + MARGIN, 3))
    core = (core_x0, core_y0, core_x1, core_y1)
    keepout = (round(die[2] - KEEPOUT, 3), die[1], die[2], round(die[1] + KEEPOUT, 3))
    if keepout[3] > macro_y:
        sys.exit("floorplan.py: the keep-out reaches the macro row")

    # MACRO ROW
    slots = {}
    channels = []
    cursor = core_x0
    for slot in MACRO_ROW:
        if slot is None:
            channels.append((round(cursor, 3), round(cursor + CHANNEL, 3)))
            cursor += CHANNEL
            continue
        x = round(snap_up(cursor, core_x0, SITE_WIDTH), 3)
        slots[slot] = (x, macro_y, MACRO_ORIENT[slot])
        cursor = x + macro_width
    row_east = channels[-1][0]

    # PIN EDGES
    west = (round(core_y0 + PIN_CLEARANCE, 3), round(macro_y - PIN_CLEARANCE, 3))
    east = (round(die[1] + EAST_PIN_FLOOR, 3), round(die[3] - PIN_CLEARANCE, 3))
    north = [(round(x0 + PIN_CLEARANCE, 3), round(x1 - PIN_CLEARANCE, 3)) for x0, x1 in channels[:-1]]
    north.append((round(row_east + PIN_CLEARANCE, 3), round(die[2] - PIN_CLEARANCE, 3)))

    core_area = (core_x1 - core_x0) * core_height
    utilization = (cell_area + macro_area) / (core_area - keepout_in_core)

    def tcl_list(values):
        return "{" + " ".join(f"{value:.3f}" if isinstance(value, float) else str(value) for value in values) + "}"

    lines = [f"# Generated by flow/floorplan.py from {args.netlist}",
             f"set ::cnb_die {tcl_list(die)}",
             f"set ::cnb_core {tcl_list(core)}",
             f"set ::cnb_keepout {tcl_list(keepout)}",
             "set ::cnb_macro_slots {"]
    lines += [f"  {slot} {tcl_list(slots[slot])}" for slot in MACRO_ORIENT]
    lines += ["}",
              "set ::cnb_channels {" + " ".join(tcl_list(span) for span in channels[:-1]) + "}",
              f"set ::cnb_row_east {row_east:.3f}",
              f"set ::cnb_pins_west {tcl_list(west)}",
              f"set ::cnb_pins_east {tcl_list(east)}",
              "set ::cnb_pins_north {" + " ".join(tcl_list(span) for span in north) + "}",
              "set ::cnb_scan_excluded {" + " ".join("{" + path + "}" for path in excluded) + "}"]
    text = "\n".join(lines) + "\n"

    # An unchanged floorplan keeps its time stamp, so make does not redo the later stages.
    try:
        with open(args.tcl) as old:
            unchanged = old.read() == text
    except FileNotFoundError:
        unchanged = False
    if not unchanged:
        with open(args.tcl, "w") as tcl:
            tcl.write(text)

    # REPORT
    by_unit = defaultdict(Counter)
    for path, cell_type in standard:
        unit = path.split("/")[0] if "/" in path else "(top)"
        by_unit[unit]["cells"] += 1
        by_unit[unit]["area"] += area(cell_type)
    with open(args.report, "w") as report:
        report.write(f"netlist                  {args.netlist}\n")
        report.write(f"standard cells           {len(standard)}\n")
        report.write(f"cell area, synthesized   {synthesized_area:.1f} um2\n")
        report.write(f"scan flops               {scan_flops} (+{scan_area:.1f} um2)\n")
        report.write(f"cell area with scan      {cell_area:.1f} um2\n")
        report.write(f"macros                   {len(macros)} x {macro_width} x {macro_height} = {macro_area:.1f} um2\n")
        report.write(f"die                      {die[2] - die[0]:.3f} x {die[3] - die[1]:.3f} um\n")
        report.write(f"core                     {core_x1 - core_x0:.3f} x {core_height:.3f} um = {core_area:.1f} um2"
                     f"{' (frozen)' if FROZEN_CORE else ''}\n")
        report.write(f"core from this netlist   {derived_core[0]:.3f} x {derived_core[1]:.3f} um\n")
        report.write(f"keep-out in core         {keepout_in_core:.1f} um2\n")
        report.write(f"utilization              {100 * utilization:.2f} %\n")
        report.write(f"aspect (core)            {(core_x1 - core_x0) / core_height:.3f}\n")
        report.write(f"macro row                {row_east - core_x0:.3f} um, northeast corner {core_x1 - row_east:.3f} um\n")
        report.write("\nunit                               cells     area_um2\n")
        for unit, counts in sorted(by_unit.items(), key=lambda item: -item[1]["cells"]):
            report.write(f"{unit:32s} {counts['cells']:8d} {counts['area']:12.1f}\n")
    print(open(args.report).read().split("\nunit")[0])


if __name__ == "__main__":
    main()
