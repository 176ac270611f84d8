import argparse
import math
import os
import re
import subprocess
import sys

import odb

SPARE_SHARE = 0.02
SPARE_REACH_UM = 150.0
SPARE_FLOP = "sg13g2_dfrbp_1"
DECAP_SHARE = 0.70

# spare gates are spare_CLUSTER_INDEX, each with tie cells spare_CLUSTER_INDEX_tie_PIN
SPARE_CELL = re.compile(r"^spare_(\d+)_\d+$")
SPARE_TIE = re.compile(r"^spare_\d+_\d+_tie_")
DECAP = re.compile(r"^sg13g2_decap_")
FILL = re.compile(r"^sg13g2_fill_")

# items taken from the floorplan check, which runs on the same database
FLOORPLAN_ITEMS = [
    "keep-out blockage",
    "keep-out routing blockages",
    "keep-out cells",
    "keep-out rows",
    "keep-out wires and straps",
    "signal wires",
    "port pins",
    "monitor sites",
    "die area",
] + [f"{kind} {side}" for side in ("west", "north", "east", "south") for kind in ("pads", "pad sites")]
FLOORPLAN_LINE = re.compile(r"^(PASS|FAIL) ([^:]+): (.*)$")
FLOORPLAN_OTHER = [
    re.compile(r"^cell area \d+ um2, macro area \d+ um2, core [\d.]+ x [\d.]+ um, die \d+ x \d+ um$"),
    re.compile(r"^NOT CHECKED [^:]+: .*$"),
    re.compile(r"^\d+ passed, \d+ failed$"),
]

results = []


def record(passed, name, detail):
    results.append(passed)
    print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}", flush=True)


def cannot_run(name, detail):
    record(False, name, f"cannot run: {detail}")


def area(master):
    return master.getWidth() * master.getHeight()


