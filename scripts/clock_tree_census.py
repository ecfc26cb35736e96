"""Clock tree census of a cnb database: every clock gate with its group, place and latency,
the number of gates in series on each register's clock path, and the branches that hold the
port registers.

Run as: openroad -python -exit scripts/clock_tree_census.py --odb DB [--spef SPEF]
        [--corner SS|TT|FF] [--out REPORT]
Without --spef the parasitics are estimated from placement (global route, if the database has
it, is not used). Arrivals are the latest rising arrival at the pin, in ps.
"""
import argparse
import glob
import os
import re
import statistics
import sys

import odb
from openroad import Design, Tech, Timing

parser = argparse.ArgumentParser()
parser.add_argument("--odb", required=True)
parser.add_argument("--spef")
parser.add_argument("--corner", default="SS")
parser.add_argument("--out", required=True)
arguments = parser.parse_args()

platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
os.environ["PLATFORM_DIR"] = platform
for name in ("--odb",):
    if not os.path.isfile(arguments.odb):
        sys.exit(f"clock_tree_census.py: no database {arguments.odb}")

tech = Tech()
libraries = []
for pattern in (f"*_LVT_{arguments.corner}_*", f"*_SLVT_{arguments.corner}_*",
                f"*INVBUF_RVT_{arguments.corner}_*", "fakeram_256x128.lib"):
    libraries += glob.glob(os.path.join(platform, "lib", "NLDM", pattern))
if len(libraries) < 10:
    sys.exit(f"clock_tree_census.py: only {len(libraries)} Liberty files found under {platform}")
for library in libraries:
    tech.readLiberty(library)
design = Design(tech)
design.readDb(arguments.odb)
design.evalTclString("set ::clock_tree_built 1")
design.evalTclString(f"read_sdc {root}/constraints/cnb_func.sdc")
design.evalTclString("set_propagated_clock [all_clocks]")
if arguments.spef:
    # The sign-off extraction has its own hierarchy divider, and clock nets named after the gate
    # behind them carry a slash, so the SPEF is read with its divider.
    with open(arguments.spef) as handle:
        divider = next((line.split()[1] for line in handle if line.startswith("*DIVIDER")), None)
    if divider is None:
        sys.exit(f"clock_tree_census.py: no *DIVIDER line in {arguments.spef}")
    design.evalTclString(f"sta::set_path_divider {divider}")
    design.evalTclString(f"read_spef {arguments.spef}")
    design.evalTclString("sta::set_path_divider /")
else:
    # evalTclString does not stop on a Tcl error, so the wire setting is checked after it.
    design.evalTclString(f"source {root}/flow/parasitics.tcl")
    design.evalTclString(f"set ::cnb_parasitics_read 1")
    design.evalTclString("estimate_parasitics -placement")
timing = Timing(design)
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()


def arrival(iterm):
    value = timing.getPinArrival(iterm, Timing.Rise, Timing.Max)
    if timing.isTimeInf(value):
        return None
    return value * 1e12


def location(iterm):
    found, x, y = iterm.getAvgXY()
    return (x / dbu, y / dbu)


def kind(inst):
    master = inst.getMaster()
    name = master.getName()
    if master.getType() == "BLOCK":
        return "memory"
    if name.startswith("ICG"):
        return "gate"
    if master.isSequential():
        return "register"
    if name.startswith(("BUF", "INV", "CKINV", "HB")):
        return "buffer"
    return "other"


