import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

import klayout.db as db

PLATFORM = Path(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
KIT_KLAYOUT = Path(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.tech", "klayout")
LEFS = ["sg13g2_tech.lef", "sg13g2_stdcell.lef", "sg13g2_io.lef", "bondpad_70x70.lef",
        "RM_IHPSG13_1P_256x48_c2_bm_bist.lef"]
GDS = ["sg13g2_stdcell.gds", "sg13g2_io.gds", "bondpad_70x70.gds", "RM_IHPSG13_1P_256x48_c2_bm_bist.gds"]

# the SRAM's GDS holds empty placeholder cells of its bit kit
EMPTY_ALLOWED = re.compile(r"RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)")


def stream(def_path, top_name, out_path):
    technology = db.Technology()
    technology.load(str(PLATFORM / "sg13g2.lyt"))
    options = technology.load_layout_options
    config = options.lefdef_config
    # absolute paths, because the .lyt counts relative ones from the DEF's folder
    # and a DEF streamed from elsewhere would lose its vias with only a warning
    config.lef_files = [str(PLATFORM / "lef" / name) for name in LEFS]
    config.map_file = str(PLATFORM / "sg13g2.map")
    options.lefdef_config = config

    layout = db.Layout()
    layout.read(str(def_path), options)
    top = layout.cell(top_name)
    if top is None:
        sys.exit(f"{def_path} has no cell {top_name}")

    # cell views from the DEF's LEF abstracts give way to the cells' layouts
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
            cell.clear()
    for name in GDS:
        layout.read(str(PLATFORM / "gds" / name))

    merged = db.Layout()
    merged.dbu = layout.dbu
    merged.create_cell(top_name).copy_tree(layout.cell(top_name))

    errors = 0
    for cell in merged.each_cell():
        if cell.is_empty() and not EMPTY_ALLOWED.match(cell.name):
            print(f"cell {cell.name} has no layout")
            errors += 1
        if cell.name != top_name and cell.parent_cells() == 0:
            print(f"cell {cell.name} is not placed")
            errors += 1
    if errors:
        sys.exit(f"{errors} problems in the stream of {def_path}")
    merged.write(str(out_path))
    die = re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", Path(def_path).read_text())
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", Path(def_path).read_text())
    if not die or not units:
        sys.exit(f"{def_path} has no DIEAREA or UNITS")
    scale = 1.0 / int(units.group(1))
    return db.DBox(*(int(value) * scale for value in die.groups()))


def check_seal(path, die):
    layout = db.Layout()
    layout.read(str(path))
    seal = db.Region(layout.top_cell().begin_shapes_rec(layout.layer(39, 0))).bbox().to_dtype(layout.dbu)
    if seal.empty() or not seal.inside(die) or seal.width() < die.width() - 100 or seal.height() < die.height() - 100:
        sys.exit(f"seal ring {seal} does not follow the die {die}")


def kit_script(script, arguments, inputs, log_path):
    environment = dict(os.environ, PDK="ihp-sg13g2", KLAYOUT_PATH=str(KIT_KLAYOUT))
    command = ["klayout", "-n", "sg13g2", "-zz", "-r", str(KIT_KLAYOUT / "tech" / "scripts" / script)]
    for key, value in arguments.items():
        command += ["-rd", key if value is None else f"{key}={value}"]
    command += inputs
    with open(log_path, "w") as log:
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, env=environment)
    if result.returncode != 0:
        sys.exit(f"{script} failed, see {log_path}")


# the seal ring and the fill come as cells of their own, and are flattened
# into the top cell so that the design's own cells stay as the database has them
def flatten_extras(in_path, top_name, design_cells, out_path):
    layout = db.Layout()
    layout.read(str(in_path))
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [top_name]:
        sys.exit(f"{in_path} has top cells {tops}, expected only {top_name}")
    top = layout.cell(top_name)
    extras = [cell.cell_index() for cell in layout.each_cell()
              if cell.name not in design_cells and cell.cell_index() != top.cell_index()]
    for layer in layout.layer_indexes():
        shapes = top.begin_shapes_rec(layer)
        shapes.unselect_all_cells()
        shapes.select_cells(extras)
        top.shapes(layer).insert(shapes)
    extra_set = set(extras)
    flattened = sum(1 for instance in top.each_inst() if instance.cell_index in extra_set)
    layout.delete_cells(extras)
    layout.cleanup()
    options = db.SaveLayoutOptions()
    options.write_context_info = False
    layout.write(str(out_path), options)
    return flattened


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--work", required=True)
    args = parser.parse_args()

    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    streamed = work / "streamed.gds"
    box = stream(args.def_path, args.top, streamed)
    reference = db.Layout()
    reference.read(str(streamed))
    design_cells = {cell.name for cell in reference.each_cell()}
    print(f"streamed {len(design_cells)} cells, die {box.width():.2f} x {box.height():.2f} um")

    # the seal ring's PCell takes its length along x, so width and height change places
    sealed = work / "sealed.gds"
    kit_script("sealring.py", {"width": box.height(), "height": box.width(), "input": streamed,
                               "output": sealed, "offset_x": box.left, "offset_y": box.bottom},
               [], work / "sealring.log")
    check_seal(sealed, box)

    # the kit's Activ and GatPoly fill ran for over 12 minutes at 12 GB on this
    # die without finishing, so the kit fills the metals and fill_activ.py the rest
    metal_filled = work / "metal_filled.gds"
    kit_script("filler.py", {"output_file": metal_filled, "no_activ": None}, [str(sealed)], work / "filler.log")
    filled = work / "filled.gds"
    with open(work / "fill_activ.log", "w") as log:
        result = subprocess.run([sys.executable, str(Path(__file__).parent / "fill_activ.py"), "--in", str(metal_filled),
                                 "--out", str(filled), "--outline", "sg13g2_[a-z]", "--outline", "RM_IHPSG13"],
                                stdout=log, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        sys.exit(f"fill_activ.py failed, see {work / 'fill_activ.log'}")
    print((work / "fill_activ.log").read_text().strip())

    dense = work / "dense.gds"
    with open(work / "fill_metal.log", "w") as log:
        result = subprocess.run([sys.executable, str(Path(__file__).parent / "fill_metal.py"), "--in", str(filled),
                                 "--out", str(dense), "--layer", "10", "--layer", "30", "--layer", "50", "--outline", "RM_IHPSG13"],
                                stdout=log, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        sys.exit(f"fill_metal.py failed, see {work / 'fill_metal.log'}")
    print((work / "fill_metal.log").read_text().strip())

    flattened = flatten_extras(dense, args.top, design_cells, args.out)
    print(f"flattened {flattened} seal ring and fill instances into {args.top}, wrote {args.out}")


if __name__ == "__main__":
    main()
