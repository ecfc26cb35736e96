#!/usr/bin/env python3

import argparse
import json
import math
import re
import sys
from pathlib import Path

MODES = ["func", "shift"]
CORNERS = ["SS", "FF"]
CLOCKS = ["core_clk", "ring_clk"]
CASE_HELD = {"scan_en", "scan_mode"}
EXAMPLE_OUTPUT = "out_tdata[13]"

# Port classes of the hold table, in the order the notes give them.
HOLD_CLASSES = [
    ("cov_/wgt_ inputs", lambda name, direction: direction == "input" and name.startswith(("cov_", "wgt_"))),
    ("out_tready", lambda name, direction: name == "out_tready"),
    ("ring_ inputs", lambda name, direction: direction == "input" and name.startswith("ring_in_")),
    ("scan_in", lambda name, direction: name.startswith("scan_in[")),
    ("out_ outputs", lambda name, direction: direction == "output" and name.startswith("out_")),
    ("ring_ outputs", lambda name, direction: direction == "output" and name.startswith("ring_out_")),
]


class Missing(Exception):
    pass


def fail(message):
    raise Missing(message)


class Build:
    def __init__(self, root):
        self.root = root
        self.lines = []

    def path(self, name):
        path = self.root / name
        if not path.is_file():
            fail(f"{name} is missing from {self.root}")
        return path

    def text(self, name):
        return self.path(name).read_text(errors="replace")

    def put(self, key, value, source):
        self.lines.append(f"{key}: {value} ({source})")


def ps(value):
    return f"{value:.1f} ps"


# One value when both modes give it, else each mode's own.
def by_mode(values):
    if len(set(values)) == 1:
        return f"{values[0]}, both modes agree"
    return "; ".join(f"{mode} {value}" for mode, value in zip(MODES, values))


# REPORT
def report_figures(build):
    name = "signoff/cnb/report.json"
    try:
        report = json.loads(build.text(name))
    except json.JSONDecodeError as error:
        fail(f"{name} is no JSON: {error}")
    for section in ("figures", "checks", "verdict"):
        if section not in report:
            fail(f"{name} has no {section}")
    return name, report


def figure(report, key, source):
    if key not in report["figures"]:
        fail(f"{source} has no figure {key}")
    return float(report["figures"][key])


def check_item(report, check, item, source):
    for entry in report["checks"].get(check, {}).get("items", []):
        if entry["name"] == item:
            return entry["text"]
    fail(f"{source} has no item {item} in check {check}")


def verdict(build, source, report):
    failed = []
    for check, result in report["checks"].items():
        if result.get("status") == "fail":
            items = [f"{item['name']} {item['text']}" for item in result.get("items", []) if item.get("status") == "fail"]
            failed.append(f"{check} ({'; '.join(items)})")
    build.put("verdict", f"{report['verdict']}, failed: {', '.join(failed) if failed else 'none'}", source)


def outline(build, source, report):
    width = figure(report, "die_width_um", source)
    height = figure(report, "die_height_um", source)
    build.put("die", f"{width:.3f} x {height:.3f} um, {width / height:.2f} times as wide as tall", source)
    build.put("core", f"{figure(report, 'core_width_um', source):.3f} x {figure(report, 'core_height_um', source):.3f} um",
              source)


def power(build, source, report):
    build.put("power", f"{figure(report, 'power_mw', source):.1f} mW, {check_item(report, 'power', 'total', source)}", source)
    percent = figure(report, "ir_drop_pct", source)
    limit = re.search(r"\(at most ([0-9.]+)\)", check_item(report, "ir", "drop/VDD", source))
    if not limit:
        fail(f"{source} gives no IR drop limit in ir drop/VDD")
    build.put("static_ir_drop", f"{percent:.2f}% of the supply ({figure(report, 'ir_drop_mv', source):.2f} mV), "
              f"limit {limit.group(1)}%, left to the top {float(limit.group(1)) - percent:.2f}%", source)


def mean_arrivals(build, source, report):
    for clock in CLOCKS:
        for corner in CORNERS:
            values = [ps(figure(report, f"clock_arrival_{clock}_{mode}_{corner}_ns", source) * 1000) for mode in MODES]
            build.put(f"mean_arrival {clock} {corner}", by_mode(values), f"{source} clock_arrival_{clock}_MODE_{corner}_ns")
    build.put("clock_latency", ps(figure(report, "clock_latency_ns", source) * 1000), f"{source} clock_latency_ns")