# TREE WALK
# From each clock port down through buffers; a gate starts a new level. Each sink records the
# gates above it, the buffers between it and the nearest gate or root, and its arrival.
sinks = {}     # instance name -> dict
gates = {}     # gate name -> dict
for port in ("core_clk", "ring_clk"):
    bterm = block.findBTerm(port)
    if bterm is None:
        sys.exit(f"clock_tree_census.py: no port {port}")
    stack = [(bterm.getNet(), [], 0)]
    while stack:
        net, chain, depth = stack.pop()
        for iterm in net.getITerms():
            if not iterm.isInputSignal() and not iterm.isClocked():
                continue
            if iterm.getIoType() == "OUTPUT":
                continue
            inst = iterm.getInst()
            what = kind(inst)
            if what == "buffer":
                output = None
                for out in inst.getITerms():
                    if out.getIoType() == "OUTPUT" and out.getNet() is not None:
                        output = out.getNet()
                if output is not None:
                    stack.append((output, chain, depth + 1))
            elif what == "gate":
                if iterm.getMTerm().getName() != "CLK":
                    continue
                gates[inst.getName()] = {"port": port, "chain": list(chain), "depth": depth,
                                         "pin": iterm, "sinks": []}
                gclk = inst.findITerm("GCLK")
                if gclk.getNet() is not None:
                    stack.append((gclk.getNet(), chain + [inst.getName()], 0))
            elif what in ("register", "memory"):
                sinks[inst.getName()] = {"port": port, "chain": list(chain), "depth": depth,
                                         "pin": iterm, "kind": what}
                if chain:
                    gates[chain[-1]]["sinks"].append(inst.getName())

lines = []
say = lines.append
say(f"Clock tree census of {arguments.odb} at {arguments.corner}"
    f" ({'SPEF ' + arguments.spef if arguments.spef else 'placement estimate'})")
say("")

# CELL COUNTS
# Hold buffers are counted by the names that repair_timing gives them (holdN), at the top and
# inside the units, the tree's cells by the tree builder's (clkbuf*, delaybuf*, clkload*).
counts = {"hold": 0, "clkbuf": 0, "delaybuf": 0, "clkload": 0}
hold_top = 0
for inst in block.getInsts():
    name = inst.getName()
    if re.search(r"(^|/)hold\d", name):
        counts["hold"] += 1
        hold_top += not "/" in name
    for prefix in ("clkbuf", "delaybuf", "clkload"):
        if name.startswith(prefix):
            counts[prefix] += 1
say(f"Cells: hold buffers {counts['hold']} ({hold_top} named at the top), "
    + ", ".join(f"{prefix}* {counts[prefix]}" for prefix in ("clkbuf", "delaybuf", "clkload")))
say("")

# GATES IN SERIES
say("Sinks by the number of clock gates in series on their clock path, with rising arrival (ps)")
say(f"{'port':9} {'gates':>5} {'kind':8} {'count':>6} {'min':>7} {'mean':>7} {'max':>7} {'buffers':>8}")
groups = {}
for name, sink in sinks.items():
    sink["arrival"] = arrival(sink["pin"])
    groups.setdefault((sink["port"], len(sink["chain"]), sink["kind"]), []).append(sink)
for key in sorted(groups):
    values = [s["arrival"] for s in groups[key] if s["arrival"] is not None]
    depths = [s["depth"] for s in groups[key]]
    if not values:
        say(f"{key[0]:9} {key[1]:>5} {key[2]:8} {len(groups[key]):>6} (no arrival)")
        continue
    say(f"{key[0]:9} {key[1]:>5} {key[2]:8} {len(groups[key]):>6} {min(values):7.1f} "
        f"{statistics.mean(values):7.1f} {max(values):7.1f} {statistics.mean(depths):8.1f}")
say("")

# EACH GATE
say("Clock gates: place against the centroid of their direct sinks, arrival at CLK, spread of "
    "sink arrivals (ps)")
say(f"{'gate':60} {'above':>5} {'sinks':>5} {'x':>7} {'y':>7} {'off um':>7} {'clk':>7} "
    f"{'sink min':>8} {'sink max':>8} {'bufs':>5}")
for name in sorted(gates):
    gate = gates[name]
    gx, gy = location(gate["pin"])
    members = [sinks[s] for s in gate["sinks"]]
    points = [location(m["pin"]) for m in members]
    if points:
        cx = statistics.mean(p[0] for p in points)
        cy = statistics.mean(p[1] for p in points)
        offset = abs(cx - gx) + abs(cy - gy)
    else:
        offset = float("nan")
    values = [m["arrival"] for m in members if m["arrival"] is not None]
    clk = arrival(gate["pin"])
    depth = statistics.mean(m["depth"] for m in members) if members else 0
    say(f"{name:60} {len(gate['chain']):>5} {len(members):>5} {gx:7.1f} {gy:7.1f} {offset:7.1f} "
        f"{(clk or float('nan')):7.1f} {(min(values) if values else float('nan')):8.1f} "
        f"{(max(values) if values else float('nan')):8.1f} {depth:5.1f}")
