import argparse
import json
import os
import re
import sys
import xml.etree.ElementTree as ElementTree
from pathlib import Path

import klayout.db as db

RULE_NAMES = {"metal1": "M1", "metal2": "M2", "metal3": "M3", "metal4": "M4", "metal5": "M5",
              "topmetal1": "TM1", "topmetal2": "TM2"}
LAYER_NAMES = {"metal1": "Metal1", "metal2": "Metal2", "metal3": "Metal3", "metal4": "Metal4", "metal5": "Metal5",
               "topmetal1": "TopMetal1", "topmetal2": "TopMetal2"}


def fail(message):
    print(f"FAIL monitor density: {message}")
    sys.exit(1)


def deck_match(deck, pattern, what):
    match = re.search(pattern, deck, re.MULTILINE)
    if not match:
        fail(f"the kit's density deck has no {what}")
    return match


# rule values, window and layers as the kit's density deck reads them
def kit_deck(deck_dir):
    deck_file = deck_dir / "rule_decks" / "density.drc"
    default_file = deck_dir / "rule_decks" / "sg13g2_tech_default.json"
    for path in (deck_file, default_file):
        if not path.is_file():
            fail(f"{path} is missing")
    deck = deck_file.read_text()

    # run_drc.py hands the deck the kit's technology file, whose values
    # replace the defaults
    values = json.loads(default_file.read_text())["drc_rules"]
    tech_file = (deck_dir / "../../python/sg13g2_pycell_lib/sg13g2_tech_mod.json").resolve()
    if tech_file.is_file():
        values.update(json.loads(tech_file.read_text())["drc_rules"])

    def value(variable):
        key = deck_match(deck, rf"^\s*{variable} = drc_rules\['(\w+)'\]", f"'{variable} = drc_rules[...]'").group(1)
        if key not in values:
            fail(f"no value for {key} in the kit's rule files")
        return key, float(values[key])

    layers = {name: (int(layer), int(datatype))
              for name, layer, datatype in re.findall(r"^(\w+) = get_polygons\((\d+), (\d+)\)", deck, re.MULTILINE)}
    materials = {}
    for name in RULE_NAMES:
        match = deck_match(deck, rf"^{name} = (\w+)\.join\((\w+)\)\.not\((\w+)\)$", f"definition of {name}")
        for part in match.groups():
            if part not in layers:
                fail(f"{part} of {name} is not read from the layout in the deck")
        materials[name] = [layers[part] for part in match.groups()]

    # the window of MFil.h, stepped by a fraction of its size
    size_key, size = value("mfil_h_w")
    step = size * float(deck_match(deck, r"^\s*met_step = ([0-9.]+) \* met_size$", "metal window step").group(1))
    windowed = deck_match(deck, r"^\s*mets_lay = \[([^\]]+)\]", "list of windowed metals").group(1)
    windowed = [name.strip() for name in windowed.split(",")]
    minimum_key, window_minimum = value("mfil_h_val")
    maximum_key, window_maximum = value("mfil_k_val")

    # chip-wide minimum of each metal
    m1_key, m1_minimum = value("m1_j_val")
    mn_key, mn_minimum = value("mn_j_val")
    tm1_key, tm1_minimum = value("tm1_c_val")
    tm2_key, tm2_minimum = value("tm2_c_val")
    chip_minimum = {"metal1": m1_minimum, "metal2": mn_minimum, "metal3": mn_minimum, "metal4": mn_minimum,
                    "metal5": mn_minimum, "topmetal1": tm1_minimum, "topmetal2": tm2_minimum}
    for name in ("prboundary_drw", "edgeseal_bound"):
        if name not in layers:
            fail(f"the deck reads no {name}")
    print(f"kit deck {deck_file}: window {size_key} {size:g} um, step {step:g} um, "
          f"{minimum_key} {window_minimum:.0%}, {maximum_key} {window_maximum:.0%}, "
          f"{m1_key} {m1_minimum:.0%}, {mn_key} {mn_minimum:.0%}, {tm1_key} {tm1_minimum:.0%}, {tm2_key} {tm2_minimum:.0%}")
    return {"materials": materials, "size": size, "step": step, "windowed": windowed,
            "window_minimum": window_minimum, "window_maximum": window_maximum, "chip_minimum": chip_minimum,
            "boundaries": [layers["prboundary_drw"], layers["edgeseal_bound"]]}


