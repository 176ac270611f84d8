import argparse
import re
import sys

import odb

TARGET_UTILIZATION = 52.0
UTILIZATION_TOLERANCE = 2.0
KEEPOUT_UM = 300.0
COLUMN_WEST_UM = 40.0
CHANNEL_UM = (120.0, 130.0)
MINIMUM_BACK_GAP_UM = 20.0
MINIMUM_EDGE_MARGIN_UM = 20.0
CHAIN_BALANCE = 0.05
LOCKUP_MASTER = "sg13g2_dllrq"
REPEATERS = ("sg13g2_buf", "sg13g2_dlygate", "sg13g2_inv")
REPEATER_DEPTH = 8
RING_DEPTH_UM = 70 + 70 + 180
PAD_SITES = 16
PAD_RING_MINIMUM_UM = 2 * RING_DEPTH_UM + PAD_SITES * 80
SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
KEEPOUT_LAYERS = SIGNAL_LAYERS + ["TopMetal1", "TopMetal2"]
SUPPLY_PADS = {
    "sg13g2_IOPadVdd": "VDD",
    "sg13g2_IOPadVss": "VSS",
    "sg13g2_IOPadIOVdd": "IOVDD",
    "sg13g2_IOPadIOVss": "IOVSS",
}

# macro pairs, north to south: the upper macro is R0 with its pins south,
# the lower one MX with its pins north
MACRO_PAIRS = [
    ("north", r"\.u_tsi_a\."),
    ("middle", r"\.u_cm_bank[01]\."),
    ("south", r"\.u_tsi_b\."),
]

results = []


def record(passed, name, detail):
    results.append(passed)
    print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def box_of(shape):
    return (shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())


def wire_shapes(wire):
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    while paths.getNextPath(path):
        shape = odb.dbWirePathShape()
        while paths.getNextShape(shape):
            yield shape.shape


def check_utilization(block, dbu, core, die):
    cell_area = 0
    macro_area = 0
    plain_flops = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        area = master.getWidth() * master.getHeight()
        if master.isBlock():
            macro_area += area
        elif master.isCore():
            if master.getName().startswith("sg13g2_df"):
                plain_flops += 1
                twin = block.getDataBase().findMaster(master.getName().replace("sg13g2_df", "sg13g2_sdf", 1))
                area = twin.getWidth() * twin.getHeight()
            cell_area += area
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    keepout_area = (KEEPOUT_UM * dbu) ** 2
    utilization = 100.0 * (cell_area + macro_area) / (core_area - keepout_area)
    whole_core = 100.0 * (cell_area + macro_area) / core_area
    die_sides = ((die[2] - die[0]) / dbu, (die[3] - die[1]) / dbu)
    pad_limited = any(abs(side - PAD_RING_MINIMUM_UM) < 1.0 for side in die_sides)
    print(f"cell area {cell_area / dbu**2:.0f} um2, macro area {macro_area / dbu**2:.0f} um2, "
          f"core {(core[2] - core[0]) / dbu:.2f} x {(core[3] - core[1]) / dbu:.2f} um, "
          f"die {die_sides[0]:.0f} x {die_sides[1]:.0f} um")
    detail = (f"{utilization:.2f}% of the core less the keep-out "
              f"({whole_core:.2f}% of the whole core), target {TARGET_UTILIZATION}% "
              f"+/- {UTILIZATION_TOLERANCE}")
    within = abs(utilization - TARGET_UTILIZATION) <= UTILIZATION_TOLERANCE
    if not within and utilization < TARGET_UTILIZATION and pad_limited:
        record(True, "utilization", detail + ", lower because the pad ring sets the die")
    else:
        record(within, "utilization", detail)
    record(plain_flops == 0, "scan flops", f"{plain_flops} flip-flops without scan")
    die_area = die_sides[0] * die_sides[1]
    record(die_area <= PAD_RING_MINIMUM_UM ** 2 + 1.0, "die area",
           f"{die_area:.0f} um2, the pad ring needs {PAD_RING_MINIMUM_UM ** 2:.0f}")


