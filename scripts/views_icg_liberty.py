#!/usr/bin/env python3

import argparse
import re
import sys
from pathlib import Path

CONDITION = 'when : "(ENA) + (!ENA * SE)";'


def main():
    parser = argparse.ArgumentParser(
        description="Writes run-time copies of the kit's sequential libraries whose clock gate arcs "
                    "from CLK to GCLK carry no condition. With the condition, OpenSTA passes no edge "
                    "through a gate whose SE is held at 1, which leaves the gated registers untimed in "
                    "shift mode.")
    parser.add_argument("--corner", required=True)
    parser.add_argument("--lib-dir", type=Path, required=True)
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()

    args.out.mkdir(parents=True, exist_ok=True)
    for vt in ("RVT", "LVT", "SLVT"):
        name = f"asap7sc7p5t_SEQ_{vt}_{args.corner}_nldm_220123.lib"
        lines = (args.lib_dir / name).read_text().splitlines(keepends=True)
        removed = 0
        section = []
        for index, line in enumerate(lines):
            match = re.match(r"\s*(\w+) \(([^)]*)\) \{", line)
            if match:
                section.append((match.group(1), match.group(2)))
            elif line.strip() == "}" and section:
                section.pop()
            if line.strip() == CONDITION and section and section[-1][0] == "timing" \
                    and ("pin", "GCLK") in section:
                lines[index] = line[:len(line) - len(line.lstrip())] + "\n"
                removed += 1
        if not removed:
            sys.exit(f"views_icg_liberty: {name} has no clock gate arc with the condition")
        (args.out / name).write_text("".join(lines))
        print(f"views_icg_liberty: {name}, {removed} clock gate arcs without condition")


if __name__ == "__main__":
    main()
