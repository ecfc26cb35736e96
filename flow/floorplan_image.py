import argparse
import json
import os
import re
import sys

import odb

MACRO_MASTER = "fakeram_256x128"
MACRO_ROLES = [(re.compile(r"u_weight_store/g_buffer\[([01])\]\W"), "wgt"),
               (re.compile(r"u_cov_store/g_bank\[([0-3])\]\W"), "cov"),
               (re.compile(r"u_basis_store/()"), "basis")]
LANE = re.compile(r"^g_lane\[(\d+)\]\.")
PHYSICAL_TYPES = ("CORE_SPACER", "CORE_WELLTAP", "CORE_ANTENNACELL", "ENDCAP")
PIN_EDGES = [("cov_", "west"), ("wgt_", "west"), ("out_", "east")]


def box(rect):
    return [rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax()]


parser = argparse.ArgumentParser(
    description="Write the die, macros, cells by lane, blockages and pins of a cnb database as JSON "
                "for floorplan_image_draw.py. Run as: openroad -python -exit flow/floorplan_image.py "
                "--odb DB --json FILE")
parser.add_argument("--odb", required=True, help="placed or routed database")
parser.add_argument("--json", required=True, help="geometry for the drawing")
arguments = parser.parse_args()

# read_db aborts the whole program on a missing file.
if not os.path.isfile(arguments.odb):
    sys.exit(f"floorplan_image.py: no database {arguments.odb}")
db = odb.dbDatabase.create()
odb.read_db(db, arguments.odb)
if db.getChip() is None:
    sys.exit(f"floorplan_image.py: no design in {arguments.odb}")
block = db.getChip().getBlock()

# INSTANCES
# Scan flops swapped in at the floorplan have lost their module, so the lane is taken from the
# instance name, not from the hierarchy.
macros = []
cells = {}
lanes_named = set()
unplaced_macros = []
for inst in block.getInsts():
    master = inst.getMaster()
    name = inst.getName().replace("\\", "")
    if master.getName() == MACRO_MASTER:
        if not inst.isPlaced():
            unplaced_macros.append(name)
            continue
        role = name.split("/")[0]
        for pattern, kind in MACRO_ROLES:
            match = pattern.search(name)
            if match:
                role = kind + match.group(1)
                break
        macros.append({"role": role, "name": name, "box": box(inst.getBBox())})
        continue
    if master.getType().startswith(PHYSICAL_TYPES):
        continue

    match = LANE.match(name)
    group = f"lane{match.group(1)}" if match else "other"
    if match:
        lanes_named.add(group)
    if inst.isPlaced():
        cells.setdefault(group, []).append(box(inst.getBBox()))

# KEEP-OUT AND PINS
blockages = [box(blockage.getBBox()) for blockage in block.getBlockages() if not blockage.isSoft()]

pins = []
for bterm in block.getBTerms():
    if bterm.getSigType() != "SIGNAL":
        continue
    name = bterm.getName()
    group = next((edge for prefix, edge in PIN_EDGES if name.startswith(prefix)), "north")
    for bpin in bterm.getBPins():
        if bpin.getPlacementStatus() == "NONE":
            continue
        for shape in bpin.getBoxes():
            pins.append({"group": group, "name": name, "box": box(shape)})

# CHECKS
problems = []
if not macros:
    problems.append(f"no placed {MACRO_MASTER} instance")
elif unplaced_macros:
    problems.append(f"unplaced memories {', '.join(sorted(unplaced_macros))}")
lanes_placed = {group for group in cells if group.startswith("lane")}
if not lanes_placed:
    problems.append("no placed cell of any lane (g_lane[N].*)")
elif lanes_named - lanes_placed:
    problems.append(f"no placed cell of {', '.join(sorted(lanes_named - lanes_placed))}")
if not blockages:
    problems.append("no placement blockage for the keep-out")
if problems:
    sys.exit(f"floorplan_image.py: {arguments.odb}: " + "; ".join(problems))

# GEOMETRY
geometry = {
    "database": arguments.odb,
    "dbu": block.getDbUnitsPerMicron(),
    "die": box(block.getDieArea()),
    "macros": sorted(macros, key=lambda macro: macro["box"][0]),
    "cells": cells,
    "blockages": blockages,
    "pins": pins,
}
with open(arguments.json, "w") as output:
    json.dump(geometry, output, separators=(",", ":"))
counts = ", ".join(f"{group} {len(cells[group])}" for group in sorted(cells))
print(f"{len(macros)} macros, cells {counts}, {len(blockages)} blockages, {len(pins)} pin shapes "
      f"-> {arguments.json}")