def check_keepout(block, dbu, core):
    keepout = (core[2] - round(KEEPOUT_UM * dbu), core[1], core[2], core[1] + round(KEEPOUT_UM * dbu))
    blockages = [box_of(b.getBBox()) for b in block.getBlockages()]
    record(keepout in blockages, "keep-out blockage",
           f"placement blockage at {[v / dbu for v in keepout]} um")

    obstructed = {o.getBBox().getTechLayer().getName() for o in block.getObstructions()
                  if box_of(o.getBBox()) == keepout}
    missing = [layer for layer in KEEPOUT_LAYERS if layer not in obstructed]
    record(not missing, "keep-out routing blockages", f"missing on {missing}" if missing else "all layers")

    intruders = [inst.getName() for inst in block.getInsts()
                 if inst.isPlaced() and overlaps(box_of(inst.getBBox()), keepout)]
    record(not intruders, "keep-out cells", f"{len(intruders)} instances inside {intruders[:5]}")

    rows = [row.getName() for row in block.getRows() if overlaps(box_of(row.getBBox()), keepout)]
    record(not rows, "keep-out rows", f"{len(rows)} rows inside {rows[:5]}")

    wires = set()
    for net in block.getNets():
        for swire in net.getSWires():
            for shape in swire.getWires():
                if overlaps(box_of(shape), keepout):
                    wires.add(net.getName())
        wire = net.getWire()
        if wire is not None:
            for shape in wire_shapes(wire):
                if overlaps(box_of(shape), keepout):
                    wires.add(net.getName())
    record(not wires, "keep-out wires and straps", f"{len(wires)} nets inside {sorted(wires)[:5]}")
    return keepout


def pad_name(inst):
    master = inst.getMaster().getName()
    if master in SUPPLY_PADS:
        return SUPPLY_PADS[master]
    pin = inst.findITerm("pad")
    if pin is None or pin.getNet() is None:
        return None
    ports = [bterm.getName() for bterm in pin.getNet().getBTerms()]
    return ports[0] if len(ports) == 1 else None


def check_pads(block, dbu, die, pad_map_path, keepout):
    expected = {}
    empty = []
    with open(pad_map_path) as pad_map:
        header = pad_map.readline().rstrip("\n").split("\t")
        if header[:3] != ["side", "site", "pad"]:
            record(False, "pad map", f"unexpected header {header}")
            return
        for line in pad_map:
            side, site, pad = line.rstrip("\n").split("\t")[:3]
            if pad != "-":
                expected.setdefault(side, []).append((int(site), pad))
            else:
                empty.append((side, int(site)))

    width = die[2] - die[0]
    height = die[3] - die[1]
    placed = {}
    for inst in block.getInsts():
        master = inst.getMaster()
        if not master.isPad() or not master.getName().startswith("sg13g2_IOPad"):
            continue
        name = pad_name(inst)
        if name is None:
            record(False, "pad ports", f"{inst.getName()} has no single port")
            continue
        box = box_of(inst.getBBox())
        x = (box[0] + box[2]) / 2
        y = (box[1] + box[3]) / 2
        distances = {"west": x, "east": width - x, "south": y, "north": height - y}
        side = min(distances, key=distances.get)
        position = y if side in ("west", "east") else x
        placed.setdefault(side, []).append((position, name))

    for side in ("west", "north", "east", "south"):
        want = [pad for _, pad in sorted(expected.get(side, []))]
        have = [pad for _, pad in sorted(placed.get(side, []))]
        record(want == have, f"pads {side}", f"{len(have)} pads in map order" if want == have
               else f"map {want} against layout {have}")
        row_length = (width if side in ("north", "south") else height) - 2 * RING_DEPTH_UM * dbu
        pitch = row_length / PAD_SITES
        sites = [round((position - RING_DEPTH_UM * dbu) / pitch + 0.5) for position, _ in sorted(placed.get(side, []))]
        want_sites = [site for site, _ in sorted(expected.get(side, []))]
        record(sites == want_sites, f"pad sites {side}", f"sites {sites}")

    # the monitor's empty sites lie wholly beside the keep-out
    pitch = (width - 2 * RING_DEPTH_UM * dbu) / PAD_SITES
    spans = [(side, site, RING_DEPTH_UM * dbu + (site - 1) * pitch, RING_DEPTH_UM * dbu + site * pitch)
             for side, site in empty]
    beside = [side == "south" and keepout[0] <= low and high <= keepout[2] for side, site, low, high in spans]
    record(len(empty) == 2 and all(beside), "monitor sites",
           ", ".join(f"{side} {site} at x {low / dbu:.1f} to {high / dbu:.1f} um" for side, site, low, high in spans)
           + f", keep-out x {keepout[0] / dbu:.2f} to {keepout[2] / dbu:.2f} um")


def facing_edge(inst):
    box = box_of(inst.getBBox())
    low = high = 0
    for iterm in inst.getITerms():
        if iterm.getSigType() in ("POWER", "GROUND") or not iterm.getMTerm().getMPins():
            continue
        pin = iterm.getBBox()
        centre = (pin.yMin() + pin.yMax()) / 2
        if centre - box[1] < box[3] - centre:
            low += 1
        else:
            high += 1
    if low and not high:
        return "south"
    if high and not low:
        return "north"
    return f"mixed ({low} south, {high} north)"