# LAYOUT GRID
def grid(build, claimed):
    name = "signoff/cnb/layout/final.def"
    units = None
    tracks = {}
    rows = []
    with open(build.path(name), errors="replace") as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                break
            match = re.match(r"UNITS DISTANCE MICRONS (\d+) ;", line)
            if match:
                units = int(match.group(1))
            match = re.match(r"TRACKS ([XY]) -?\d+ DO \d+ STEP (\d+) LAYER (\S+) ;", line)
            if match:
                tracks.setdefault(match.group(3), set()).add(int(match.group(2)))
            match = re.match(r"ROW \S+ (\S+) -?\d+ (-?\d+) \S+ DO \d+ BY \d+ STEP (\d+) \d+ ;", line)
            if match:
                rows.append((match.group(1), int(match.group(2)), int(match.group(3))))
    if units is None:
        fail(f"{name} gives no UNITS")
    routing = {layer: steps for layer, steps in tracks.items() if re.fullmatch(r"M\d+", layer)}
    if not routing:
        fail(f"{name} has no TRACKS on a metal layer")
    if len(rows) < 2:
        fail(f"{name} has fewer than two ROW statements")
    sites = {site for site, _, _ in rows}
    site_width = {step for _, _, step in rows}
    heights = sorted({abs(second[1] - first[1]) for first, second in zip(rows, rows[1:])} - {0})
    if len(sites) != 1 or len(site_width) != 1 or not heights:
        fail(f"{name} has rows of more than one site or step")
    site_height = heights[0]

    pitches = sorted({step for steps in routing.values() for step in steps} | site_width | {site_height})
    least = math.lcm(*pitches)
    grid_units = round(claimed * units)
    strangers = [pitch for pitch in pitches if grid_units % pitch]
    layers = ", ".join(f"{layer} {'/'.join(f'{step / units:g}' for step in sorted(steps))}"
                       for layer, steps in sorted(routing.items(), key=lambda item: int(item[0][1:])))
    build.put("track_pitches", f"{layers} um", name)
    build.put("row_site", f"{sites.pop()} {next(iter(site_width)) / units:g} x {site_height / units:g} um", name)
    build.put("grid", f"least common multiple {least / units:g} um; {claimed:g} um is "
              + ("divided by every track pitch and the row site" if not strangers
                 else "not divided by " + ", ".join(f"{pitch / units:g} um" for pitch in strangers)), name)


# ABSTRACT
def abstract(build):
    name = "views/cnb.lef"
    text = build.text(name)
    size = re.search(r"^\s+SIZE (\S+) BY (\S+) ;", text, re.M)
    if not size:
        fail(f"{name} gives no SIZE")
    width, height = float(size.group(1)), float(size.group(2))
    build.put("abstract_size", f"{width:.3f} x {height:.3f} um", name)

    pins = {}
    for match in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1\n", text, re.M | re.S):
        use = re.search(r"USE (\w+) ;", match.group(2))
        boxes = []
        layer = None
        for line in match.group(2).splitlines():
            found = re.match(r"\s+LAYER (\S+) ;", line)
            if found:
                layer = found.group(1)
            found = re.match(r"\s+RECT\s+(\S+) (\S+) (\S+) (\S+) ;", line)
            if found:
                boxes.append((layer, *(float(value) for value in found.groups())))
        pins[match.group(1)] = (use.group(1) if use else None, boxes)
    signals = {pin: boxes for pin, (use, boxes) in pins.items() if use == "SIGNAL"}
    if not signals:
        fail(f"{name} has no signal pin")

    def edge(box):
        _, x0, y0, x1, y1 = box
        if abs(x0) < 0.0005:
            return "west"
        if abs(x1 - width) < 0.0005:
            return "east"
        if abs(y1 - height) < 0.0005:
            return "north"
        if abs(y0) < 0.0005:
            return "south"
        return "inside"

    groups = [("cov_*, wgt_*", lambda pin: pin.startswith(("cov_", "wgt_"))),
              ("out_*", lambda pin: pin.startswith("out_")),
              ("clocks, resets, ring, scan", lambda pin: not pin.startswith(("cov_", "wgt_", "out_")))]
    for label, member in groups:
        boxes = [box for pin, pin_boxes in signals.items() if member(pin) for box in pin_boxes]
        count = sum(1 for pin in signals if member(pin))
        if not count:
            fail(f"{name} has no pin of {label}")
        for side in sorted({edge(box) for box in boxes}):
            on_side = [box for box in boxes if edge(box) == side]
            layers = "/".join(sorted({box[0] for box in on_side}))
            if side in ("west", "east"):
                extent = f"{min(box[2] for box in on_side):.1f} to {max(box[4] for box in on_side):.1f} um from the bottom edge"
            else:
                extent = f"{min(box[1] for box in on_side):.1f} to {max(box[3] for box in on_side):.1f} um from the west edge"
            build.put(f"pins {label}", f"{count} pins, {side}, {layers}, {extent}", name)

    for supply in ("VDD", "VSS"):
        if supply not in pins:
            fail(f"{name} has no pin {supply}")
        boxes = pins[supply][1]
        layers = "/".join(sorted({box[0] for box in boxes}))
        vertical = all(box[4] - box[2] > box[3] - box[1] for box in boxes)
        widths = sorted({round((box[3] - box[1]) if vertical else (box[4] - box[2]), 3) for box in boxes})
        starts = sorted(box[1] if vertical else box[2] for box in boxes)
        pitches = sorted({round(second - first, 3) for first, second in zip(starts, starts[1:])})
        build.put(f"straps {supply}", f"{len(boxes)} {'vertical' if vertical else 'horizontal'} straps on {layers}, "
                  f"width {'/'.join(f'{value:g}' for value in widths)} um, "
                  f"pitch {'/'.join(f'{value:g}' for value in pitches) or 'none'} um", name)


