import argparse
import re
import sys

import odb

SIDES = ("west", "north", "east", "south")
COLUMNS = ["side", "site", "pad", "cell", "bond_x_um", "bond_y_um", "net"]


def box_of(shape):
    return (shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())


def centre(box):
    return ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)


def settings_value(path, key):
    with open(path) as settings:
        match = re.search(rf"^set {key} (\S+)$", settings.read(), re.MULTILINE)
    if not match:
        sys.exit(f"FAIL pad map: no {key} in {path}")
    return match.group(1)


def side_of(box, die):
    x, y = centre(box)
    distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
    return min(distances, key=distances.get)


def pad_net(pad, bond_pad):
    # a signal pad's pad pin carries its port, and a supply pad's bond pad its supply net
    for inst in (pad, bond_pad):
        if inst is None:
            continue
        pin = inst.findITerm("pad")
        if pin is not None and pin.getNet() is not None:
            return pin.getNet().getName()
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--rst", help="also write the table as reStructuredText")
    args = parser.parse_args()

    db = odb.dbDatabase.create()
    odb.read_db(db, args.odb)
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    die = box_of(block.getDieArea())
    sites_per_side = int(settings_value(args.settings, "pad_sites_per_side"))

    corners = []
    pads = []
    bond_pads = []
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getType() == "COVER":
            bond_pads.append(inst)
        elif master.isPad() and master.getType() == "PAD_SPACER" and master.getName().endswith("Corner"):
            corners.append(box_of(inst.getBBox()))
        elif master.isPad() and master.getType() != "PAD_SPACER":
            pads.append(inst)
    if len(corners) != 4:
        sys.exit(f"FAIL pad map: {len(corners)} corner cells")

    # each side's row runs between its two corner cells, north and south from
    # the west end and east and west from the south end
    west_x = min(box[2] for box in corners)
    east_x = max(box[0] for box in corners)
    south_y = min(box[3] for box in corners)
    north_y = max(box[1] for box in corners)
    rows = {"west": (south_y, north_y), "east": (south_y, north_y),
            "south": (west_x, east_x), "north": (west_x, east_x)}

    table = {}
    problems = []
    for pad in pads:
        box = box_of(pad.getBBox())
        side = side_of(box, die)
        start, end = rows[side]
        pitch = (end - start) / sites_per_side
        position = centre(box)[1 if side in ("west", "east") else 0]
        site = int((position - start) // pitch) + 1
        if not 1 <= site <= sites_per_side:
            problems.append(f"{pad.getName()} lies outside the {side} row")
            continue
        bond_pad = min(bond_pads, key=lambda bond: sum((a - b) ** 2 for a, b in
                                                       zip(centre(box_of(bond.getBBox())), centre(box))), default=None)
        bond_box = box_of(bond_pad.getBBox()) if bond_pad is not None else None
        if bond_box is None or side_of(bond_box, die) != side:
            problems.append(f"{pad.getName()} has no bond pad")
            continue
        bond_x, bond_y = centre(bond_box)
        bond_net = pad_net(bond_pad, None)
        if bond_net != pad_net(pad, bond_pad):
            problems.append(f"{pad.getName()} and its bond pad {bond_pad.getName()} are on different nets")
        if (side, site) in table:
            problems.append(f"{pad.getName()} and {table[(side, site)]['pad']} share {side} site {site}")
        table[(side, site)] = {
            "side": side, "site": site,
            "pad": pad.getName().replace("\\", ""),
            "cell": pad.getMaster().getName(),
            "bond_x_um": f"{bond_x / dbu:.2f}", "bond_y_um": f"{bond_y / dbu:.2f}",
            "net": pad_net(pad, bond_pad) or "?",
        }
        if table[(side, site)]["net"] == "?":
            problems.append(f"{pad.getName()} has no port or supply net on its pad")

    rows_out = []
    for side in SIDES:
        for site in range(1, sites_per_side + 1):
            empty = {"side": side, "site": site, **{key: "-" for key in COLUMNS[2:]}}
            rows_out.append(table.get((side, site), empty))

    with open(args.out, "w") as out:
        out.write("\t".join(COLUMNS) + "\n")
        for row in rows_out:
            out.write("\t".join(str(row[key]) for key in COLUMNS) + "\n")

    # rst table
    if args.rst:
        headings = ["Side", "Site", "Pad cell instance", "Cell", "Bond pad x (um)", "Bond pad y (um)", "Net"]
        # a lone hyphen would read as a bullet
        cells = [headings] + [["\\-" if row[key] == "-" else str(row[key]) for key in COLUMNS] for row in rows_out]
        widths = [max(len(line[number]) for line in cells) for number in range(len(COLUMNS))]
        rule = "  ".join("=" * width for width in widths)
        lines = [rule, "  ".join(text.ljust(width) for text, width in zip(headings, widths)).rstrip(), rule]
        lines += ["  ".join(text.ljust(width) for text, width in zip(line, widths)).rstrip() for line in cells[1:]]
        lines.append(rule)
        with open(args.rst, "w") as out:
            out.write("\n".join(lines) + "\n")

    used = sum(1 for row in rows_out if row["pad"] != "-")
    print(f"{len(rows_out)} sites, {used} pads, die {(die[2] - die[0]) / dbu:.0f} x {(die[3] - die[1]) / dbu:.0f} um, wrote {args.out}")
    for problem in problems:
        print(f"FAIL pad map: {problem}")
    if problems:
        sys.exit(1)


if __name__ == "__main__":
    main()
