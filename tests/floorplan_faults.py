import argparse
import os
import re
import subprocess
import sys

import odb

CHECKER = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "scripts", "check_floorplan.py")


def micron(block, value):
    return round(value * block.getDbUnitsPerMicron())


def macro(block, pattern):
    inst = next(inst for inst in block.getInsts()
                if inst.getMaster().getName() == "fakeram_256x128" and re.search(pattern, inst.getName().replace("\\", "")))
    inst.setPlacementStatus("PLACED")     # a FIRM instance refuses to move
    return inst


def keepout_center(block):
    die = block.getDieArea()
    return die.xMax() - micron(block, 20), die.yMin() + micron(block, 20)


# FAULTS
def macro_lowered(db, block):
    inst = macro(block, r"g_bank\[1\]")
    x, y = inst.getLocation()
    inst.setLocation(x, y - micron(block, 2))


def macro_flipped(db, block):
    macro(block, r"g_buffer\[1\]").setOrient("MY")


def cell_in_keepout(db, block):
    inst = odb.dbInst_create(block, db.findMaster("BUFx2_ASAP7_75t_L"), "fault_keepout_buffer")
    inst.setLocation(*keepout_center(block))
    inst.setPlacementStatus("PLACED")


def row_in_keepout(db, block):
    row = block.getRows()[0]
    x, y = keepout_center(block)
    odb.dbRow_create(block, "fault_keepout_row", row.getSite(), x, y, "R0", "HORIZONTAL", 20, row.getSpacing())


def metal_in_keepout(db, block):
    net = next(net for net in block.getNets() if net.getSigType() == "GROUND")
    swire = odb.dbSWire_create(net, "ROUTED")
    x, y = keepout_center(block)
    odb.dbSBox_create(swire, db.getTech().findLayer("M3"), x, y, x + micron(block, 1), y + micron(block, 5), "STRIPE")


def pin_beside_keepout(db, block):
    bterm = block.findBTerm("out_tvalid")
    for bpin in list(bterm.getBPins()):
        layer = bpin.getBoxes()[0].getTechLayer()
        odb.dbBPin_destroy(bpin)
    die = block.getDieArea()
    bpin = odb.dbBPin_create(bterm)
    odb.dbBox_create(bpin, layer, die.xMax() - 48, die.yMin() + micron(block, 30),
                     die.xMax(), die.yMin() + micron(block, 30) + 24)
    bpin.setPlacementStatus("PLACED")


def wire_on_m8(db, block):
    net = block.findBTerm("ring_out_irq").getNet()
    wire = net.getWire() or odb.dbWire_create(net)
    encoder = odb.dbWireEncoder()
    encoder.begin(wire)
    encoder.newPath(db.getTech().findLayer("M8"), "ROUTED")
    x, y = micron(block, 100), micron(block, 100)
    encoder.addPoint(x, y)
    encoder.addPoint(x + micron(block, 10), y)
    encoder.end()