# HOLD AT THE PORTS
# The sign-off session of each mode writes every port's worst slack into views/ports while the
# views are built, which the sign-off reports do not list by port.
def port_hold(build):
    least = {}
    for mode in MODES:
        name = f"views/ports/{mode}_ff.tsv"
        rows = [line.split("\t") for line in build.text(name).splitlines() if line and not line.startswith("#")]
        for label, member in HOLD_CLASSES:
            timed = [(float(row[3]), row[0]) for row in rows if len(row) > 3 and member(row[0], row[1]) and row[3] != "-"]
            if not timed:
                fail(f"{name} gives no hold slack for {label}")
            least.setdefault(label, []).append(min(timed))
    for label, _ in HOLD_CLASSES:
        build.put(f"hold_ff {label}", by_mode([f"{ps(value)} at {port}" for value, port in least[label]]),
                  "views/ports/MODE_ff.tsv")


# REFERENCE REGISTERS
def references(build):
    found = {}
    for mode in MODES:
        for corner in CORNERS:
            name = f"views/cnb_{mode}_{corner.lower()}.sdc"
            header = "\n".join(line[2:] for line in build.text(name).splitlines() if line.startswith("# "))
            header = re.sub(r"\s+", " ", header)
            for clock in CLOCKS:
                match = re.search(rf"{clock}: (\S+), ([0-9.]+) late, ([0-9.]+) early\.", header)
                if not match:
                    fail(f"{name} names no {clock} reference register in its header")
                register = re.sub(r"(\$_\w+)?/CLK$", "", match.group(1))
                found.setdefault((clock, corner), []).append(
                    f"{register}, {float(match.group(3)):.1f} to {float(match.group(2)):.1f} ps early to late")
    for (clock, corner), values in found.items():
        build.put(f"reference {clock} {corner}", by_mode(values), f"views/cnb_MODE_{corner.lower()}.sdc header")


# TIMING MODELS
def pin_block(text, pin, source):
    start = text.find(f'    pin("{pin}") {{')
    if start < 0:
        fail(f"{source} has no pin {pin}")
    end = text.find("\n    pin(", start + 1)
    return text[start:end if end > 0 else len(text)]


def clock_tree_paths(build):
    for clock in CLOCKS:
        for corner in CORNERS:
            values = {"min": [], "max": []}
            for mode in MODES:
                for kind in ("early", "late"):
                    name = f"views/cnb_{mode}_{corner.lower()}_{kind}.lib"
                    block = pin_block(build.text(name), clock, name)
                    for side in values:
                        match = re.search(rf"timing_type : {side}_clock_tree_path;\s*cell_rise\(scalar\) \{{\s*"
                                          rf"values\(\"([-0-9.eE]+)\"\)", block)
                        if not match:
                            fail(f"{name} has no rising {side}_clock_tree_path on {clock}")
                        values[side].append(float(match.group(1)))
            agree = "every model agrees" if len(set(values["min"])) == 1 and len(set(values["max"])) == 1 else "the models differ"
            build.put(f"clock_tree_path {clock} {corner}", f"{ps(min(values['min']))} to {ps(max(values['max']))}, {agree}",
                      f"views/cnb_MODE_{corner.lower()}_{{early,late}}.lib")


