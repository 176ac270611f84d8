import argparse
import os
import sys

import odb

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))
from check_targets import DECAP, SPARE_CELL, SPARE_FLOP, SPARE_TIE, is_logic

KEEPOUT_UM = 300.0


def keepout_box(block):
    core = block.getCoreArea()
    side = round(KEEPOUT_UM * block.getDbUnitsPerMicron())
    return core.xMax() - side, core.yMin(), core.xMax(), core.yMin() + side


def remove_spares(block):
    spares = [inst for inst in block.getInsts()
              if SPARE_CELL.match(inst.getName()) or SPARE_TIE.match(inst.getName())]
    for inst in spares:
        inst.setDoNotTouch(False)
        odb.dbInst_destroy(inst)
    return f"removed {len(spares)} spare and tie cells"


def remove_spare_flop(block):
    flop = next(inst for inst in block.getInsts()
                if SPARE_CELL.match(inst.getName()) and inst.getMaster().getName() == SPARE_FLOP)
    name = flop.getName()
    odb.dbInst_destroy(flop)
    return f"removed the spare flip-flop {name}"


def remove_decap(block):
    decaps = [inst for inst in block.getInsts() if DECAP.match(inst.getMaster().getName())]
    for inst in decaps:
        odb.dbInst_destroy(inst)
    return f"removed {len(decaps)} decap cells"


def cell_into_keepout(block):
    left, bottom, right, top = keepout_box(block)
    cell = next(inst for inst in block.getInsts()
                if inst.getMaster().isCore() and is_logic(inst) and not inst.isDoNotTouch())
    cell.setPlacementStatus("PLACED")
    cell.setLocation((left + right) // 2, (bottom + top) // 2)
    return f"moved {cell.getName()} into the keep-out"


def strap_into_keepout(block):
    left, bottom, right, top = keepout_box(block)
    net = block.findNet("VDD")
    layer = block.getDataBase().getTech().findLayer("Metal5")
    middle = (bottom + top) // 2
    width = round(2.0 * block.getDbUnitsPerMicron())
    wire = odb.dbSWire_create(net, "ROUTED")
    odb.dbSBox_create(wire, layer, left - width, middle - width // 2, right, middle + width // 2, "STRIPE")
    return "added a Metal5 VDD strap across the keep-out"


def wire_into_keepout(block):
    left, bottom, right, top = keepout_box(block)
    net = next(net for net in block.getNets() if net.getSigType() == "SIGNAL" and net.getWire() is not None)
    wire = net.getWire()
    encoder = odb.dbWireEncoder()
    encoder.append(wire)
    encoder.newPath(block.getDataBase().getTech().findLayer("Metal3"), "ROUTED")
    middle = (bottom + top) // 2
    encoder.addPoint(left - 1000, middle)
    encoder.addPoint(right - 1000, middle)
    encoder.end()
    return f"added a Metal3 segment of {net.getName()} across the keep-out"


def swap_pads(block):
    pads = {}
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getName() == "sg13g2_IOPadIn":
            port = [bterm.getName() for bterm in inst.findITerm("pad").getNet().getBTerms()]
            pads[port[0]] = inst
    first, second = pads["sys_fp"], pads["rst_n"]
    first_place = (first.getLocation(), first.getOrient())
    second_place = (second.getLocation(), second.getOrient())
    for inst, (location, orient) in ((first, second_place), (second, first_place)):
        inst.setPlacementStatus("PLACED")
        inst.setOrient(orient)
        inst.setLocation(*location)
        inst.setPlacementStatus("FIRM")
    return "swapped the sys_fp and rst_n pads between the west and south edges"


def wire_on_topmetal(block):
    net = next(net for net in block.getNets() if net.getSigType() == "SIGNAL" and net.getWire() is not None)
    wire = net.getWire()
    encoder = odb.dbWireEncoder()
    encoder.append(wire)
    encoder.newPath(block.getDataBase().getTech().findLayer("TopMetal1"), "ROUTED")
    die = block.getDieArea()
    middle = (die.yMin() + die.yMax()) // 2
    encoder.addPoint(die.xMin() + 400000, middle)
    encoder.addPoint(die.xMin() + 500000, middle)
    encoder.end()
    return f"added a TopMetal1 segment of {net.getName()}"


def port_pin_in_core(block):
    bterm = next(bterm for bterm in block.getBTerms() if bterm.getSigType() == "SIGNAL")
    pin = odb.dbBPin_create(bterm)
    die = block.getDieArea()
    x = (die.xMin() + die.xMax()) // 2
    y = (die.yMin() + die.yMax()) // 2
    odb.dbBox_create(pin, block.getDataBase().getTech().findLayer("TopMetal2"), x, y, x + 10000, y + 10000)
    pin.setPlacementStatus("PLACED")
    return f"added a TopMetal2 pin of port {bterm.getName()} in the middle of the die"


CASES = {
    "no_spares": remove_spares,
    "spare_flop_removed": remove_spare_flop,
    "no_decap": remove_decap,
    "cell_in_keepout": cell_into_keepout,
    "strap_in_keepout": strap_into_keepout,
    "wire_in_keepout": wire_into_keepout,
    "pads_swapped": swap_pads,
    "wire_on_topmetal": wire_on_topmetal,
    "port_pin_in_core": port_pin_in_core,
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True)
    parser.add_argument("--case", required=True, choices=sorted(CASES))
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    db = odb.dbDatabase.create()
    odb.read_db(db, args.odb)
    print(CASES[args.case](db.getChip().getBlock()))
    odb.write_db(db, args.out)


if __name__ == "__main__":
    main()