def centre(inst):
    box = inst.getBBox()
    return ((box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2)


def standard_cells(block):
    return [inst for inst in block.getInsts() if inst.getMaster().isCore() and inst.isPlaced()]


def is_logic(inst):
    return inst.getMaster().getType() == "CORE"


# logic cells, macros and pads; fill, decap, antenna diodes, pad fillers,
# corners, bond pads and the spares' own tie cells are not counted
def is_counted(inst):
    master = inst.getMaster()
    if SPARE_TIE.match(inst.getName()):
        return False
    if master.isBlock():
        return True
    if master.isPad():
        return master.getType() != "PAD_SPACER"
    return is_logic(inst)


# a spare that drives a net is logic now, and no longer a spare
def drives_a_net(inst):
    return any(iterm.isOutputSignal() and iterm.getNet() is not None for iterm in inst.getITerms())


def check_spares(block, dbu):
    cells = [inst for inst in standard_cells(block) if is_logic(inst)]
    used = [inst for inst in cells if SPARE_CELL.match(inst.getName()) and drives_a_net(inst)]
    spares = [inst for inst in cells if SPARE_CELL.match(inst.getName()) and not drives_a_net(inst)]
    ties = [inst for inst in cells if SPARE_TIE.match(inst.getName())]
    if not spares:
        cannot_run("spare cells", f"no placed cell matches {SPARE_CELL.pattern}")
        cannot_run("spare reach", "no spare cells")
        return
    # the flip-flops are left free for the tree builder
    loose = [inst.getName() for inst in spares + ties
             if not inst.isDoNotTouch() and inst.getMaster().getName() != SPARE_FLOP]
    record(not loose, "spare dont_touch",
           f"{len(loose)} of {len(spares)} spare cells and {len(ties)} tie cells without dont_touch {loose[:3]}")

    # one flip-flop in every cluster, free or used
    flop_clusters = {}
    for inst in spares + used:
        if inst.getMaster().getName() == SPARE_FLOP:
            cluster = SPARE_CELL.match(inst.getName()).group(1)
            flop_clusters[cluster] = flop_clusters.get(cluster, 0) + 1
    all_clusters = {SPARE_CELL.match(inst.getName()).group(1) for inst in spares + used}
    without = sorted(all_clusters - set(flop_clusters), key=int)
    free_flops = sum(1 for inst in spares if inst.getMaster().getName() == SPARE_FLOP)
    record(not without and all(count == 1 for count in flop_clusters.values()), "spare flip-flops",
           f"{free_flops} free and {sum(flop_clusters.values()) - free_flops} used {SPARE_FLOP} in "
           f"{len(all_clusters)} clusters, {len(without)} clusters without one {without[:5]}")

    counted = sum(1 for inst in block.getInsts() if is_counted(inst))
    clusters = {SPARE_CELL.match(inst.getName()).group(1) for inst in spares}
    share = len(spares) / counted
    record(share >= SPARE_SHARE, "spare count",
           f"{len(spares)} spare cells in {len(clusters)} clusters ({len(used)} more in use), "
           f"{100 * share:.2f}% of {counted} instances with the spares, target {100 * SPARE_SHARE:.0f}%")

    # centre to centre, every other logic cell against its nearest spare
    spare_points = [centre(inst) for inst in spares]
    spare_names = {inst.getName() for inst in spares}
    worst = (0.0, None)
    far = 0
    for inst in cells:
        if inst.getName() in spare_names or SPARE_TIE.match(inst.getName()):
            continue
        x, y = centre(inst)
        nearest = min(math.hypot(x - sx, y - sy) for sx, sy in spare_points) / dbu
        if nearest > SPARE_REACH_UM:
            far += 1
        if nearest > worst[0]:
            worst = (nearest, inst.getName())
    record(far == 0, "spare reach",
           f"{far} logic cells farther than {SPARE_REACH_UM:.0f} um from a spare, farthest "
           f"{worst[0]:.1f} um ({worst[1]})")


def check_decap(block, dbu):
    row_area = sum(row.getBBox().dx() * row.getBBox().dy() for row in block.getRows())
    if row_area == 0:
        cannot_run("decap", "no rows")
        return
    cells = standard_cells(block)
    decap_area = sum(area(inst.getMaster()) for inst in cells if DECAP.match(inst.getMaster().getName()))
    fill_area = sum(area(inst.getMaster()) for inst in cells if FILL.match(inst.getMaster().getName()))
    occupied = sum(area(inst.getMaster()) for inst in cells
                   if not DECAP.match(inst.getMaster().getName()) and not FILL.match(inst.getMaster().getName()))
    empty = row_area - occupied
    if decap_area == 0:
        cannot_run("decap", "no sg13g2_decap cells placed")
        return
    share = decap_area / empty
    um2 = dbu * dbu
    record(share >= DECAP_SHARE, "decap",
           f"{decap_area / um2:.0f} um2 of decap on {share:.1%} of the empty row area "
           f"({row_area / um2:.0f} um2 of rows less {occupied / um2:.0f} um2 of other cells; "
           f"{fill_area / um2:.0f} um2 of filler), target {DECAP_SHARE:.0%}")


def check_floorplan(args):
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "check_floorplan.py")
    command = ["openroad", "-no_init", "-no_splash", "-exit", "-python", script,
               "--odb", args.odb, "--pad-map", args.pad_map, "--settings", args.settings]
    try:
        finished = subprocess.run(command, capture_output=True, text=True, timeout=900)
    except (OSError, subprocess.TimeoutExpired) as error:
        cannot_run("floorplan check", str(error))
        return
    seen = {}
    others = []
    for line in finished.stdout.splitlines():
        match = FLOORPLAN_LINE.match(line)
        if match:
            if match.group(2) in FLOORPLAN_ITEMS:
                seen[match.group(2)] = (match.group(1) == "PASS", match.group(3))
            else:
                others.append(match.group(2))
        elif not any(pattern.match(line) for pattern in FLOORPLAN_OTHER):
            record(False, "floorplan check", f"unparsed line: {line.strip()}")
    error = finished.stderr.strip().splitlines()[-1] if finished.stderr.strip() else ""
    for name in FLOORPLAN_ITEMS:
        if name in seen:
            record(seen[name][0], name, seen[name][1])
        else:
            cannot_run(name, f"check_floorplan.py printed no such item (exit {finished.returncode}) {error}")
    print(f"floorplan items not taken here: {', '.join(others)}")
    if "Traceback" in finished.stderr:
        print(f"note: check_floorplan.py stopped after the items taken here with {error}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True)
    parser.add_argument("--pad-map", required=True)
    parser.add_argument("--settings", required=True)
    args = parser.parse_args()

    if not os.path.isfile(args.odb):
        cannot_run("database", f"missing {args.odb}")
    else:
        db = odb.dbDatabase.create()
        odb.read_db(db, args.odb)
        block = db.getChip().getBlock()
        dbu = block.getDbUnitsPerMicron()
        check_spares(block, dbu)
        check_decap(block, dbu)
        check_floorplan(args)

    passed = sum(results)
    failed = len(results) - passed
    print(f"targets: {passed} passed, {failed} failed")
    sys.exit(1 if failed or not passed else 0)


if __name__ == "__main__":
    main()