def check_macros(block, dbu, core, keepout):
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    record(len(macros) == 6, "macro count", f"{len(macros)} macros")
    column_x = {box_of(m.getBBox())[0] for m in macros}
    west = (min(column_x) - core[0]) / dbu if column_x else 0.0
    record(len(column_x) == 1 and abs(west - COLUMN_WEST_UM) < 1.0, "macro column",
           f"west edges {sorted(x / dbu for x in column_x)} um, {west:.2f} um from the core edge")
    pairs = []
    for pair, pattern in MACRO_PAIRS:
        members = sorted((m for m in macros if re.search(pattern, m.getName())),
                         key=lambda m: m.getBBox().yMin())
        if len(members) != 2:
            record(False, f"macro pair {pair}", f"{len(members)} macros match {pattern}")
            continue
        lower, upper = (box_of(m.getBBox()) for m in members)
        channel = (upper[1] - lower[3]) / dbu
        record(CHANNEL_UM[0] <= channel <= CHANNEL_UM[1], f"macro pair {pair}",
               f"channel {channel:.2f} um, allowed {CHANNEL_UM[0]} to {CHANNEL_UM[1]}")
        for macro, orient, edge in zip(members, ("MX", "R0"), ("north", "south")):
            orientation = macro.getOrient()
            facing = facing_edge(macro)
            record(orientation == orient and facing == edge, f"macro {macro.getName()}",
                   f"{orientation}, pins face {facing} (want {orient}, {edge})")
        pairs.append((lower, upper))

    if len(pairs) == 3:
        north, middle, south = pairs
        top = (core[3] - north[1][3]) / dbu
        bottom = (south[0][1] - core[1]) / dbu
        record(top >= MINIMUM_EDGE_MARGIN_UM and bottom >= MINIMUM_EDGE_MARGIN_UM, "column margins",
               f"{top:.2f} um below the core's north edge, {bottom:.2f} um above its south edge")
        backs = [(north[0][1] - middle[1][3]) / dbu, (middle[0][1] - south[1][3]) / dbu]
        record(min(backs) >= MINIMUM_BACK_GAP_UM, "pair order and gaps",
               f"north, middle, south with {backs[0]:.2f} and {backs[1]:.2f} um between backs")
        column = (min(b[0] for p in pairs for b in p), south[0][1], max(b[2] for p in pairs for b in p), north[1][3])
        record(not overlaps(column, keepout), "column clear of keep-out",
               f"column east edge {column[2] / dbu:.2f} um, keep-out west edge {keepout[0] / dbu:.2f} um")


def check_layers(block, settings_path):
    with open(settings_path) as settings:
        text = settings.read()
    found = {}
    for key in ("min_routing_layer", "max_routing_layer"):
        match = re.search(rf"^set {key} (\S+)$", text, re.MULTILINE)
        found[key] = match.group(1) if match else None
    low = found["min_routing_layer"]
    high = found["max_routing_layer"]
    legal = (low in SIGNAL_LAYERS and high in SIGNAL_LAYERS
             and SIGNAL_LAYERS.index(low) <= SIGNAL_LAYERS.index(high))
    record(legal, "signal layers in settings", f"{low} to {high}, allowed {SIGNAL_LAYERS[0]} to {SIGNAL_LAYERS[-1]}")

    tech = block.getDataBase().getTech()
    top = tech.findRoutingLayer(block.getMaxRoutingLayer())
    record(top is not None and top.getName() in SIGNAL_LAYERS, "signal layers in database",
           f"top routing layer {top.getName() if top else 'unset'}")

    high_wires = set()
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            continue
        layers = []
        wire = net.getWire()
        if wire is not None:
            for shape in wire_shapes(wire):
                if shape.isVia():
                    via = shape.getTechVia()
                    layers.append(via.getTopLayer() if via is not None else None)
                else:
                    layers.append(shape.getTechLayer())
        for swire in net.getSWires():
            for shape in swire.getWires():
                if shape.isVia():
                    via = shape.getTechVia() or shape.getBlockVia()
                    layers.append(via.getTopLayer() if via is not None else None)
                else:
                    layers.append(shape.getTechLayer())
        if any(layer is not None and layer.getRoutingLevel() > 0 and layer.getName() not in SIGNAL_LAYERS
               for layer in layers):
            high_wires.add(net.getName())
    record(not high_wires, "signal wires", f"{len(high_wires)} nets above Metal5 {sorted(high_wires)[:5]}")

    # a chip port sits on the bond pad of its own I/O cell, which is drawn in
    # TopMetal2; any other port pin above Metal5 would be a signal there
    on_pads = 0
    stray = []
    for bterm in block.getBTerms():
        net = bterm.getNet()
        pads = [iterm.getInst().getBBox() for iterm in (net.getITerms() if net else [])
                if iterm.getInst().getMaster().isPad() or iterm.getInst().getMaster().getType().startswith("COVER")]
        for pin in bterm.getBPins():
            for box in pin.getBoxes():
                layer = box.getTechLayer()
                if layer is None or layer.getRoutingLevel() == 0 or layer.getName() in SIGNAL_LAYERS:
                    continue
                if any(pad.xMin() <= box.xMin() and box.xMax() <= pad.xMax()
                       and pad.yMin() <= box.yMin() and box.yMax() <= pad.yMax() for pad in pads):
                    on_pads += 1
                else:
                    stray.append(f"{bterm.getName()} on {layer.getName()}")
    record(not stray, "port pins",
           f"{on_pads} pins above Metal5 on their own bond pads, {len(stray)} elsewhere {stray[:3]}")


