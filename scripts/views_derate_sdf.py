#!/usr/bin/env python3

import argparse
import re
import sys

CELLTYPE = re.compile(r'^\s*\(CELLTYPE\s+"([^"]+)"\)')
IOPATH = re.compile(r"\(IOPATH\s+(\([^()]*\)|\S+)\s+(\S+)\s+((?:\([-+0-9.eE:]*\)\s*)+)\)")
INTERCONNECT = re.compile(r"^(\s*\(INTERCONNECT\s+\S+\s+\S+\s+)((?:\([-+0-9.eE:]*\)\s*)+)\)\s*$")
VALUE = re.compile(r"\(([-+0-9.eE]*)(?::([-+0-9.eE]*))?(?::([-+0-9.eE]*))?\)")


def values(text):
    """Minimum and maximum of each delay in a list of SDF values, None where one is empty."""
    found = []
    for match in VALUE.finditer(text):
        low, typical, high = match.group(1), match.group(2), match.group(3)
        if match.group(3) is None:
            high = low if typical is None else typical
        found.append(None if low == "" and high == "" else (float(low or high), float(high or low)))
    return found


def written(pairs, early, late, early_both):
    parts = []
    for pair in pairs:
        if pair is None:
            parts.append("()")
        else:
            low = pair[0] * early
            high = pair[0] * early if early_both else pair[1] * late
            parts.append(f"({low:.6f}::{high:.6f})")
    return " ".join(parts)


def main():
    parser = argparse.ArgumentParser(
        description="Writes an SDF file's delays with the constraints' derates applied, since the "
                    "timing model writer sets the derates aside.")
    parser.add_argument("--input", required=True)
    parser.add_argument("--ocv", required=True, help="early minimum and late maximum delays")
    parser.add_argument("--early", required=True, help="early minimum delays in both places")
    parser.add_argument("--cell", nargs=2, type=float, required=True, metavar=("EARLY", "LATE"))
    parser.add_argument("--net", nargs=2, type=float, required=True, metavar=("EARLY", "LATE"))
    parser.add_argument("--macro", nargs=3, action="append", default=[], metavar=("CELL", "EARLY", "LATE"))
    args = parser.parse_args()
    macros = {name: (float(early), float(late)) for name, early, late in args.macro}

    counts = {"paths": 0, "conditions": 0, "wires": 0, "macro": 0, "checks": 0}
    celltype = None
    block = None
    skipping = 0
    with open(args.input) as source, open(args.ocv, "w") as ocv, open(args.early, "w") as early:
        def both(text):
            ocv.write(text)
            early.write(text)

        for number, line in enumerate(source, 1):
            # The libraries' own checks stand, so timing checks are dropped.
            if skipping:
                skipping += line.count("(") - line.count(")")
                counts["checks"] += 1
                continue
            if line.strip().startswith("(TIMINGCHECK"):
                skipping = line.count("(") - line.count(")")
                continue

            match = CELLTYPE.match(line)
            if match:
                celltype = match.group(1)

            # Cell delays. OpenSTA reads back no condition that it writes, so every delay of an
            # instance from one pin to another becomes one unconditional delay that keeps the
            # least minimum and the greatest maximum, as the analysis takes them.
            if block is not None:
                if line.strip() != ")":
                    block.append(line)
                    continue
                text = "".join(block)
                paths = {}
                for path in IOPATH.finditer(text):
                    key = (path.group(1), path.group(2))
                    found = values(path.group(3))
                    if key in paths:
                        counts["conditions"] += 1
                        merged = []
                        for old, new in zip(paths[key], found):
                            if old is None or new is None:
                                merged.append(old or new)
                            else:
                                merged.append((min(old[0], new[0]), max(old[1], new[1])))
                        paths[key] = merged
                    else:
                        paths[key] = found
                if len(IOPATH.findall(text)) != text.count("(IOPATH") or (not paths and text.strip()):
                    sys.exit(f"views_derate_sdf: cannot read the cell delays that end at line {number}")
                factors = macros.get(celltype, tuple(args.cell))
                counts["macro"] += len(paths) if celltype in macros else 0
                for (start, end), pairs in paths.items():
                    counts["paths"] += 1
                    ocv.write(f"    (IOPATH {start} {end} {written(pairs, *factors, False)})\n")
                    early.write(f"    (IOPATH {start} {end} {written(pairs, *factors, True)})\n")
                both(line)
                block = None
                continue
            if line.strip() == "(ABSOLUTE" and celltype is not None and "(INTERCONNECT" not in line:
                both(line)
                block = [] if celltype != "cnb" else None
                continue

            # Wire delays
            match = INTERCONNECT.match(line)
            if match:
                counts["wires"] += 1
                pairs = values(match.group(2))
                ocv.write(f"{match.group(1)}{written(pairs, *args.net, False)})\n")
                early.write(f"{match.group(1)}{written(pairs, *args.net, True)})\n")
                continue
            if "(IOPATH" in line or "(INTERCONNECT" in line or "(COND" in line:
                sys.exit(f"views_derate_sdf: line {number} is a delay outside the expected layout")
            both(line)
    if skipping or block is not None:
        sys.exit("views_derate_sdf: the file ends inside a block")
    if not counts["paths"] or not counts["wires"]:
        sys.exit(f"views_derate_sdf: {args.input} has {counts['paths']} cell and {counts['wires']} wire delays")
    if macros and not counts["macro"]:
        sys.exit(f"views_derate_sdf: no delay of {' '.join(macros)} in {args.input}")
    print(f"views_derate_sdf: {counts['paths']} cell delays ({counts['macro']} of macros, {counts['conditions']} "
          f"conditional ones merged) and {counts['wires']} wire delays derated, {counts['checks']} timing check "
          f"lines dropped")


if __name__ == "__main__":
    main()