def output_tables(text, source):
    tables = {}
    for match in re.finditer(r'^    pin\("([^"]+)"\) \{\n      direction : output;', text, re.M):
        block = pin_block(text, match.group(1), source)
        for arc in re.finditer(r'(cell_rise|cell_fall)\(\w+\) \{\s*index_1\("([^"]*)"\);\s*values\("([^"]*)"\)', block):
            loads = [float(value) for value in arc.group(2).split(",")]
            delays = [float(value) for value in arc.group(3).split(",")]
            tables[(match.group(1), arc.group(1))] = (loads, delays)
    if not tables:
        fail(f"{source} has no clock to output table")
    return tables


def interpolate(loads, delays, load):
    for index in range(len(loads) - 1):
        if loads[index] <= load <= loads[index + 1]:
            share = (load - loads[index]) / (loads[index + 1] - loads[index])
            return delays[index] + share * (delays[index + 1] - delays[index])
    fail(f"a load of {load} fF lies outside the table's {loads[0]} to {loads[-1]} fF")


def output_ratios(build):
    sdc = "views/cnb_func_ss.sdc"
    load = re.search(r"^set_load ([0-9.]+) \[get_ports \{out_\*\}\]$", build.text(sdc), re.M)
    if not load:
        fail(f"{sdc} sets no load on out_*")
    load = float(load.group(1))
    ranges = []
    for mode in MODES:
        tables = {}
        for corner in CORNERS:
            name = f"views/cnb_{mode}_{corner.lower()}_late.lib"
            tables[corner] = output_tables(build.text(name), name)
        if set(tables["SS"]) != set(tables["FF"]):
            fail(f"views/cnb_{mode}_ss_late.lib and views/cnb_{mode}_ff_late.lib have other output arcs")
        ratios = [fast / slow for key in tables["SS"]
                  for fast, slow in zip(tables["FF"][key][1], tables["SS"][key][1])]
        ranges.append(f"{min(ratios) * 100:.0f} to {max(ratios) * 100:.0f}%")
        build.put(f"ff_to_ss_late_clock_to_output {mode}", f"{ranges[-1]} of {len(ratios)} entries",
                  f"views/cnb_{mode}_{{ss,ff}}_late.lib")
        for corner in CORNERS:
            key = (EXAMPLE_OUTPUT, "cell_rise")
            if key not in tables[corner]:
                fail(f"views/cnb_{mode}_{corner.lower()}_late.lib has no rising clock to output on {EXAMPLE_OUTPUT}")
            delay = interpolate(*tables[corner][key], load)
            build.put(f"example {EXAMPLE_OUTPUT} {mode} {corner}", f"rises {ps(delay)} after the clock at {load:g} fF "
                      "(linear in the table)", f"views/cnb_{mode}_{corner.lower()}_late.lib, load from {sdc}")
    build.put("ff_to_ss_late_clock_to_output", by_mode(ranges), "views/cnb_MODE_{ss,ff}_late.lib")


# BOUNDARY ALIGNMENT
def alignment(build):
    for corner in CORNERS:
        found = []
        for mode in MODES:
            name = f"views/models_{mode}_{corner}.log"
            match = re.search(r"views_liberty_finish: .* by at most ([0-9.]+) ps at inputs and ([0-9.]+) ps at outputs",
                              build.text(name))
            if not match:
                fail(f"{name} has no views_liberty_finish line")
            found.append(f"{match.group(1)} ps on an input check, {match.group(2)} ps on a clock to output table")
        build.put(f"alignment {corner}", by_mode(found), f"views/models_MODE_{corner}.log")


# VIEWS CHECK
def slack_facts(build, name):
    values = {}
    for line in build.text(name).splitlines():
        fields = line.split("\t")
        if fields[0] == "slack":
            values[fields[1]] = (fields[2], *(None if value == "-" else float(value) for value in fields[3:5]))
    if not values:
        fail(f"{name} holds no port slack")
    return values