def tied_off(iterm):
    net = iterm.getNet() if iterm is not None else None
    if net is None:
        return True
    drivers = [it.getInst().getMaster().getName() for it in net.getITerms() if it.isOutputSignal()]
    return any(name.startswith("sg13g2_tie") for name in drivers)


def next_scan_cells(net, seen):
    # scan cells reached from a net through buffers, delay cells, inverters
    # and lock-up latches that the flow put into the chain
    found = []
    frontier = [net]
    visited = set()
    for _ in range(REPEATER_DEPTH):
        following = []
        for current in frontier:
            if current is None or current.getName() in visited:
                continue
            visited.add(current.getName())
            for iterm in current.getITerms():
                inst = iterm.getInst()
                master = inst.getMaster().getName()
                if inst.getName() in seen or not iterm.isInputSignal():
                    continue
                if iterm.getMTerm().getName() == "SCD":
                    found.append(inst)
                elif any(kind in master for kind in REPEATERS) or (
                        LOCKUP_MASTER in master and iterm.getMTerm().getName() == "D"):
                    following.extend(it.getNet() for it in inst.getITerms() if it.isOutputSignal())
        frontier = following
    return found


def check_chains(block):
    # a scan cell whose enable is tied off, such as the SPI arming flop, is
    # used for its set and reset and belongs to no chain
    scan_flops = [inst for inst in block.getInsts()
                  if inst.findITerm("SCD") is not None and not tied_off(inst.findITerm("SCE"))]
    self_fed = 0
    for inst in scan_flops:
        scan_in = inst.findITerm("SCD").getNet()
        outputs = [inst.findITerm(pin).getNet() for pin in ("Q", "Q_N") if inst.findITerm(pin)]
        if scan_in is not None and scan_in.getName() in [net.getName() for net in outputs if net]:
            self_fed += 1

    chains = []
    for index in range(2):
        port = block.findBTerm(f"scan_in[{index}]")
        length = 0
        if port is not None:
            pad = [it.getInst() for it in port.getNet().getITerms() if it.getInst().getMaster().isPad()]
            net = pad[0].findITerm("p2c").getNet() if pad else None
            seen = set()
            while net is not None:
                following = next_scan_cells(net, seen)
                if len(following) != 1:
                    break
                flop = following[0]
                seen.add(flop.getName())
                length += 1
                net = flop.findITerm("Q").getNet()
        chains.append(length)

    if self_fed == len(scan_flops) and not any(chains):
        print(f"NOT CHECKED scan chains: not stitched yet, all {self_fed} scan flops shift their own output")
        return
    longest = max(chains)
    balanced = longest > 0 and (longest - min(chains)) <= CHAIN_BALANCE * longest
    covered = sum(chains) == len(scan_flops)
    record(balanced and covered, "scan chains",
           f"lengths {chains}, {sum(chains)} of {len(scan_flops)} scan flops, balance within {CHAIN_BALANCE:.0%}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True)
    parser.add_argument("--pad-map", required=True)
    parser.add_argument("--settings", required=True)
    args = parser.parse_args()

    db = odb.dbDatabase.create()
    odb.read_db(db, args.odb)
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    core = box_of(block.getCoreArea())
    die = box_of(block.getDieArea())

    check_utilization(block, dbu, core, die)
    keepout = check_keepout(block, dbu, core)
    check_pads(block, dbu, die, args.pad_map, keepout)
    check_macros(block, dbu, core, keepout)
    check_layers(block, args.settings)
    check_chains(block)

    passed = sum(results)
    failed = len(results) - passed
    print(f"{passed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


main()
