import argparse
import json
import sys


def swap_pads(in_path, out_path):
    with open(in_path) as pad_map:
        lines = pad_map.readlines()
    signals = [index for index, line in enumerate(lines[1:], start=1)
               if line.split("\t")[2] not in ("-", "VDD", "VSS", "IOVDD", "IOVSS")]
    first, second = signals[0], signals[1]
    left = lines[first].rstrip("\n").split("\t")
    right = lines[second].rstrip("\n").split("\t")
    left[2:], right[2:] = right[2:], left[2:]
    lines[first] = "\t".join(left) + "\n"
    lines[second] = "\t".join(right) + "\n"
    with open(out_path, "w") as out:
        out.writelines(lines)
    print(f"swapped {left[2]} and {right[2]} on {left[0]} sites {left[1]} and {right[1]}")


def metal_in_keepout(gds_path, keepout_path, out_path):
    import klayout.db as db

    with open(keepout_path) as keepout_file:
        x1, y1, x2, y2 = json.load(keepout_file)["keepout_um"]
    layout = db.Layout()
    layout.read(gds_path)
    top = layout.top_cell()
    middle_x = (x1 + x2) / 2
    middle_y = (y1 + y2) / 2
    top.shapes(layout.layer(10, 0)).insert(db.DBox(middle_x, middle_y, middle_x + 10.0, middle_y + 0.5))
    options = db.SaveLayoutOptions()
    options.write_context_info = False
    layout.write(out_path, options)
    print(f"Metal2 drawing at {middle_x:.2f} {middle_y:.2f} um in {out_path}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--case", required=True, choices=["pads_swapped", "metal2_in_keepout"])
    parser.add_argument("--in", dest="in_path", required=True)
    parser.add_argument("--keepout")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    if args.case == "pads_swapped":
        swap_pads(args.in_path, args.out)
    elif args.keepout is None:
        sys.exit("metal2_in_keepout needs --keepout")
    else:
        metal_in_keepout(args.in_path, args.keepout, args.out)


if __name__ == "__main__":
    main()
