import argparse
import json
import re
import sys

import odb

SUPPLY_NETS = ("VDD", "VSS")


def box_of(shape):
    return [shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()]


def microns(box, dbu):
    return [round(value / dbu, 3) for value in box]


def gap(a, b):
    dx = max(b[0] - a[2], a[0] - b[2], 0)
    dy = max(b[1] - a[3], a[1] - b[3], 0)
    return max(dx, dy) if min(dx, dy) == 0 else (dx * dx + dy * dy) ** 0.5


def settings_value(path, key):
    with open(path) as settings:
        match = re.search(rf"^set {key} (\S+)$", settings.read(), re.MULTILINE)
    if not match:
        sys.exit(f"FAIL keep-out: no {key} in {path}")
    return match.group(1)


def simple_table(headings, rows):
    cells = [headings] + rows
    widths = [max(len(line[number]) for line in cells) for number in range(len(headings))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(text.ljust(width) for text, width in zip(headings, widths)).rstrip(), rule]
    lines += ["  ".join(text.ljust(width) for text, width in zip(line, widths)).rstrip() for line in rows]
    return lines + [rule, ""]


def write_rst(path, result):
    def corner(box, first):
        return f"{box[first]:,.2f}, {box[first + 1]:,.2f}"

    areas = [["Keep-out", corner(result["keepout_um"], 0), corner(result["keepout_um"], 2)]]
    areas += [[f"Pad site {site['side']} {site['site']}", corner(site["box_um"], 0), corner(site["box_um"], 2)]
              for site in result["pad_sites"]]
    rings = [[ring["net"], ring["layer"], ring["direction"], corner(ring["box_um"], 0), corner(ring["box_um"], 2),
              f"{ring['width_um']:g}", f"{ring['gap_um']:g}"] for ring in result["rings"]]
    lines = simple_table(["Area", "Lower left (um)", "Upper right (um)"], areas)
    lines += simple_table(["Net", "Layer", "Direction", "Lower left (um)", "Upper right (um)", "Width (um)",
                           "Gap to square (um)"], rings)
    with open(path, "w") as out:
        out.write("\n".join(lines))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--rst", help="also write the tables as reStructuredText")
    args = parser.parse_args()

    db = odb.dbDatabase.create()
    odb.read_db(db, args.odb)
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    core = box_of(block.getCoreArea())
    die = box_of(block.getDieArea())

    # keep-out square
    corner_blockages = [box_of(b.getBBox()) for b in block.getBlockages()
                        if b.getBBox().xMax() == core[2] and b.getBBox().yMin() == core[1]]
    if len(corner_blockages) != 1:
        sys.exit(f"FAIL keep-out: {len(corner_blockages)} placement blockages on the core's south-east corner")
    keepout = corner_blockages[0]

    layers = sorted({o.getBBox().getTechLayer().getName() for o in block.getObstructions()
                     if box_of(o.getBBox()) == keepout},
                    key=lambda name: db.getTech().findLayer(name).getNumber())
    if not layers:
        sys.exit("FAIL keep-out: no routing obstruction on the keep-out square")

    # empty south sites
    corners = [box_of(inst.getBBox()) for inst in block.getInsts()
               if inst.getMaster().getType() == "PAD_SPACER" and inst.getMaster().getName().endswith("Corner")]
    south = sorted((box for box in corners if box[1] < (die[1] + die[3]) / 2), key=lambda box: box[0])
    if len(south) != 2:
        sys.exit(f"FAIL keep-out: {len(south)} corner cells on the south side")
    row_start = south[0][2]
    row_end = south[1][0]
    sites_per_side = int(settings_value(args.settings, "pad_sites_per_side"))
    pitch = (row_end - row_start) / sites_per_side
    occupied = set()
    for inst in block.getInsts():
        master = inst.getMaster()
        if not master.isPad() or master.getType() == "PAD_SPACER":
            continue
        box = box_of(inst.getBBox())
        if box[3] <= south[0][3] and box[1] >= south[0][1]:
            occupied.add(int(((box[0] + box[2]) / 2 - row_start) // pitch) + 1)
    empty = [site for site in range(1, sites_per_side + 1) if site not in occupied]

    # a site reaches from the bond pads' outer edge to the core side of the pad cells
    bond_pads = [box_of(inst.getBBox()) for inst in block.getInsts() if inst.getMaster().getType() == "COVER"]
    bottom = min((box[1] for box in bond_pads if box[3] <= south[0][1]), default=None)
    if bottom is None:
        sys.exit("FAIL keep-out: no bond pads on the south side")
    pad_sites = [{"side": "south", "site": site,
                  "box_um": microns([row_start + (site - 1) * pitch, bottom, row_start + site * pitch, south[0][3]], dbu)}
                 for site in empty]
    beside = [site["site"] for site in pad_sites
              if site["box_um"][0] < keepout[2] / dbu and site["box_um"][2] > keepout[0] / dbu]
    if len(pad_sites) != 2 or len(beside) != 2:
        sys.exit(f"FAIL keep-out: empty south sites {empty}, of which {beside} lie beside the square, expected two")

    # nearest core ring segments
    rings = []
    for name in SUPPLY_NETS:
        net = block.findNet(name)
        if net is None:
            sys.exit(f"FAIL keep-out: no net {name}")
        segments = [shape for swire in net.getSWires() for shape in swire.getWires()
                    if not shape.isVia() and shape.getWireShapeType() == "RING"]
        if not segments:
            sys.exit(f"FAIL keep-out: net {name} has no core ring")
        nearest = {}
        for shape in segments:
            layer = shape.getTechLayer().getName()
            distance = gap(box_of(shape), keepout)
            if layer not in nearest or distance < nearest[layer][0]:
                nearest[layer] = (distance, shape)
        for layer, (distance, shape) in sorted(nearest.items()):
            box = box_of(shape)
            rings.append({"net": name, "layer": layer,
                          "direction": "horizontal" if box[2] - box[0] > box[3] - box[1] else "vertical",
                          "box_um": microns(box, dbu), "width_um": round(min(box[2] - box[0], box[3] - box[1]) / dbu, 3),
                          "gap_um": round(distance / dbu, 3)})

    result = {
        "odb": args.odb,
        "die_um": microns(die, dbu),
        "core_um": microns(core, dbu),
        "keepout_um": microns(keepout, dbu),
        "blocked_layers": layers,
        "pad_sites": pad_sites,
        "rings": rings,
    }
    with open(args.out, "w") as out:
        json.dump(result, out, indent=2)
    if args.rst:
        write_rst(args.rst, result)
    print(f"keep-out {result['keepout_um']} um, blocked on {', '.join(layers)}")
    for site in pad_sites:
        print(f"empty pad site south {site['site']} {site['box_um']} um")
    for ring in rings:
        print(f"ring {ring['net']} {ring['layer']} {ring['direction']} {ring['box_um']} um, {ring['gap_um']} um from the square")


if __name__ == "__main__":
    main()