say("")

# PORT REGISTERS
# Registers whose D input is reached from an input port, or which reach an output port, through
# logic alone. Scan and reset ports reach every flop and are left out.
clock_ports = {"core_clk", "ring_clk", "core_rst_n", "ring_rst_n", "scan_en", "scan_mode"}


def stops(inst):
    return inst.getMaster().isSequential() or inst.getMaster().getType() == "BLOCK"


names = set()
for bterm in block.getBTerms():
    if (bterm.getName() in clock_ports or bterm.getName().startswith(("scan_in", "scan_out"))
            or bterm.getNet() is None):
        continue
    forward = bterm.getIoType() == "INPUT"
    nets, seen = [bterm.getNet()], set()
    while nets:
        net = nets.pop()
        if net.getName() in seen:
            continue
        seen.add(net.getName())
        for iterm in net.getITerms():
            inst = iterm.getInst()
            if forward and not iterm.isInputSignal():
                continue
            if not forward and not iterm.isOutputSignal():
                continue
            if stops(inst):
                if kind(inst) == "register" and (not forward or iterm.getMTerm().getName() == "D"):
                    names.add(inst.getName())
                continue
            for other in inst.getITerms():
                wanted = other.isOutputSignal() if forward else other.isInputSignal()
                if wanted and other.getNet() is not None and other.getSigType() not in ("POWER", "GROUND"):
                    nets.append(other.getNet())
names = sorted(names)
if not names:
    sys.exit("clock_tree_census.py: no port registers found")
port_sinks = [sinks[n] for n in names if n in sinks]
say(f"Port registers: {len(port_sinks)} of {len(names)} instances that start or end a port path "
    "are clock sinks")
by_branch = {}
for sink in port_sinks:
    key = (sink["port"], sink["chain"][-1] if sink["chain"] else "(root)", len(sink["chain"]))
    by_branch.setdefault(key, []).append(sink["arrival"])
say(f"{'port':9} {'gate above':60} {'gates':>5} {'count':>5} {'min':>7} {'max':>7}")
for key in sorted(by_branch):
    values = [v for v in by_branch[key] if v is not None]
    say(f"{key[0]:9} {key[1]:60} {key[2]:>5} {len(by_branch[key]):>5} "
        f"{min(values):7.1f} {max(values):7.1f}")
say("")

# MEMORIES
# Each memory's clock arrival against the registers that capture its read data.
say("Memories: clock arrival against the registers that capture the read data (ps)")
say(f"{'memory':48} {'clk':>7} {'capture':>7} {'min':>7} {'max':>7} {'gate above the capture'}")
for inst in sorted(block.getInsts(), key=lambda i: i.getName()):
    if kind(inst) != "memory":
        continue
    captures = set()
    nets = [iterm.getNet() for iterm in inst.getITerms()
            if iterm.isOutputSignal() and iterm.getNet() is not None]
    seen = set()
    while nets:
        net = nets.pop()
        if net.getName() in seen:
            continue
        seen.add(net.getName())
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            other = iterm.getInst()
            if stops(other):
                if kind(other) == "register" and iterm.getMTerm().getName() == "D":
                    captures.add(other.getName())
                continue
            for out in other.getITerms():
                if out.isOutputSignal() and out.getNet() is not None:
                    nets.append(out.getNet())
    clock = arrival(inst.findITerm("clk"))
    values = [sinks[c]["arrival"] for c in captures if c in sinks and sinks[c]["arrival"] is not None]
    above = sorted({sinks[c]["chain"][-1] if sinks[c]["chain"] else "(root)" for c in captures if c in sinks})
    say(f"{inst.getName():48} {(clock or float('nan')):7.1f} {len(captures):>7} "
        f"{(min(values) if values else float('nan')):7.1f} {(max(values) if values else float('nan')):7.1f} "
        f"{' '.join(above)}")
with open(arguments.out, "w") as handle:
    handle.write("\n".join(lines) + "\n")
print("\n".join(lines[:12]))
