#!/usr/bin/env python3

import argparse
import re
import sys

PIN = re.compile(r'^    pin\("([^"]+)"\) \{$', re.M)


def fail(message):
    sys.exit(f"views_liberty_finish: {message}")


def pin_blocks(text, path):
    """{name: (start, end)} of every pin group, which the writer never nests."""
    blocks = {}
    for match in PIN.finditer(text):
        depth = 0
        for index in range(match.end() - 1, len(text)):
            if text[index] == "{":
                depth += 1
            elif text[index] == "}":
                depth -= 1
                if not depth:
                    blocks[match.group(1)] = (match.start(), index + 1)
                    break
        else:
            fail(f"the pin group {match.group(1)} of {path} does not end")
    if not blocks:
        fail(f"{path} has no pin group")
    return blocks


# The writer leaves out the supplies, which the abstract has on M9.
def with_supplies(text, path):
    voltage = re.search(r"\n  nom_voltage\s*:\s*([0-9.]+);\n", text)
    if not voltage:
        fail(f"{path} gives no nominal voltage")
    text = text.replace("\n  nom_voltage", f"\n  voltage_map (VDD, {voltage.group(1)});\n  voltage_map (VSS, 0.0);\n  nom_voltage", 1)
    cell = re.search(r'\n  cell \("cnb"\) \{\n', text)
    if not cell:
        fail(f"{path} has no cell cnb")
    supplies = "".join(f'    pg_pin("{name}") {{\n      voltage_name : "{name}";\n      pg_type : {kind};\n    }}\n'
                       for name, kind in (("VDD", "primary_power"), ("VSS", "primary_ground")))
    return text[:cell.end()] + supplies + text[cell.end():]


def read_corrections(path):
    setups = {}
    for line in open(path):
        kind, pin, edge, value = line.rstrip("\n").split("\t")
        if kind != "setup":
            fail(f"{path} has a correction of unknown kind {kind}")
        setups[(pin, edge)] = float(value)
    return setups


def read_arrivals(path, prefix):
    arrivals = {}
    for line in open(path):
        _, pin, edge, side, value = line.rstrip("\n").split("\t")
        arrivals[(pin[len(prefix):] if pin.startswith(prefix) else pin, edge, side)] = float(value)
    if not arrivals:
        fail(f"{path} holds no arrival")
    return arrivals


def change_pins(text, changes):
    """Applies each pin's list of changes, in one pass over the model."""
    blocks = pin_blocks(text, "the model")
    for pin in changes:
        if pin not in blocks:
            fail(f"the model has no pin {pin}")
    for pin, (start, end) in sorted(blocks.items(), key=lambda item: -item[1][0]):
        block = text[start:end]
        for change in changes.get(pin, []):
            block = change(block)
        text = text[:start] + block + text[end:]
    return text


def set_setup(block, pin, edge, value):
    group = re.search(r"timing_type : setup_rising;\n(.*?)\n      \}", block, re.S)
    if not group:
        fail(f"{pin} has no setup arc to set")
    body, count = re.subn(rf'({edge}_constraint\(scalar\) \{{\s*values\(")[-0-9.eE]+("\))',
                          lambda match: f"{match.group(1)}{value:.5f}{match.group(2)}", group.group(1))
    if count != 1:
        fail(f"{pin} has {count} {edge} setup values")
    return block[:group.start(1)] + body + block[group.end(1):]


def shift_output(block, pin, edge, shift):
    def moved(match):
        numbers = [f"{float(number) + shift:.5f}" for number in match.group(2).split(",")]
        return f'{match.group(1)}{",".join(numbers)}"'

    block, count = re.subn(rf'(cell_{edge}\(\w+\) \{{\s*index_1\("[^"]*"\);\s*values\(")([^"]*)"', moved, block)
    if count != 1:
        fail(f"{pin} has {count} {edge} clock to output tables")
    return block


def add_to_check(block, pin, kind, edge, delta):
    """Adds delta to the check values of one data edge in every setup or hold group."""
    def moved(group):
        return re.sub(rf'({edge}_constraint\(scalar\) \{{\s*values\(")([-0-9.eE]+)("\))',
                      lambda match: f"{match.group(1)}{float(match.group(2)) + delta:.5f}{match.group(3)}", group)

    groups = list(re.finditer(rf"timing\(\) \{{\n(?:(?!      \}}).)*?timing_type : {kind}_rising;.*?\n      \}}", block, re.S))
    if not groups:
        return block, 0
    for group in reversed(groups):
        block = block[:group.start()] + moved(group.group(0)) + block[group.end():]
    return block, len(groups)


