import argparse
import collections
import math
import os
import re
import subprocess
import sys

LANE = re.compile(r"^g_lane\[(\d+)\]\.u_lane/")
LANE_PARTS = [
    ("multiplier", re.compile(r"^u_cmul/")),
    ("round", re.compile(r"^u_round_(re|im)/")),
    ("update adder", re.compile(r"^u_update_add_(re|im)/")),
    ("clock gates", re.compile(r"^(g_coef\[\d+\]\.)?u_(\w+_)?clock_gate/")),
    ("lane registers", re.compile(r"^[^/]*\$_\w+_$")),
    ("lane logic", re.compile(r"^[^/]*$")),
]
CLOCK_PINS = {"CLK", "clk", "GCLK"}
SCAN_PINS = {"SE", "SI"}
DUMPS = ["session.txt", "cells.tsv", "nets.tsv", "slacks.tsv", "paths.tsv"]

parser = argparse.ArgumentParser()
parser.add_argument("--session", default="/var/cache/cnb-rel11/signoff/cnb/timing/func/SS/sta.tcl",
                    help="sign-off timing session of one mode and corner")
parser.add_argument("--odb", help="placed database instead of a session, for the cell groups alone")
parser.add_argument("--work", required=True, help="folder for the layout and timing dumps")
parser.add_argument("--refresh", action="store_true", help="dump again even if the dumps are there")
parser.add_argument("--bin", type=float, default=5.0, help="grid bin, um")
parser.add_argument("--threshold", type=float, default=0.1, help="occupied bin, as a share of the lane's fullest bin")
parser.add_argument("--second", type=float, default=0.1, help="share of the lane's cells that makes a second group")
parser.add_argument("--corridor", type=float, default=8.0, help="half width of the band between two groups, um")
arguments = parser.parse_args()


def table(title, header, rows, note=None):
    widths = [max(len(str(row[index])) for row in [header] + rows) for index in range(len(header))]
    rule = "  ".join("=" * width for width in widths)

    def line(row):
        return "  ".join(str(value).ljust(width) if index == 0 else str(value).rjust(width)
                         for index, (value, width) in enumerate(zip(row, widths))).rstrip()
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


def plain(name):
    return name.replace("\\", "")


def label(name):
    match = LANE.match(name)
    if match:
        rest = name[match.end():]
        part = next(part for part, pattern in LANE_PARTS if pattern.match(rest))
        return f"lane {match.group(1)} {part}"
    if "/" in name:
        return name.split("/", 1)[0]
    return "flow cells"


# DUMPS
# One OpenROAD session of the sign-off timing writes positions, nets, slacks and paths. A
# database alone gives the positions.
if arguments.odb:
    DUMPS = ["cells.tsv"]
    source = ("CNB_LANE_ODB", arguments.odb)
else:
    source = ("CNB_SESSION", arguments.session)
work = os.path.abspath(arguments.work)
os.makedirs(work, exist_ok=True)
if arguments.refresh or not all(os.path.exists(os.path.join(work, name)) for name in DUMPS):
    if not os.path.exists(source[1]):
        sys.exit(f"lane_groups: no session or database {source[1]}")
    for name in DUMPS:
        if os.path.exists(os.path.join(work, name)):
            os.remove(os.path.join(work, name))
    environment = dict(os.environ, CNB_LANE_DUMP=work)
    environment[source[0]] = os.path.abspath(source[1])
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "lane_groups.tcl")
    with open(os.path.join(work, "dump.log"), "w") as log:
        status = subprocess.run(["openroad", "-no_splash", "-threads", "4", "-exit", script],
                                env=environment, stdout=log, stderr=subprocess.STDOUT).returncode
    if status or not all(os.path.exists(os.path.join(work, name)) for name in DUMPS):
        sys.exit(f"lane_groups: the OpenROAD dump failed, see {work}/dump.log")


def rows_of(name):
    with open(os.path.join(work, name)) as handle:
        return [line.rstrip("\n").split("\t") for line in handle]


if arguments.odb:
    print(f"Database {os.path.abspath(arguments.odb)}")
else:
    [(session, worst)] = rows_of("session.txt")
    print(f"Session {session}, worst setup slack {float(worst) * 1e12:.3f} ps")
print()

