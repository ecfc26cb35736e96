#!/usr/bin/env python3

import argparse
import json
import re
import sys
from collections import defaultdict

LANES = 3

# REGISTER GROUPS
# Group gate, unit path and register names relative to it, from the "Group
# gates" table.
LANE_GROUPS = [
    ("u_scale_clock_gate", ["mantissa", "shift"]),
    ("u_hold_clock_gate", ["hold"]),
    ("u_operand_clock_gate", ["x", "y", "conj_operand", "base_stage2", "round_stage2"]),
    ("u_sum_clock_gate", ["sum_re", "sum_im"]),
    ("u_result_clock_gate", ["result"]),
]


def group_table():
    groups = {}
    for lane in range(LANES):
        unit = f"g_lane[{lane}].u_lane"
        for k in range(4):
            groups[f"{unit}.g_coef[{k}].u_clock_gate"] = (unit, [f"g_coef[{k}].coefficient"])
        for gate, registers in LANE_GROUPS:
            groups[f"{unit}.{gate}"] = (unit, registers)
    for k in range(3):
        groups[f"u_stream_out.g_entry[{k}].u_clock_gate"] = ("u_stream_out", [f"g_entry[{k}].data_q", f"g_entry[{k}].last_q"])
    for i in range(4):
        groups[f"u_cov_store.g_bank[{i}].u_capture_clock_gate"] = ("u_cov_store", [f"g_bank[{i}].capture"])
    for i in range(2):
        groups[f"u_weight_store.g_buffer[{i}].u_capture_clock_gate"] = ("u_weight_store", [f"g_buffer[{i}].capture"])
    groups["u_basis_store.u_capture_clock_gate"] = ("u_basis_store", ["read_data"])
    for path, slots in (("cov", 1), ("weight", 1), ("basis", 4)):
        unit = f"u_{path}_former"
        groups[f"{unit}.u_group_clock_gate"] = (unit, ["group"])
        for v in range(slots):
            groups[f"{unit}.g_held[{v}].u_clock_gate"] = (unit, [f"g_held[{v}].elements"])
    for i in range(4):
        groups[f"u_result_beat.g_slot[{i}].u_clock_gate"] = ("u_result_beat", [f"g_slot[{i}].slot_data"])
    groups["u_result_beat.u_spill_clock_gate"] = ("u_result_beat", ["spill"])
    groups["u_coef_round.u_value_clock_gate"] = ("u_coef_round", ["value", "saturated"])
    groups["u_rsqrt.u_input_clock_gate"] = ("u_rsqrt", ["norm_1", "position_1", "zeros_1", "zero_1"])
    return groups


UNIT_GATES = {f"g_lane[{lane}].u_lane.u_clock_gate": f"g_lane[{lane}].u_lane" for lane in range(LANES)}
UNIT_GATES["u_rsqrt.u_clock_gate"] = "u_rsqrt"
UNIT_GATES["u_stream_out.u_clock_gate"] = "u_stream_out"

FLOP_TYPES = {"$dff", "$adff", "$sdff", "$dffe", "$sdffe", "$adffe", "$sdffce", "$dffsr", "$aldff"}


class Nets:
    """Bits joined through the buffers that elaboration puts on port connections."""

    def __init__(self, module):
        self.parent = {}
        for cell in module["cells"].values():
            if cell["type"] == "$buf":
                for a, y in zip(cell["connections"]["A"], cell["connections"]["Y"]):
                    if isinstance(a, int) and isinstance(y, int):
                        self.union(a, y)
        self.names = defaultdict(set)
        self.bits = {}
        for name, info in module["netnames"].items():
            self.bits[name] = [self.find(b) if isinstance(b, int) else b for b in info["bits"]]
            for index, bit in enumerate(info["bits"]):
                if isinstance(bit, int):
                    self.names[self.find(bit)].add(name if len(info["bits"]) == 1 else f"{name}[{index}]")

    def find(self, bit):
        root = bit
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while self.parent.get(bit, bit) != root:
            self.parent[bit], bit = root, self.parent[bit]
        return root

    def union(self, a, b):
        ra, rb = self.find(a), self.find(b)
        if ra != rb:
            self.parent[ra] = rb

    def root(self, bit):
        return self.find(bit) if isinstance(bit, int) else bit

    def named(self, bit):
        return self.names.get(self.root(bit), set()) if isinstance(bit, int) else set()


