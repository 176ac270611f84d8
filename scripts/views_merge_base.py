import argparse
import json
import sys
import time

import klayout.db as db

# fill layers
FILL_LAYERS = {
    (1, 22): "Activ fill",
    (5, 22): "GatPoly fill",
    (8, 22): "Metal1 fill",
    (10, 22): "Metal2 fill",
    (30, 22): "Metal3 fill",
    (50, 22): "Metal4 fill",
    (67, 22): "Metal5 fill",
    (126, 22): "TopMetal1 fill",
    (134, 22): "TopMetal2 fill",
}

# die outline markers, allowed when they enclose the square
OUTLINE_LAYERS = {(189, 4): "die area", (39, 4): "seal ring boundary"}


def inside_by_layer(layout, top, box):
    found = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        pair = (info.layer, info.datatype)
        shapes = top.begin_shapes_rec_overlapping(index, box)
        while not shapes.at_end():
            shape = shapes.shape().bbox().transformed(shapes.trans())
            if pair in OUTLINE_LAYERS and shape.contains(box.p1) and shape.contains(box.p2):
                kind = OUTLINE_LAYERS[pair]
            else:
                kind = FILL_LAYERS.get(pair, "not fill")
            entry = found.setdefault(pair, {"kind": kind, "shapes": 0, "cells": set(), "depth": 0})
            entry["shapes"] += 1
            entry["cells"].add(layout.cell(shapes.cell_index()).name)
            overlap = shape & box.enlarged(1, 1)
            entry["depth"] = max(entry["depth"], min(overlap.width(), overlap.height()))
            shapes.next()
    return found


def listing(found):
    return ", ".join(f"{layer}/{datatype} ({entry['shapes']})" for (layer, datatype), entry in sorted(found.items()))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--keepout", required=True, help="JSON written by views_keepout.py")
    parser.add_argument("--out", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    with open(args.keepout) as keepout_file:
        keepout = json.load(keepout_file)["keepout_um"]

    start = time.time()
    layout = db.Layout()
    layout.read(args.gds)
    if len(layout.top_cells()) != 1:
        sys.exit(f"FAIL merge base: {args.gds} has {len(layout.top_cells())} top cells")
    top = layout.top_cell()
    box = db.DBox(*keepout).to_itype(layout.dbu)
    # shapes that only touch the square's edge from outside do not count
    interior = box.enlarged(-1, -1)

    before = inside_by_layer(layout, top, interior)
    report = [f"square {keepout} um in {args.gds}", "layer\tdatatype\tkind\tshapes\tdeepest_um\tcells"]
    for (layer, datatype), entry in sorted(before.items()):
        cells = sorted(entry["cells"])
        named = ", ".join(cells[:6]) + (f" and {len(cells) - 6} more" if len(cells) > 6 else "")
        report.append(f"{layer}\t{datatype}\t{entry['kind']}\t{entry['shapes']}\t"
                      f"{entry['depth'] * layout.dbu:.3f}\t{named}")
    foreign = {pair: entry for pair, entry in before.items() if entry["kind"] == "not fill"}
    print("\n".join(report))

    # a fill shape that crosses the edge goes whole, so no sliver is left behind
    removed = 0
    for pair in FILL_LAYERS:
        index = layout.find_layer(*pair)
        if index is None:
            continue
        doomed = list(top.shapes(index).each_overlapping(interior))
        for shape in doomed:
            top.shapes(index).erase(shape)
        removed += len(doomed)

    left = {pair: entry for pair, entry in inside_by_layer(layout, top, interior).items()
            if entry["kind"] in FILL_LAYERS.values()}

    # the base is written even when the check fails, so that the shapes can be looked at
    options = db.SaveLayoutOptions()
    options.write_context_info = False
    layout.write(args.out, options)
    report.append(f"removed {removed} fill shapes, wrote {args.out} in {time.time() - start:.0f} s")
    failures = []
    if foreign:
        failures.append(f"shapes other than fill inside the keep-out: {listing(foreign)}")
    if left:
        failures.append(f"fill below the top cell is left inside the keep-out: {listing(left)}")
    verdict = [f"FAIL merge base: {failure}" for failure in failures]
    verdict = verdict or ["PASS merge base: only fill inside the keep-out, all of it removed"]
    with open(args.report, "w") as out:
        out.write("\n".join(report + verdict) + "\n")
    print("\n".join([report[-1]] + verdict))
    if failures:
        sys.exit(1)


if __name__ == "__main__":
    main()