# window positions of the deck's with_density_backup: the grid from the
# lower-left corner, one more row and column ending on the top and right
# edges, and the top-right corner; a window reaching past the chip is dropped
def window_boxes(chip, size, step):
    left, bottom, right, top = chip
    width, height = right - left, top - bottom
    count_x = max(1 + int((width - size) // step), 1)
    count_y = max(1 + int((height - size) // step), 1)
    starts = [(left + column * step, bottom + row * step) for column in range(count_x) for row in range(count_y)]
    top_row = height > size + (count_y - 1) * step
    right_column = width > size + (count_x - 1) * step
    top_y = bottom + max(height - size, 0)
    right_x = left + max(width - size, 0)
    if top_row:
        starts += [(left + column * step, top_y) for column in range(max(2, count_x))]
    if right_column:
        starts += [(right_x, bottom + row * step) for row in range(max(2, count_y))]
    if (top_row and width > size) or (right_column and height > size):
        starts += [(right_x, top_y), (right_x, top_y + step)]
    boxes = []
    for x, y in starts:
        box = (x, y, x + size, y + size)
        if box[0] >= left and box[1] >= bottom and box[2] <= right and box[3] <= top and box not in boxes:
            boxes.append(box)
    return boxes


def overlap(first, second):
    width = min(first[2], second[2]) - max(first[0], second[0])
    height = min(first[3], second[3]) - max(first[1], second[1])
    return max(width, 0) * max(height, 0)


# windows the deck marked, by rule: {(rule, box): layer area}
def deck_markers(path):
    markers = {}
    root = ElementTree.parse(path).getroot()
    for item in root.iter("item"):
        rule = (item.findtext("category") or "").strip("'")
        text = " ".join(value.text or "" for value in item.iter("value"))
        box = re.search(r"window_bbox_um\s*: \(([-0-9.]+),([-0-9.]+)\) - \(([-0-9.]+),([-0-9.]+)\)", text)
        area = re.search(r"layer_area_um2\s*: ([0-9.]+)", text)
        if box and area:
            markers[(rule, tuple(round(float(number), 3) for number in box.groups()))] = float(area.group(1))
    return markers


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True, help="the merge base")
    parser.add_argument("--keepout", required=True, help="JSON written by views_keepout.py")
    parser.add_argument("--deck", help="the kit's KLayout DRC folder, by default under $PDK_ROOT")
    parser.add_argument("--deck-report", help="the deck's result database on the same GDS, to compare with")
    parser.add_argument("--deck-log", help="the deck's density log on the same GDS, to compare with")
    parser.add_argument("--out", help="table of every window and layer")
    args = parser.parse_args()

    if args.deck:
        deck_dir = Path(args.deck)
    elif os.environ.get("PDK_ROOT"):
        deck_dir = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2/libs.tech/klayout/tech/drc"
    else:
        fail("PDK_ROOT is not set and no --deck given")
    kit = kit_deck(deck_dir)
    for path in (args.gds, args.keepout, args.deck_report, args.deck_log):
        if path and not Path(path).is_file():
            fail(f"{path} is missing")

    layout = db.Layout()
    layout.read(args.gds)
    top = layout.top_cell()
    dbu = layout.dbu
    um2 = dbu * dbu

    def region(layer, datatype):
        index = layout.find_layer(layer, datatype)
        return db.Region() if index is None else db.Region(top.begin_shapes_rec(index))

    def to_box(box):
        return db.Box(*(round(value / dbu) for value in box))

    # chip area as in the deck: prBoundary, else the seal ring boundary
    for boundary in kit["boundaries"]:
        chip_region = region(*boundary)
        if not chip_region.is_empty():
            break
    else:
        fail(f"{args.gds} has neither boundary layer {kit['boundaries']}")
    chip_region.merge()
    chip_area = chip_region.area() * um2
    chip_box = chip_region.bbox()
    chip = (chip_box.left * dbu, chip_box.bottom * dbu, chip_box.right * dbu, chip_box.top * dbu)

    with open(args.keepout) as keepout_file:
        square = tuple(json.load(keepout_file)["keepout_um"])
    square_area = overlap(square, square)
    windows = [box for box in window_boxes(chip, kit["size"], kit["step"]) if overlap(box, square) > 0]
    if not windows:
        fail(f"no window of the deck's stepping overlaps the square {square}")
    print(f"chip {chip} um, {chip_area:,.0f} um2, square {square} um, {square_area:,.0f} um2, "
          f"{len(windows)} windows overlap the square")

    rows = []
    summary = []
    below = {}
    for name, parts in kit["materials"].items():
        (drawn, filler, slit) = parts
        material = region(*drawn) + region(*filler) - region(*slit)
        material.merge()
        if material.is_empty():
            fail(f"{LAYER_NAMES[name]} ({drawn[0]}/{drawn[1]} and {filler[0]}/{filler[1]}) has no shapes in {args.gds}")
        inside = material.area(to_box(square)) * um2
        total = material.area() * um2
        chip_minimum = kit["chip_minimum"][name]
        chip_need = max(chip_minimum * chip_area - total, 0.0)
        rule = RULE_NAMES[name]
        worst = None
        if name in kit["windowed"]:
            for box in windows:
                window_area = (chip_region & db.Region(to_box(box))).area() * um2
                area = material.area(to_box(box)) * um2
                if area == 0:
                    fail(f"{LAYER_NAMES[name]} has no shapes in the window {box}")
                covered = overlap(box, square)
                need = max(kit["window_minimum"] * window_area - area, 0.0)
                room = kit["window_maximum"] * window_area - area
                coverage = need / covered
                rows.append((LAYER_NAMES[name], f"{rule}Fil.h", box, area / window_area, need, covered, coverage, room / covered))
                if area < kit["window_minimum"] * window_area:
                    below[(f"{rule}Fil.h", box)] = area
                if worst is None or (coverage, -area / window_area) > (worst[1], -worst[2]):
                    worst = (box, coverage, area / window_area, need)
        summary.append((LAYER_NAMES[name], rule, inside, worst, total / chip_area, chip_minimum, chip_need))

    print()
    print("Density windows of the deck that overlap the square")
    print(f"{'layer':<10} {'rule':<8} {'window (um)':<28} {'density':>8} {'short (um2)':>12} "
          f"{'overlap (um2)':>14} {'even cover':>11} {'most cover':>11}")
    for layer, rule, box, density, need, covered, coverage, room in rows:
        window = "({:g}, {:g})-({:g}, {:g})".format(*box)
        print(f"{layer:<10} {rule:<8} {window:<28} {density:>8.3%} {need:>12,.1f} {covered:>14,.1f} "
              f"{coverage:>11.2%} {min(room, 1.0):>11.2%}")

    print()
    print("Metal the square must carry, spread evenly over it")
    print(f"{'layer':<10} {'in square':>10} {'worst window (um)':<28} {'density':>8} {'area (um2)':>11} "
          f"{'of square':>10} {'chip':>8} {'chip min':>9} {'chip short':>11}")
    problems = 0
    out_lines = ["layer\tworst_window_um\twindow_density\tsquare_area_um2\tsquare_percent\tchip_density\tchip_minimum\tchip_short_um2"]
    for layer, rule, inside, worst, chip_density, chip_minimum, chip_need in summary:
        if worst:
            window = "({:g}, {:g})-({:g}, {:g})".format(*worst[0])
            needed = max(worst[1] * square_area, chip_need)
            percent = needed / square_area
            density = f"{worst[2]:.3%}"
        else:
            window, density = "none", "-"
            needed = chip_need
            percent = needed / square_area
        print(f"{layer:<10} {inside:>10,.1f} {window:<28} {density:>8} {needed:>11,.0f} {percent:>10.2%} "
              f"{chip_density:>8.2%} {chip_minimum:>9.0%} {chip_need:>11,.0f}")
        out_lines.append(f"{layer}\t{window}\t{density}\t{needed:.1f}\t{percent * 100:.2f}\t"
                         f"{chip_density * 100:.3f}\t{chip_minimum * 100:.0f}\t{chip_need:.1f}")
        if percent > 1.0:
            print(f"FAIL monitor density: {layer} needs more than the whole square")
            problems += 1
    if args.out:
        Path(args.out).write_text("\n".join(out_lines) + "\n")

    # the deck's own figures on the same GDS
    if args.deck_report:
        markers = {key: area for key, area in deck_markers(args.deck_report).items()
                   if key[0].endswith("Fil.h") and overlap(key[1], square) > 0}
        for key in sorted(set(markers) | set(below)):
            mine, theirs = below.get(key), markers.get(key)
            if mine is None or theirs is None or abs(mine - theirs) > 0.01:
                print(f"FAIL monitor density: {key[0]} window {key[1]} here {mine}, deck {theirs} um2")
                problems += 1
        print(f"CHECK {len(markers)} windows below the minimum in the deck's report, "
              f"{len(below)} here: " + ", ".join(f"{rule} {area:,.3f} um2" for (rule, _), area in sorted(below.items())))
    if args.deck_log:
        logged = dict(re.findall(r"(\w+)\s+Density % =\s*([0-9.]+)%", Path(args.deck_log).read_text(errors="replace")))
        for layer, rule, inside, worst, chip_density, chip_minimum, chip_need in summary:
            if layer not in logged or abs(float(logged[layer]) - chip_density * 100) > 0.006:
                print(f"FAIL monitor density: {layer} chip density {chip_density:.4%}, deck log {logged.get(layer)}%")
                problems += 1
        print(f"CHECK chip densities of {len(summary)} layers against the deck's log")
    if problems:
        fail(f"{problems} failures above")


if __name__ == "__main__":
    main()