def enable_name(gate):
    """The enable's name that the naming rule gives a gate."""
    scope, _, leaf = gate.rpartition(".")
    if gate in UNIT_GATES:
        return f"{scope}.clock_enable"
    match = re.fullmatch(r"u_(\w+)_clock_gate", leaf)
    if match:
        return f"{scope}.{match.group(1)}_clock_enable" if scope else f"{match.group(1)}_clock_enable"
    array = re.fullmatch(r"(.*?)\.?g_(\w+)\[(\d+)\]", scope)
    if leaf == "u_clock_gate" and array:
        outer, group, index = array.groups()
        prefix = f"{outer}." if outer else ""
        return [f"{scope}.{group}_clock_enable", f"{prefix}{group}_clock_enable[{index}]"]
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("json")
    args = parser.parse_args()

    design = json.load(open(args.json))
    module = design["modules"]["cnb"]
    nets = Nets(module)
    cells = module["cells"]
    errors = []

    def error(gate, message):
        errors.append(f"structure: gate {gate} {message}")

    gates = {name: cell for name, cell in cells.items() if cell["type"] == "cnb_clock_gate"}
    groups = group_table()
    core_clk = nets.root(nets.bits["core_clk"][0])
    ring_clk = nets.root(nets.bits["ring_clk"][0])
    scan_en = nets.root(nets.bits["scan_en"][0])

    # flip-flops by the net on their clock pin
    flops = defaultdict(set)
    for cell in cells.values():
        if cell["type"] in FLOP_TYPES:
            flops[nets.root(cell["connections"]["CLK"][0])].update(
                nets.root(b) for b in cell["connections"]["Q"] if isinstance(b, int))
        elif "dff" in cell["type"] or "latch" in cell["type"]:
            sys.exit(f"gate_structure.py: cell type {cell['type']} is not handled")

    # sinks of every gated clock other than flip-flop clock pins
    gated = {nets.root(cell["connections"]["gated_clk"][0]): name for name, cell in gates.items()}
    for name, cell in cells.items():
        if cell["type"] == "$buf":
            continue
        for port, bits in cell["connections"].items():
            if cell["port_directions"][port] != "input":
                continue
            if cell["type"] in FLOP_TYPES and port == "CLK":
                continue
            for bit in bits:
                root = nets.root(bit)
                if root in gated:
                    error(gated[root], f"drives {name} pin {port}, not only flip-flop clocks")

    for root, bits in flops.items():
        if root not in gated and root not in (core_clk, ring_clk):
            error("(none)", f"clock net {sorted(nets.named(root))[:2]} of {len(bits)} flip-flop bits is no gate output and no port clock")

    grouped_bits = set()
    for gate, (unit, registers) in groups.items():
        for register in registers:
            path = f"{unit}.{register}"
            if path not in nets.bits:
                sys.exit(f"gate_structure.py: register {path} of {gate} not found in the design")
            grouped_bits.update(nets.bits[path])

    for gate, cell in sorted(gates.items()):
        connections = cell["connections"]
        if nets.root(connections["clk"][0]) != core_clk:
            error(gate, f"clock pin on {sorted(nets.named(connections['clk'][0]))[:2] or connections['clk']}, not core_clk")
        if nets.root(connections["test_enable"][0]) != scan_en:
            error(gate, f"test enable on {sorted(nets.named(connections['test_enable'][0]))[:2] or connections['test_enable']}, not scan_en")
        expected = enable_name(gate)
        expected = [expected] if isinstance(expected, str) else expected or []
        if not any(name in nets.named(connections["enable"][0]) for name in expected):
            error(gate, f"enable is not a signal named {' or '.join(expected) or '<group>_clock_enable'}")

        clocked = flops.get(nets.root(connections["gated_clk"][0]), set())
        if not clocked:
            error(gate, "clocks no flip-flop")
            continue
        if gate in groups:
            unit, registers = groups[gate]
            bits = set()
            for register in registers:
                bits.update(nets.bits[f"{unit}.{register}"])
            extra = clocked - bits
            missing = bits - clocked
            if extra:
                names = sorted({n.split("[")[0] for b in extra for n in nets.named(b)})
                error(gate, f"clocks {len(extra)} bits outside its group ({', '.join(names[:3])})")
            if missing:
                error(gate, f"does not clock {len(missing)} bits of its group ({', '.join(registers)})")
        elif gate in UNIT_GATES:
            unit = UNIT_GATES[gate]
            stray = [b for b in clocked if not any(n.startswith(unit + ".") for n in nets.named(b))]
            if stray:
                error(gate, f"clocks {len(stray)} bits outside {unit}")
            if clocked & grouped_bits:
                error(gate, f"clocks {len(clocked & grouped_bits)} bits of a group register")
        else:
            error(gate, "is in no group of the specification")

    for gate in sorted(set(groups) | set(UNIT_GATES)):
        if gate not in gates:
            error(gate, "of the specification is not in the design")

    for line in errors:
        print(line)
    print(f"structure checked: {len(gates)} gates, {sum(len(b) for b in flops.values())} flip-flop bits, {len(errors)} errors")
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