def main():
    parser = argparse.ArgumentParser(
        description="Gives the late model its supplies, and makes the early model from it with the "
                    "output pins of the model written from early delays.")
    parser.add_argument("--late", required=True)
    parser.add_argument("--early-outputs", required=True)
    parser.add_argument("--corrections", required=True)
    parser.add_argument("--flat", required=True, help="arrivals at the block's ports in flat timing")
    parser.add_argument("--parent", required=True, help="arrivals at the models' pins in the parent")
    parser.add_argument("--model", required=True, help="arrivals at the clock loads in the model session")
    parser.add_argument("--out-late", required=True)
    parser.add_argument("--out-early", required=True)
    args = parser.parse_args()

    late = open(args.late).read()
    outputs = open(args.early_outputs).read()
    late_blocks = pin_blocks(late, args.late)
    output_blocks = pin_blocks(outputs, args.early_outputs)
    if set(late_blocks) != set(output_blocks):
        fail(f"{args.late} and {args.early_outputs} have other pins")

    name = re.match(r"library \((\w+)_late\) \{", late)
    if not name:
        fail(f"{args.late} is no library named *_late")
    early = late
    replaced = 0
    for pin, (start, end) in sorted(late_blocks.items(), key=lambda item: -item[1][0]):
        block = late[start:end]
        if "direction : output;" not in block:
            continue
        new_start, new_end = output_blocks[pin]
        early = early[:start] + outputs[new_start:new_end] + early[end:]
        replaced += 1
    if not replaced:
        fail(f"{args.late} has no output pin")
    early = early.replace(f"library ({name.group(1)}_late)", f"library ({name.group(1)}_early)", 1)

    setups = read_corrections(args.corrections)
    setup_changes = {}
    for (pin, edge), value in setups.items():
        setup_changes.setdefault(pin, []).append(
            lambda block, pin=pin, edge=edge, value=value: set_setup(block, pin, edge, value))
    late = change_pins(late, setup_changes)
    early = change_pins(early, setup_changes)

    # BOUNDARY
    # The parent sees each pin as a lumped capacitance, where flat timing has the block's RC
    # net behind the port, and the writer adds an output's load at its driver alone. Each arc
    # takes the difference between the two arrivals at the pin under the constraints' drivers
    # and loads, data and clock alike.
    flat = read_arrivals(args.flat, "")
    parent = read_arrivals(args.parent, "u_cnb/")
    model = read_arrivals(args.model, "")

    def delta(pin, edge, side):
        if (pin, edge, side) not in flat or (pin, edge, side) not in parent:
            fail(f"no {side} arrival of a {edge} at {pin} in flat timing and in the parent")
        return flat[(pin, edge, side)] - parent[(pin, edge, side)]

    # A clock's driver delay in flat timing is what its first load sees beyond the model
    # session's ideal port.
    def clock_delta(clock, side):
        loads = sorted(key[0] for key in model if key[0].startswith(f"{clock}@") and key[1:] == ("rise", side)
                       and key in flat)
        if not loads or (clock, "rise", side) not in parent:
            fail(f"no {side} arrival of {clock} at a load in flat timing and the model session, or in the parent")
        driver = flat[(loads[0], "rise", side)] - model[(loads[0], "rise", side)]
        return driver - parent[(clock, "rise", side)]

    counts = {"checks": 0, "outputs": 0}
    largest = {"input": 0.0, "output": 0.0}
    for label in ("late", "early"):
        text = late if label == "late" else early
        changes = {}
        for pin, (start, end) in pin_blocks(text, args.late).items():
            block = text[start:end]
            if "timing()" not in block or "clock : true;" in block:
                continue
            if "direction : output;" in block:
                side = "max" if label == "late" else "min"
                for edge in ("rise", "fall"):
                    if (pin, edge, side) in flat:
                        largest["output"] = max(largest["output"], abs(delta(pin, edge, side)))
                        changes.setdefault(pin, []).append(
                            lambda block, pin=pin, edge=edge, shift=delta(pin, edge, side): shift_output(block, pin, edge, shift))
                        counts["outputs"] += label == "late"
                continue
            clock = re.search(r'related_pin : "(\w+)";', block).group(1)
            bounded = any(key[0] == pin for key in setups)
            for edge in ("rise", "fall"):
                values = []
                if "timing_type : setup_rising;" in block:
                    values.append(("setup", delta(pin, edge, "max") - (0.0 if bounded else clock_delta(clock, "min"))))
                if "timing_type : hold_rising;" in block:
                    values.append(("hold", -delta(pin, edge, "min") + clock_delta(clock, "max")))
                for kind, value in values:
                    if label == "late":
                        largest["input"] = max(largest["input"], abs(value))
                    def adjust(block, pin=pin, kind=kind, edge=edge, value=value):
                        block, found = add_to_check(block, pin, kind, edge, value)
                        return block
                    changes.setdefault(pin, []).append(adjust)
            counts["checks"] += label == "late"
        text = change_pins(text, changes)
        if label == "late":
            late = text
        else:
            early = text

    with open(args.out_late, "w") as handle:
        handle.write(with_supplies(late, args.late))
    with open(args.out_early, "w") as handle:
        handle.write(with_supplies(early, args.late))
    print(f"views_liberty_finish: {len(late_blocks)} pins, {replaced} outputs with early clock to output, "
          f"{len(setups)} setup arcs of bounded pins set, {counts['checks']} inputs and {counts['outputs']} "
          f"output edges aligned at the pins, by at most {largest['input']:.1f} ps at inputs and "
          f"{largest['output']:.1f} ps at outputs")


if __name__ == "__main__":
    main()