def slvt_swapped(db, block):
    cells = [inst for inst in block.getInsts() if inst.getMaster().getName().endswith("_ASAP7_75t_L")]
    for inst in cells[: len(cells) * 2 // 5]:
        faster = db.findMaster(inst.getMaster().getName()[:-1] + "SL")
        if faster is not None:
            inst.swapMaster(faster)


def plain_flop_added(db, block):
    inst = odb.dbInst_create(block, db.findMaster("DFFHQNx1_ASAP7_75t_L"), "fault_plain_flop")
    die = block.getDieArea()
    inst.setLocation(die.xMin() + micron(block, 50), die.yMin() + micron(block, 50))
    inst.setPlacementStatus("PLACED")


def outline_widened(db, block):
    die = block.getDieArea()
    block.setDieArea(odb.Rect(die.xMin(), die.yMin(), die.xMax() + micron(block, 150), die.yMax()))


def stitch(block, mix_clocks):
    """Chain the scan flip-flops as the flow will: 16 chains on core_clk and one on ring_clk."""
    chains = {index: [] for index in range(17)}
    core = []
    for inst in block.getInsts():
        if not inst.getMaster().getName().startswith("SDF"):
            continue
        clock = inst.findITerm("CLK").getNet()
        if clock is not None and any(bterm.getName() == "ring_clk" for bterm in clock.getBTerms()):
            chains[0 if mix_clocks else 16].append(inst)
        else:
            core.append(inst)
    for position, inst in enumerate(core):
        chains[position % 16].append(inst)
    for index, flops in chains.items():
        if not flops:
            continue
        scan_in = block.findBTerm(f"scan_in[{index}]")
        previous = scan_in.getNet() or odb.dbNet_create(block, f"scan_in_{index}")
        if scan_in.getNet() is None:
            scan_in.connect(previous)
        for inst in flops:
            serial = inst.findITerm("SI")
            serial.disconnect()
            serial.connect(previous)
            previous = inst.findITerm("QN").getNet()
        block.findBTerm(f"scan_out[{index}]").connect(previous)


def chains_stitched(db, block):
    stitch(block, False)


def chains_mixing_clocks(db, block):
    stitch(block, True)


def chain_ends_swapped(db, block):
    """Chains 0 and 1 end on each other's scan_out port."""
    stitch(block, False)
    first, second = block.findBTerm("scan_out[0]"), block.findBTerm("scan_out[1]")
    first_net, second_net = first.getNet(), second.getNet()
    first.disconnect()
    second.disconnect()
    first.connect(second_net)
    second.connect(first_net)


FAULTS = [
    ("macro_lowered", "macros", macro_lowered),
    ("macro_flipped", "macros", macro_flipped),
    ("cell_in_keepout", "keep-out", cell_in_keepout),
    ("row_in_keepout", "keep-out", row_in_keepout),
    ("metal_in_keepout", "keep-out", metal_in_keepout),
    ("pin_beside_keepout", "pins", pin_beside_keepout),
    ("wire_on_m8", "routing", wire_on_m8),
    ("slvt_swapped", "slvt", slvt_swapped),
    ("plain_flop_added", "scan flops", plain_flop_added),
    ("outline_widened", "outline", outline_widened),
    ("chains_mixing_clocks", "scan chains", chains_mixing_clocks),
    ("chain_ends_swapped", "scan chains", chain_ends_swapped),
    ("config_routes_m9", "routing", None),
]
CONTROLS = [("chains_stitched", "scan chains", chains_stitched)]


def run_checker(odb_path, netlist, config):
    result = subprocess.run(["openroad", "-python", "-exit", "-no_splash", CHECKER, "--odb", odb_path,
                             "--netlist", netlist, "--config", config],
                            stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    items = {name.strip(): state for state, name in re.findall(r"^(PASS|FAIL|OPEN)  (.{13})", result.stdout, re.MULTILINE)}
    return result.returncode, items, result.stdout


def main():
    parser = argparse.ArgumentParser(
        description="Plant faults in copies of a placed database and show that check_floorplan.py fails on each, "
                    "and that it passes a copy with correctly stitched chains. "
                    "Run as: openroad -python -exit tests/floorplan_faults.py --odb DB --netlist V --config MK --work DIR")
    parser.add_argument("--odb", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--work", required=True, help="folder for the faulty copies")
    arguments = parser.parse_args()
    os.makedirs(arguments.work, exist_ok=True)

    code, original, text = run_checker(arguments.odb, arguments.netlist, arguments.config)
    print(f"original: exit {code}, " + ", ".join(f"{name} {state}" for name, state in original.items()))
    missed = []
    for name, item, plant in FAULTS + CONTROLS:
        odb_path, config = arguments.odb, arguments.config
        if plant is None:
            config = os.path.join(arguments.work, "config_routes_m9.mk")
            with open(arguments.config) as source, open(config, "w") as target:
                target.write(re.sub(r"(MAX_ROUTING_LAYER\s*=\s*)M7", r"\1M9", source.read()))
        else:
            db = odb.dbDatabase.create()
            odb.read_db(db, arguments.odb)
            plant(db, db.getChip().getBlock())
            odb_path = os.path.join(arguments.work, name + ".odb")
            odb.write_db(db, odb_path)
            odb.dbDatabase.destroy(db)
        code, items, text = run_checker(odb_path, arguments.netlist, config)
        if (name, item, plant) in CONTROLS:
            wanted = "PASS"
            verdict = "passes as it should" if items.get(item) == "PASS" else "MISSED (the control should pass)"
        else:
            wanted = "FAIL"
            caught = code != 0 and items.get(item) == "FAIL"
            verdict = "MISSED" if not caught else (
                "caught" if original.get(item) in ("PASS", "OPEN") else "caught, but the item fails on the original too")
        if verdict.startswith("MISSED"):
            missed.append(name)
        line = next((line for line in text.splitlines() if line.startswith(f"{wanted}  {item}")), "")
        print(f"{name:<21} exit {code}  {verdict}\n    {line}")
    print("every fault was caught and every control passed" if not missed else "missed: " + ", ".join(missed))
    sys.exit(1 if missed else 0)


if __name__ == "__main__":
    main()
