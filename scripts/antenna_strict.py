#!/usr/bin/env python3
"""Antenna check on the GDS with a diffusion counted only from the metal that
joins it.

The kit's antenna deck gives a gate's whole net the limit for a protected
gate as soon as any diffusion joins the net, even where only a higher metal
joins it, so the lower layers' wire that the gate carries alone while the
chip is processed goes unjudged. This check writes a stricter copy of the
deck at run time, in its output folder: each layer's area counts for a gate
unless a diffusion (a driver's or a diode's) joins the gate through that
layer and the layers below it, and every net is judged against the limit for
an unprotected gate. The copy reads the kit's rule values and layer table as
the deck does.

Each flagged gate is listed with its ratio and, where a DEF and the LEFs are
given, with the instance that holds it. A cumulative metal ratio over the
limit of 200 but not over 220 is listed and stands, because the copy is
stricter than the kit's rule, which does count a diffusion that only a
higher metal joins; the kit's own deck runs at sign-off with its limits
unchanged. A metal ratio above 220, any via, poly, contact or diode item,
and any run that cannot be read to the end, fails.
"""
import argparse
import os
import re
import subprocess
import sys
import xml.etree.ElementTree as ElementTree

# each substitution and how often it must apply to the kit's deck
SUBSTITUTIONS = [
    # no net counts as protected as a whole
    ("area(d) > 0.16 ? 1 : 0", "0", 1),
    # each layer's ratio sees the diffusion that joins the gate through it
    ("{ var =>", '{ "d" => diode, var =>', 1),
    ("area(#{var})", "area(d) > 0.16 ? 0 : area(#{var})", 1),
]
SCRIPT_DIR = re.compile(r"^ *script_dir = .*$", re.M)

# the cumulative ratio that each category judges
METAL_RATIO = {
    "Metal1": "m1_ratio", "Metal2": "sum_m1_m2", "Metal3": "sum_m1_m3", "Metal4": "sum_m1_m4",
    "Metal5": "sum_m1_m5", "TopMetal1": "sum_m1_tm1", "TopMetal2": "sum_m1_tm2",
}
VIA_RATIO = {
    "Via1": "sum_v1", "Via2": "sum_v1_v2", "Via3": "sum_v1_v3", "Via4": "sum_v1_v4",
    "TopVia1": "sum_v1_tv1", "TopVia2": "sum_v1_tv2",
}
# categories that the deck writes; Ant.e and Ant.f cannot fire in the copy
KNOWN = {"Ant.a", "Ant.c", "Ant.g", "Ant.h", "Ant.i"} \
    | {f"Ant.{rule}_{layer}" for rule in "be" for layer in METAL_RATIO} \
    | {f"Ant.{rule}_{via}" for rule in "df" for via in VIA_RATIO}

VALUE = re.compile(r"^\[#(\w+)\] float: (\S+)$")
POLYGON = re.compile(r"^polygon: \((.*)\)$")
LIMIT = re.compile(r"= ([0-9]+(?:\.[0-9]+)?)\.?$")


def report(passed, name, detail):
    print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}", flush=True)


def write_deck(kit_deck, out_dir):
    with open(kit_deck) as handle:
        text = handle.read()
    for old, new, count in SUBSTITUTIONS:
        found = text.count(old)
        if found != count:
            raise RuntimeError(f"the kit's deck has {found} of '{old}', {count} expected")
        text = text.replace(old, new)
    text, count = SCRIPT_DIR.subn(f"script_dir = '{os.path.dirname(os.path.abspath(kit_deck))}'", text)
    if count != 1:
        raise RuntimeError(f"the kit's deck sets script_dir {count} times, once expected")
    path = os.path.join(out_dir, "antenna_strict.drc")
    with open(path, "w") as handle:
        handle.write(text)
    return path


def read_sizes(lef_files):
    sizes = {}
    for path in lef_files:
        macro = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                    sizes[macro] = (float(words[1]), float(words[3].rstrip(";")))
    return sizes


def read_components(def_file, sizes):
    """Each placed instance as (name, master, x0, y0, x1, y1) in um."""
    with open(def_file) as handle:
        text = handle.read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not units or not section:
        raise RuntimeError(f"{def_file} has no units or no COMPONENTS section")
    dbu = float(units.group(1))
    components = []
    for entry in section.group(1).split(";"):
        words = entry.split()
        if len(words) < 3 or words[0] != "-":
            continue
        name, master = words[1], words[2]
        place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", entry)
        if not place or master not in sizes:
            continue
        width, height = sizes[master]
        if place.group(3) in ("E", "W", "FE", "FW"):
            width, height = height, width
        x, y = int(place.group(1)) / dbu, int(place.group(2)) / dbu
        components.append((name.replace("\\", ""), master, x, y, x + width, y + height))
    if not components:
        raise RuntimeError(f"{def_file} lists no placed instance of a known size")
    return components


def holder(components, x, y):
    """The instance whose outline holds the point; a macro loses to a cell."""
    found = [entry for entry in components if entry[2] <= x <= entry[4] and entry[3] <= y <= entry[5]]
    if not found:
        return "-"
    found.sort(key=lambda entry: (entry[4] - entry[2]) * (entry[5] - entry[3]))
    return f"{found[0][0]} ({found[0][1]})"