cells = {plain(name): (float(x), float(y)) for name, _, x, y in rows_of("cells.tsv")}
lanes = collections.defaultdict(list)
for name in cells:
    match = LANE.match(name)
    if match:
        lanes[int(match.group(1))].append(name)
if len(lanes) < 3 or sorted(lanes) != list(range(len(lanes))):
    sys.exit(f"lane_groups: found {len(lanes)} lanes in {work}/cells.tsv")


# GROUPS
def components(names):
    size = arguments.bin
    grid = collections.Counter((int(cells[name][0] // size), int(cells[name][1] // size)) for name in names)
    floor = arguments.threshold * max(grid.values())
    full = {key for key, count in grid.items() if count >= floor}
    found, owner = [], {}
    for start in sorted(full):
        if start in owner:
            continue
        owner[start] = len(found)
        members, waiting = [start], [start]
        while waiting:
            x, y = waiting.pop()
            for dx in (-1, 0, 1):
                for dy in (-1, 0, 1):
                    near = (x + dx, y + dy)
                    if near in full and near not in owner:
                        owner[near] = len(found)
                        members.append(near)
                        waiting.append(near)
        found.append(members)
    found.sort(key=lambda members: -sum(grid[key] for key in members))
    return grid, found


def bin_centre(key):
    return ((key[0] + 0.5) * arguments.bin, (key[1] + 0.5) * arguments.bin)


group_of = {}
summary = {}
for lane in sorted(lanes):
    names = lanes[lane]
    grid, found = components(names)
    shares = [sum(grid[key] for key in members) / len(names) for members in found]
    split = len(found) > 1 and shares[1] >= arguments.second
    kept = found[:2] if split else found[:1]
    centres = [[bin_centre(key) for key in members] for members in kept]
    where = {key: index for index, members in enumerate(kept) for key in members}

    # Cells outside the dense bins join the group whose nearest dense bin is closest.
    for name in names:
        x, y = cells[name]
        key = (int(x // arguments.bin), int(y // arguments.bin))
        if key in where:
            group_of[name] = (lane, where[key])
        else:
            group_of[name] = (lane, min(range(len(kept)), key=lambda index: min(
                math.hypot(x - cx, y - cy) for cx, cy in centres[index])))

    # Two-means from the two components, as a check of the grid's answer
    agreement = None
    if split:
        means = [tuple(sum(centre[axis] for centre in centres[index]) / len(centres[index]) for axis in (0, 1))
                 for index in (0, 1)]
        for _ in range(20):
            sides = [[], []]
            for name in names:
                x, y = cells[name]
                sides[min((0, 1), key=lambda index: math.hypot(x - means[index][0], y - means[index][1]))].append(name)
            means = [(sum(cells[n][0] for n in side) / len(side), sum(cells[n][1] for n in side) / len(side)) for side in sides]
        agreement = sum(1 for index in (0, 1) for name in sides[index] if group_of[name][1] == index) / len(names)
    gap = None
    if split:
        gap = min(math.hypot(a[0] - b[0], a[1] - b[1]) for a in centres[0] for b in centres[1]) - arguments.bin
    members = [[name for name in names if group_of[name][1] == index] for index in range(len(kept))]
    summary[lane] = dict(split=split, shares=shares, members=members, gap=gap, agreement=agreement,
                         centroids=[(sum(cells[n][0] for n in m) / len(m), sum(cells[n][1] for n in m) / len(m))
                                    for m in members], bins=kept)

rows = []
for lane in sorted(summary):
    data = summary[lane]
    rows.append([f"g_lane[{lane}]", f"{len(lanes[lane]):,}", "two" if data["split"] else "one",
                 " / ".join(f"{len(m):,}" for m in data["members"]),
                 " ".join(f"({x:.0f}, {y:.0f})" for x, y in data["centroids"]),
                 f"{data['gap']:.1f}" if data["gap"] is not None else "",
                 f"{100 * data['agreement']:.1f}%" if data["agreement"] is not None else ""])
table("Lane cell groups", ["lane", "cells", "groups", "cells by group", "centroids (um)", "gap (um)", "two-means"], rows,
      f"A grid of {arguments.bin:g} um bins, a bin counted when it holds at least {arguments.threshold:.0%} of the "
      f"lane's fullest bin, bins joined by edges and corners. A second component of at least "
      f"{arguments.second:.0%} of the lane's cells makes a second group. Gap: the least distance between the two "
      f"groups' bins, centre to centre less one bin. Two-means: cells on the same side when two-means clustering starts from the groups.")

# GROUP CONTENTS
parts = [part for part, _ in LANE_PARTS]
rows = []
for lane in sorted(summary):
    for index, members in enumerate(summary[lane]["members"]):
        counts = collections.Counter(label(name).split(" ", 2)[2] for name in members)
        rows.append([f"g_lane[{lane}] group {'AB'[index]}"] + [f"{counts[part]:,}" for part in parts])
table("Lane parts by group, cells", ["group"] + parts, rows)
if arguments.odb:
    sys.exit(0)

# NETS
slack_at = {}
for name, value in rows_of("slacks.tsv"):
    try:
        slack_at[plain(name)] = float(value)
    except ValueError:
        pass
nets = []
for row in rows_of("nets.tsv"):
    if row[0] == "net":
        nets.append((plain(row[1]), [], []))
    elif row[0] == "pin":
        nets[-1][1].append((plain(row[1]), row[2], row[3]))
    elif row[0] == "port":
        nets[-1][2].append((float(row[2]), float(row[3])))
    else:
        sys.exit(f"lane_groups: unparsed line in nets.tsv: {row}")

# Flow buffers outside the units (placement, repair and hold buffers) are looked through, so that
# a connection is the wire from a driver to its loads whatever buffers the flow put on it.
masters = {plain(name): master for name, master, _, _ in rows_of("cells.tsv")}
through = re.compile(r"^(place|wire|hold|rebuffer|split|load_slew)\d+$")
parent = list(range(len(nets)))


def find(index):
    while parent[index] != index:
        parent[index] = parent[parent[index]]
        index = parent[index]
    return index


buffer_net = {}
for index, (_, pins, _) in enumerate(nets):
    for name, _, _ in pins:
        if through.match(name) and masters.get(name, "").startswith(("BUF", "HB")):
            if name in buffer_net:
                parent[find(index)] = find(buffer_net[name])
            else:
                buffer_net[name] = index
connections = collections.defaultdict(list)
for index in range(len(nets)):
    connections[find(index)].append(nets[index])

crossing = collections.defaultdict(list)      # lane: [(net, hpwl, driver slack, buffers)]
inside = collections.defaultdict(list)        # lane: [hpwl]
pulls = collections.defaultdict(collections.Counter)
skipped = collections.Counter()
for members in connections.values():
    pins = [pin for _, member_pins, _ in members for pin in member_pins]
    touched = {group_of[name] for name, _, _ in pins if name in group_of}
    if not touched:
        continue
    terminals = {terminal for _, terminal, _ in pins}
    if terminals & CLOCK_PINS or terminals & SCAN_PINS:
        skipped["clock" if terminals & CLOCK_PINS else "scan"] += 1
        continue
    hpwl = 0.0
    for _, member_pins, ports in members:
        points = [cells[name] for name, _, _ in member_pins if name in cells] + ports
        xs, ys = [x for x, _ in points], [y for _, y in points]
        hpwl += max(xs) - min(xs) + max(ys) - min(ys)
    slacks = [(slack_at[f"{name}/{terminal}"], net) for net, member_pins, _ in members
              for name, terminal, direction in member_pins if direction == "OUTPUT" and f"{name}/{terminal}" in slack_at]
    worst = min(slacks) if slacks else (None, min(net for net, _, _ in members))
    buffers = len({name for name, _, _ in pins if name in buffer_net})
    for lane in {lane for lane, _ in touched}:
        groups = {index for other, index in touched if other == lane}
        if len(groups) > 1:
            crossing[lane].append((worst[1], hpwl, worst[0], buffers))
        else:
            inside[lane].append(hpwl)
        reached = {label(name) for name, _, _ in pins if name in cells and name not in buffer_net and not LANE.match(name)}
        side = "AB" if len(groups) > 1 else "AB"[min(groups)]
        for unit in reached:
            pulls[(lane, side)][unit] += 1
        pulls[(lane, side)]["all"] += 1

# PATHS
paths = []
for slack, end, names in rows_of("paths.tsv"):
    paths.append((float(slack) * 1e12, plain(end), [plain(name) for name in names.split()]))

rows = []
for lane in sorted(summary):
    data = summary[lane]
    kinds = collections.defaultdict(list)
    for slack, end, names in paths:
        groups = {group_of[name][1] for name in names if group_of.get(name, (None,))[0] == lane}
        if groups:
            kinds["".join("AB"[index] for index in sorted(groups))].append((slack, end))
    joining = crossing[lane]
    timed = [(slack, net) for net, _, slack, _ in joining if slack is not None]
    worst = min(timed) if timed else (None, "")
    total = sum(hpwl for _, hpwl, _, _ in joining)

    def worst_of(kind):
        found = kinds.get(kind)
        return f"{min(found)[0]:.1f} ({len(found):,})" if found else ""
    rows.append([f"g_lane[{lane}]", f"{len(joining):,}", f"{sum(count for *_, count in joining):,}", f"{total:,.0f}",
                 f"{total / len(joining):.1f}" if joining else "", f"{sum(inside[lane]) / len(inside[lane]):.1f}",
                 f"{worst[0]:.1f}" if worst[0] is not None else "", worst_of("A"), worst_of("B"), worst_of("AB")])
    data["worst_crossing"] = worst
    data["worst_paths"] = {kind: min(found) for kind, found in kinds.items()}
table("What the split costs, setup at SS (ps), wire length as half-perimeter (um)",
      ["lane", "nets A-B", "buffers", "HPWL A-B", "mean A-B", "mean in one", "worst through A-B", "paths A only",
       "paths B only", "paths A and B"], rows,
      "Nets A-B: signal nets with cells of both groups, taken through the flow's buffers outside the units "
      "(clock and scan nets aside). HPWL: half-perimeter over the cell centres and ports, summed over the buffered "
      "pieces. Mean in one: the mean of the lane's other nets. Worst through A-B: the least setup slack at the "
      "drivers of the A-B nets. Paths: the worst path of every endpoint, by the groups of this lane it "
      f"passes, as worst slack (paths). Clock and scan nets left out: {skipped['clock']:,} and {skipped['scan']:,}.")

for lane in sorted(summary):
    data = summary[lane]
    slack, name = data["worst_crossing"]
    print(f"g_lane[{lane}] worst A-B net {name} at {slack:.1f} ps" if slack is not None else f"g_lane[{lane}] no A-B net")
    for kind, (slack, end) in sorted(data["worst_paths"].items()):
        print(f"    worst path through {kind}: {slack:.1f} ps to {end}")
print()

# BETWEEN THE GROUPS
rows = []
for lane in sorted(summary):
    data = summary[lane]
    if not data["split"]:
        continue
    (ax, ay), (bx, by) = data["centroids"]
    length = math.hypot(bx - ax, by - ay)
    own = {key for members in data["bins"] for key in members}
    between = collections.Counter()
    for name, (x, y) in cells.items():
        if group_of.get(name, (None,))[0] == lane:
            continue
        if (int(x // arguments.bin), int(y // arguments.bin)) in own:
            continue
        along = ((x - ax) * (bx - ax) + (y - ay) * (by - ay)) / length
        across = abs((x - ax) * (by - ay) - (y - ay) * (bx - ax)) / length
        if 0 < along < length and across <= arguments.corridor:
            between[label(name)] += 1
    rows.append([f"g_lane[{lane}]", f"{length:.0f}",
                 ", ".join(f"{unit} {count:,}" for unit, count in between.most_common(6))])
table("Cells between the groups", ["lane", "centroids apart (um)", "largest units in the band"], rows,
      f"Band: {arguments.corridor:g} um either side of the line joining the groups' centroids, outside both groups' bins.")

# PULLS
rows = []
for lane in sorted(summary):
    for side in ("A", "B", "AB"):
        counts = pulls[(lane, side)]
        if counts:
            rows.append([f"g_lane[{lane}] {side if side != 'AB' else 'A-B'}", f"{counts['all']:,}",
                         ", ".join(f"{unit} {count:,}" for unit, count in counts.most_common(6) if unit != "all")])
table("Connections of each group that reach other units", ["group", "connections", "other units reached"], rows,
      "Connections through the flow's buffers, as above, counted once a unit. Other lanes are left out, since "
      "the sequencer's broadcast nets reach every lane.")