def views_check(build):
    summary = "views-check/views_arcs.txt"
    text = build.text(summary)
    compared = re.search(r"^Arcs compared: (\d+),", text, re.M)
    rounding = re.search(r"^SDC views against the sign-off sessions, largest slack difference at any port: (.*)\.$",
                         text, re.M)
    if not compared or not rounding:
        fail(f"{summary} gives no arc count or no SDC comparison")
    differences = [float(value) for value in re.findall(r"([0-9.]+) ps", rounding.group(1))]
    build.put("sdc_views_against_signoff", f"within {max(differences):.4f} ps", summary)

    # Optimism as views_check.py counts it: model slack less flat slack, both sides of every port.
    arcs = []
    for mode in MODES:
        for corner in CORNERS:
            flat = slack_facts(build, f"views-check/flat_{mode}_{corner.lower()}.tsv")
            model = slack_facts(build, f"views-check/model_{mode}_{corner.lower()}.tsv")
            for port, (direction, *flat_values) in flat.items():
                if port in CLOCKS or port in CASE_HELD:
                    continue
                if port not in model:
                    fail(f"views-check/model_{mode}_{corner.lower()}.tsv has no port {port}")
                for index, flat_value in enumerate(flat_values):
                    model_value = model[port][index + 1]
                    if flat_value is None or model_value is None:
                        continue
                    klass = {("input", 0): "setup", ("input", 1): "hold",
                             ("output", 0): "late", ("output", 1): "early"}[(direction, index)]
                    arcs.append((round(model_value - flat_value, 4), f"{port} {klass} at {corner}", mode))
    if len(arcs) != int(compared.group(1)):
        fail(f"views-check/flat_*.tsv and model_*.tsv give {len(arcs)} arcs, {summary} {compared.group(1)}")
    build.put("views_check_arcs", compared.group(1), summary)

    def where(value):
        places = {}
        for optimism, place, mode in arcs:
            if optimism == value:
                places.setdefault(place, []).append(mode)
        return "; ".join(f"{place} ({', '.join(modes)})" for place, modes in sorted(places.items()))

    most = max(arcs)[0]
    least = min(arcs)[0]
    build.put("views_check_optimism", f"{most:+.3f} ps at most, {where(most)}", "views-check/{flat,model}_MODE_CORNER.tsv")
    build.put("views_check_pessimism", f"{-least:.3f} ps at most, {where(least)}", "views-check/{flat,model}_MODE_CORNER.tsv")


# SCAN CHAINS
def scan(build):
    name = "scan/flush.log"
    text = build.text(name)
    chains = [(int(number), clock, int(length), sense) for number, clock, length, sense in
              re.findall(r"^chain\s+(\d+)\s+(\w+)\s+(\d+) flip-flops\s+(inverting|non-inverting)\s+passed$", text, re.M)]
    result = re.search(r"^(\d+) passed, (\d+) failed$", text, re.M)
    if not chains or not result:
        fail(f"{name} lists no passed chain or no result line")

    order = "flow/results/asap7/cnb/eco/scan_chains.txt"
    counted = {}
    for line in build.text(order).splitlines():
        if line and not line.startswith("#"):
            counted[int(line.split()[0])] = counted.get(int(line.split()[0]), 0) + 1
    if counted != {number: length for number, _, length, _ in chains}:
        fail(f"{name} and {order} give other chain lengths")

    for clock in CLOCKS:
        own = [chain for chain in chains if chain[1] == clock]
        if not own:
            continue
        lengths = sorted({length for _, _, length, _ in own})
        counts = ", ".join(f"{sum(1 for chain in own if chain[2] == length)} of {length}" for length in lengths)
        inverting = [str(number) for number, _, _, sense in own if sense == "inverting"]
        build.put(f"scan {clock}", f"{len(own)} {'chain' if len(own) == 1 else 'chains'} ({counts} flip-flops), "
                  f"inverting: {', '.join(inverting) if inverting else 'none'}", name)
    build.put("scan_flush", f"{result.group(1)} passed, {result.group(2)} failed; "
              f"{sum(counted.values())} flip-flops in the chains", f"{name}, {order}")


def main():
    parser = argparse.ArgumentParser(description="Prints the figures that the integration notes quote, "
                                                 "each with the file of the build folder it is read from.")
    parser.add_argument("--build", type=Path, required=True, help="build folder of a whole sign-off run")
    parser.add_argument("--grid", type=float, default=8.64, help="placement grid to test, in um")
    args = parser.parse_args()
    if not args.build.is_dir():
        print(f"integration_figures: no build folder {args.build}", file=sys.stderr)
        return 1

    build = Build(args.build)
    try:
        source, report = report_figures(build)
        verdict(build, source, report)
        outline(build, source, report)
        abstract(build)
        grid(build, args.grid)
        power(build, source, report)
        port_hold(build)
        mean_arrivals(build, source, report)
        references(build)
        clock_tree_paths(build)
        scan(build)
        views_check(build)
        output_ratios(build)
        alignment(build)
    except Missing as error:
        print(f"integration_figures: {error}", file=sys.stderr)
        return 1
    print("\n".join(build.lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
