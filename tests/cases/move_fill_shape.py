import argparse
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--gds", required=True)
parser.add_argument("--layer", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

layer, datatype = (int(value) for value in args.layer.split("/"))
layout = db.Layout()
layout.read(args.gds)
top = layout.top_cell()
shapes = top.shapes(layout.layer(layer, datatype))
first = next(iter(shapes.each()), None)
if first is None:
    sys.exit(f"{args.gds} has no shape on {args.layer} in its top cell")

# one fill shape moved by 1 um
first.transform(db.Trans(db.Point(int(round(1.0 / layout.dbu)), 0)))
layout.write(args.out)
print(f"moved one shape of {args.layer} to {first.bbox()}")