def read_items(lyrdb):
    tree = ElementTree.parse(lyrdb)
    root = tree.getroot()
    categories = {}
    for category in root.iter("category"):
        name = category.findtext("name")
        categories[name] = category.findtext("description") or ""
    items = []
    for item in root.iter("item"):
        category = (item.findtext("category") or "").strip("'")
        values = {}
        polygon = None
        for value in item.iter("value"):
            text = (value.text or "").strip()
            match = VALUE.match(text)
            if match:
                values[match.group(1)] = float(match.group(2))
                continue
            match = POLYGON.match(text)
            if match:
                polygon = [tuple(float(number) for number in point.split(","))
                           for point in match.group(1).split(";")]
                continue
            raise RuntimeError(f"{lyrdb}: unread value '{text}' in an item of {category}")
        items.append((category, item.findtext("cell"), polygon, values))
    return categories, items


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--allowance", type=float, default=220.0,
                        help="metal ratio that stands although it is over the limit")
    parser.add_argument("--def", dest="def_file", help="DEF of the top, to name the instance of a flagged gate")
    parser.add_argument("--lef", nargs="*", default=[], help="LEFs with the instances' sizes")
    parser.add_argument("--kit-deck", default=os.path.join(
        os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/antenna.drc"))
    args = parser.parse_args()

    # klayout resolves a relative path from the deck's folder
    args.out = os.path.abspath(args.out)
    args.gds = os.path.abspath(args.gds)
    os.makedirs(args.out, exist_ok=True)
    lyrdb = os.path.join(args.out, "antenna_strict.lyrdb")
    log = os.path.join(args.out, "antenna_strict.log")
    for path in (lyrdb, log):
        if os.path.exists(path):
            os.remove(path)
    try:
        if not os.path.isfile(args.gds):
            raise RuntimeError(f"no GDS {args.gds}")
        deck = write_deck(args.kit_deck, args.out)
        command = ["klayout", "-b", "-r", deck, "-rd", f"input={args.gds}", "-rd", f"topcell={args.top}",
                   "-rd", f"report={lyrdb}", "-rd", f"threads={args.threads}", "-rd", f"log={log}.deck"]
        with open(log, "w") as handle:
            status = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT).returncode
        if status != 0:
            raise RuntimeError(f"klayout stopped with exit {status}, log in {log}")
        with open(log) as handle:
            text = handle.read()
        if "Executing rule Ant.i" not in text:
            raise RuntimeError(f"the deck did not reach its last rule, log in {log}")
        if not os.path.isfile(lyrdb):
            raise RuntimeError(f"klayout wrote no report {lyrdb}")
        categories, items = read_items(lyrdb)
        missing = {f"Ant.b_{layer}" for layer in METAL_RATIO} - set(categories)
        if missing:
            raise RuntimeError(f"the report lacks the categories {sorted(missing)}")
        components = []
        if args.def_file:
            components = read_components(args.def_file, read_sizes(args.lef))
    except (OSError, RuntimeError, ElementTree.ParseError) as error:
        report(False, "antenna run", str(error))
        return 1

    # one row for each flagged gate, with the worst of its items: the
    # cumulative rules flag a gate once for each layer from the first one over
    gates = {}
    for category, cell, polygon, values in items:
        if category not in KNOWN:
            report(False, "antenna report", f"unknown category {category}")
            return 1
        rule, _, layer = category.partition("_")
        limit_match = LIMIT.search(categories.get(category, ""))
        if not limit_match:
            report(False, "antenna report", f"no limit in the description of {category}")
            return 1
        limit = float(limit_match.group(1))
        key = METAL_RATIO.get(layer) if rule == "Ant.b" else VIA_RATIO.get(layer) if rule == "Ant.d" else None
        ratio = values.get(key) if key else None
        if key and ratio is None:
            report(False, "antenna report", f"an item of {category} has no value {key}")
            return 1
        if not polygon:
            report(False, "antenna report", f"an item of {category} has no polygon")
            return 1
        stands = rule == "Ant.b" and ratio <= args.allowance
        gate = (cell, tuple(polygon))
        # a failing item outranks a standing one, and a higher ratio a lower
        rank = (not stands, ratio if ratio is not None else float("inf"))
        if gate not in gates or rank > gates[gate][0]:
            gates[gate] = (rank, category, ratio, limit, stands)

    rows = []
    for (cell, polygon), (_, category, ratio, limit, stands) in gates.items():
        xs = [point[0] for point in polygon]
        ys = [point[1] for point in polygon]
        x, y = (min(xs) + max(xs)) / 2, (min(ys) + max(ys)) / 2
        where = holder(components, x, y) if components and cell == args.top else "-"
        rows.append((category, cell, f"{x:.3f}", f"{y:.3f}", "-" if ratio is None else f"{ratio:.1f}",
                     f"{limit:g}", where, "stands" if stands else "fails"))
    rows.sort(key=lambda row: (row[7] != "fails", -float(row[4]) if row[4] != "-" else 0.0))
    failed = sum(row[7] == "fails" for row in rows)

    table = os.path.join(args.out, "antenna_strict.tsv")
    with open(table, "w") as handle:
        handle.write("category\tcell\tx_um\ty_um\tratio\tlimit\tinstance\tverdict\n")
        for row in rows:
            handle.write("\t".join(row) + "\n")
    for row in rows:
        print("  " + " ".join(row))
    worst = max((float(row[4]) for row in rows if row[0].startswith("Ant.b")), default=0.0)
    report(failed == 0, "antenna ratios",
           f"{len(rows)} gates flagged ({len(items)} items), {failed} fail, {len(rows) - failed} over the "
           f"limit stand within {args.allowance:g}, worst metal ratio {worst:.1f}; listed in {table}")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
