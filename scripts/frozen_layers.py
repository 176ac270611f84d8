import argparse
import sys

import klayout.db as db

# metal and via layers of the kit's GDS map (Metal1 to TopMetal2, Via1 to
# TopVia2), with every datatype: drawing, pin, text, fill and the rest
METAL_AND_VIA = {8, 10, 30, 50, 67, 126, 134, 19, 29, 49, 66, 125, 133}


def read(path):
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        sys.exit(f"FAIL frozen layers: cannot read {path}: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit(f"FAIL frozen layers: {path} has {len(tops)} top cells")
    return layout, tops[0]


def layers(layout):
    found = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        found[(info.layer, info.datatype)] = index
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    args = parser.parse_args()

    before, before_top = read(args.before)
    after, after_top = read(args.after)
    before_layers = layers(before)
    after_layers = layers(after)

    failures = 0
    compared = 0
    for key in sorted(set(before_layers) | set(after_layers)):
        shapes_before = db.Region()
        shapes_after = db.Region()
        if key in before_layers:
            shapes_before = db.Region(before_top.begin_shapes_rec(before_layers[key]))
        if key in after_layers:
            shapes_after = db.Region(after_top.begin_shapes_rec(after_layers[key]))
        difference = shapes_before ^ shapes_after

        # metal and via layers may change, and their change is only reported
        if key[0] in METAL_AND_VIA:
            if not difference.is_empty():
                area = difference.area() * before.dbu * before.dbu
                box = difference.bbox().to_dtype(before.dbu)
                print(f"metal layer {key[0]}/{key[1]}: {difference.count()} differing polygons, "
                      f"{area:.1f} um2, within {box}")
            continue
        compared += 1
        if difference.is_empty():
            print(f"layer {key[0]}/{key[1]}: {shapes_before.count()} shapes, equal")
            continue
        box = difference.bbox().to_dtype(before.dbu)
        print(f"FAIL layer {key[0]}/{key[1]}: {difference.count()} differing polygons within {box}")
        failures += 1

    if compared == 0:
        sys.exit("FAIL frozen layers: no base layer to compare")
    if failures:
        sys.exit(f"FAIL frozen layers: {failures} of {compared} base layers differ")
    print(f"PASS frozen layers: {compared} base layers equal")


if __name__ == "__main__":
    main()
