#!/usr/bin/env python3

import argparse
import os
import re
import sys

from timing_triage import PIN_ROW, describe, parse

CLASSES = ("register_to_register", "input_to_register", "register_to_output")
CLOCK_BUFFER = re.compile(r"^(BUF|INV|CKINV|CLKBUF)")
PATH = re.compile(r"^Startpoint:.*?slack \((?:MET|VIOLATED)\)$", re.M | re.S)

# Mode, corner, check, table rows per class, and which trimmed paths follow the tables.
SECTIONS = (
    ("func", "SS", "setup", 5, "each class"),
    ("func", "SS", "hold", 5, "worst"),
    ("func", "FF", "hold", 5, "each class"),
    ("shift", "SS", "setup", 1, "worst"),
    ("shift", "FF", "hold", 1, "worst"),
)


def fail(message):
    sys.exit(f"timing_excerpt: {message}")


def read_record(folder, mode, corner):
    name = os.path.join(folder, f"{mode}_{corner}.txt")
    try:
        with open(name) as handle:
            text = handle.read()
    except OSError as error:
        fail(error)
    settings = dict(line.split(" ", 1) for line in text.splitlines()[:3] if " " in line)
    for key in ("session", "layout", "parasitics"):
        if key not in settings:
            fail(f"{name} does not name its {key}")
    worst = dict(re.findall(r"^worst slack (max|min) (\S+)$", text, re.M))
    paths = []
    for block in PATH.findall(text):
        found = parse(block)
        if len(found) != 1:
            fail(f"cannot read the path from {block.splitlines()[0]} in {name}")
        paths.append((found[0], block))
    return settings, worst, paths


def trim(path, block):
    """Fold each run of clock buffers and inverters in the launch and capture clock paths into one line."""
    lines = block.splitlines()
    arrival = next(index for index, line in enumerate(lines) if line.strip().endswith("data arrival time"))
    required = next(index for index in range(arrival, len(lines)) if lines[index].strip().endswith("data required time"))
    start = next(index for index, line in enumerate(lines[:arrival])
                 if (match := PIN_ROW.match(line)) and (match.group("pin") == path.start
                                                       or match.group("pin").startswith(path.start + "/")))
    clock = set(range(start)) | set(range(arrival + 1, required))
    kept = []
    folded = []
    for index, line in enumerate(lines):
        match = PIN_ROW.match(line)
        if index in clock and match and CLOCK_BUFFER.match(match.group("kind")):
            folded.append(match.start("pin"))
            continue
        if folded:
            kept.append(" " * folded[0] + f"{len(folded)} clock buffer{'s' if len(folded) > 1 else ''}")
            folded = []
        kept.append(line)
    return kept


def table(paths):
    lines = [f"{'slack':>7} {'levels':>6} {'data':>6} {'skew':>6}  start -> end"]
    for path, _ in paths:
        summary = describe(path, 1)
        skew = f"{summary['skew']:6.1f}" if summary["skew"] is not None else "     -"
        lines.append(f"{path.slack:7.1f} {summary['levels']:6d} {summary['cell'] + summary['wire']:6.1f} {skew}  "
                     f"{path.start} -> {path.end}")
    return lines


def main():
    parser = argparse.ArgumentParser(description="Short excerpt of the timing record that make timing-record writes.")
    parser.add_argument("record", help="folder of the timing record, one file per mode and corner")
    parser.add_argument("excerpt")
    parser.add_argument("--run-name", help="the run as the header names it, in place of its build/signoff folder")
    arguments = parser.parse_args()

    records = {}
    for mode, corner, _, _, _ in SECTIONS:
        if (mode, corner) not in records:
            records[(mode, corner)] = read_record(arguments.record, mode, corner)

    # RUN FOLDER AND LAYOUT
    # Sign-off writes each run to build/signoff/<name>, which is how the excerpt names it wherever it was read.
    folders = set()
    layouts = set()
    parasitics = set()
    for (mode, corner), (settings, _, _) in records.items():
        folder = os.path.dirname(os.path.dirname(os.path.dirname(os.path.dirname(settings["session"]))))
        if os.path.relpath(settings["session"], folder) != os.path.join("timing", mode, corner, "sta.tcl"):
            fail(f"the {mode} {corner} record was read from {settings['session']}")
        folders.add(folder)
        layouts.add(os.path.relpath(settings["layout"], folder))
        parasitics.add(os.path.relpath(settings["parasitics"], folder))
    if len(folders) != 1 or len(layouts) != 1:
        fail(f"the records come from more than one run or layout: {sorted(folders)}, {sorted(layouts)}")
    run = "build/signoff/" + os.path.basename(folders.pop())
    layout = layouts.pop()
    for name in [layout, *parasitics]:
        if name.startswith(".."):
            fail(f"{name} lies outside the run folder")

    if arguments.run_name:
        source = (f"{arguments.run_name}: layout {layout} and parasitics {' and '.join(sorted(parasitics))} "
                  f"of its run folder")
    else:
        source = (f"run folder {run}, layout {run}/{layout}, parasitics "
                  f"{' and '.join(f'{run}/{name}' for name in sorted(parasitics))}")
    lines = [
        f"Generated by scripts/timing_excerpt.py from the timing record of make timing-record, which read {source}.",
        "Sessions timing/<mode>/<corner>/sta.tcl of that run, each loaded alone by scripts/signoff_session.tcl. "
        "Times in ps.",
        "Memories and clock gates count as registers. In the tables, data is the delay from the launching clock pin "
        "or port to the end point and skew the capture clock latency less the launch clock latency. Clock buffers "
        "in the clock paths are folded into one line.",
    ]
    shown = {}

    for mode, corner, check, rows, trimmed in SECTIONS:
        _, worst, paths = records[(mode, corner)]
        delay = "max" if check == "setup" else "min"
        if delay not in worst:
            fail(f"no worst {check} slack in the {mode} {corner} record")
        lines += ["", "", f"{mode.upper()} AT {corner}, {check.upper()}", "",
                  f"Worst {check} slack over all paths is {worst[delay]} ps."]
        chosen = []
        for name in CLASSES:
            found = [entry for entry in paths if entry[0].group == name and entry[0].kind == delay]
            if not found:
                fail(f"no {check} path in {name} in the {mode} {corner} record")
            lines += ["", name.replace("_", " ")] + table(found[:rows])
            chosen.append((name, found[0]))
        if trimmed == "worst":
            chosen = [min(chosen, key=lambda entry: entry[1][0].slack)]
        for name, (path, block) in chosen:
            title = f"Worst {check} path, {name.replace('_', ' ')}, {mode} at {corner}"
            if block in shown:
                lines += ["", f"{title}, is the same as in {shown[block]} above."]
                continue
            shown[block] = f"{mode} at {corner}"
            lines += ["", title, ""] + trim(path, block)

    with open(arguments.excerpt, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"Wrote {arguments.excerpt}, {len(lines)} lines.")


if __name__ == "__main__":
    main()
