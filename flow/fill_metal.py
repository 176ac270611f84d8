import argparse
import re
import sys

import klayout.db as db

# the kit's metal fill steps its squares 1.5 to 2 um apart, which leaves the
# logic channels between the macros, and the logic east of them, under the 25%
# window density of Metal2 to Metal4; a second pass puts 1 um squares 0.5 um
# apart into what is left
SQUARE = 1.0
PITCH = 1.5
FROM_METAL = 0.42
FROM_TRANS = 1.0
# macros are kept out whole, since the kit's pass leaves them as they are
FROM_CELL = 1.0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--in", dest="in_path", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--layer", type=int, action="append", required=True, help="GDS layer number of a metal")
    parser.add_argument("--outline", action="append", default=[],
                        help="pattern of cell names whose outline is kept out whole")
    parser.add_argument("--tile", type=float, default=250.0)
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.in_path)
    if len(layout.top_cells()) != 1:
        sys.exit(f"{args.in_path} has {len(layout.top_cells())} top cells")
    top = layout.top_cell()
    dbu = layout.dbu

    def um(value):
        return int(round(value / dbu))

    seal = db.Region(top.begin_shapes_rec(layout.layer(39, 0)))
    frame = seal.merged().holes()
    if frame.is_empty():
        sys.exit("no seal ring in the layout, so no fill frame")

    outlines = db.Region()
    for instance in top.each_inst():
        if any(re.match(pattern, instance.cell.name) for pattern in args.outline):
            outlines.insert(instance.bbox().enlarged(um(FROM_CELL), um(FROM_CELL)))
    outlines.merge()

    pitch = um(PITCH)
    step = um(args.tile) // pitch * pitch
    box = frame.bbox()
    for number in args.layer:
        square = layout.create_cell(f"METAL{number}_FILL")
        fill_layer = layout.layer(number, 22)
        square.shapes(fill_layer).insert(db.DBox(0, 0, SQUARE, SQUARE).to_itype(dbu))
        fill_box = db.Box(0, 0, pitch, pitch)
        added = 0
        for y in range(box.bottom // pitch * pitch, box.top, step):
            for x in range(box.left // pitch * pitch, box.right, step):
                tile = db.Box(x, y, x + step, y + step)
                reach = tile.enlarged(um(2.0), um(2.0))

                def shapes(layer_number, datatype):
                    return db.Region(top.begin_shapes_rec_touching(layout.layer(layer_number, datatype), reach))

                metal = shapes(number, 0) + shapes(number, 2) + shapes(number, 22)
                blocked = metal.sized(um(FROM_METAL))
                blocked += shapes(26, 0).sized(um(FROM_TRANS))
                blocked += shapes(number, 23) + shapes(number, 24) + shapes(160, 0)
                blocked += outlines & db.Region(reach)
                free = (frame & db.Region(tile)) - blocked
                if free.is_empty():
                    continue
                # the square sits in the lower left of its pitch, so neighbours stay 0.5 um apart
                before = free.area()
                top.fill_region(free, square.cell_index(), fill_box, db.Point(0, 0))
                added += before
        print(f"layer {number}: {added * dbu * dbu / 1e6:.3f} mm2 offered to fill")

    options = db.SaveLayoutOptions()
    options.write_context_info = False
    layout.write(args.out, options)


if __name__ == "__main__":
    main()
