import argparse
import os
import sys

import odb

HEADER = ["kind", "name", "master", "x0_um", "y0_um", "x1_um", "y1_um", "orient"]
KINDS = ["die", "core", "macro", "pad"]

results = []


def record(passed, name, detail):
    results.append(passed)
    print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}", flush=True)


def um(value, dbu):
    return f"{value / dbu:.3f}"


# macros, pad cells and bond pads; pad fillers and corners are left out
def kind_of(inst):
    master = inst.getMaster()
    if master.isBlock():
        return "macro"
    if master.isPad() and master.getType() != "PAD_SPACER":
        return "pad"
    if master.getType() == "COVER" and master.getName().startswith("bondpad_"):
        return "pad"
    return None


def floorplan_rows(block):
    dbu = block.getDbUnitsPerMicron()
    rows = []
    for kind, box in (("die", block.getDieArea()), ("core", block.getCoreArea())):
        rows.append([kind, "-", "-", um(box.xMin(), dbu), um(box.yMin(), dbu),
                     um(box.xMax(), dbu), um(box.yMax(), dbu), "-"])
    for inst in block.getInsts():
        kind = kind_of(inst)
        if kind is None:
            continue
        box = inst.getBBox()
        rows.append([kind, inst.getName(), inst.getMaster().getName(), um(box.xMin(), dbu), um(box.yMin(), dbu),
                     um(box.xMax(), dbu), um(box.yMax(), dbu), str(inst.getOrient())])
    return sorted(rows, key=lambda row: (KINDS.index(row[0]), row[1]))


def read_reference(path):
    rows = []
    with open(path) as text:
        lines = [line.rstrip("\n") for line in text if line.strip()]
    if not lines or not lines[0].startswith("#"):
        raise ValueError("the first line must name the generator and the source")
    lines = lines[1:]
    if not lines or lines[0].split("\t") != HEADER:
        raise ValueError(f"no header line {HEADER}")
    for number, line in enumerate(lines[1:], start=3):
        fields = line.split("\t")
        if len(fields) != len(HEADER) or fields[0] not in KINDS:
            raise ValueError(f"line {number} is not a floorplan row: {line}")
        rows.append(fields)
    return rows


def compare(kind, reference, current):
    wanted = {row[1]: row for row in reference if row[0] == kind}
    found = {row[1]: row for row in current if row[0] == kind}
    if not wanted:
        record(False, kind, "cannot run: the reference has no such rows")
        return
    missing = sorted(set(wanted) - set(found))
    extra = sorted(set(found) - set(wanted))
    changed = []
    for name in sorted(set(wanted) & set(found)):
        if wanted[name] != found[name]:
            old = wanted[name]
            new = found[name]
            changed.append(f"{name} {old[2]} ({old[3]}, {old[4]}) {old[7]} is now {new[2]} ({new[3]}, {new[4]}) {new[7]}")
    problems = len(missing) + len(extra) + len(changed)
    detail = f"{len(found)} of {len(wanted)} as in the reference"
    if problems:
        detail = (f"{len(changed)} moved, turned or changed {changed[:3]}, {len(missing)} missing {missing[:3]}, "
                  f"{len(extra)} not in the reference {extra[:3]}")
    record(problems == 0, kind, detail)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True)
    parser.add_argument("--reference", required=True)
    parser.add_argument("--write", action="store_true")
    parser.add_argument("--source", help="the database named in the reference's first line")
    args = parser.parse_args()

    if not os.path.isfile(args.odb):
        record(False, "database", f"cannot run: missing {args.odb}")
        sys.exit(1)
    db = odb.dbDatabase.create()
    odb.read_db(db, args.odb)
    block = db.getChip().getBlock()
    current = floorplan_rows(block)

    if args.write:
        if not args.source:
            parser.error("--write needs --source")
        with open(args.reference, "w") as text:
            text.write(f"# written by scripts/floorplan_reference.py --write from {args.source}\n")
            text.write("\t".join(HEADER) + "\n")
            for row in current:
                text.write("\t".join(row) + "\n")
        counts = {kind: sum(1 for row in current if row[0] == kind) for kind in KINDS}
        print(f"wrote {args.reference}: {counts}")
        return

    try:
        reference = read_reference(args.reference)
    except (OSError, ValueError) as error:
        record(False, "reference", f"cannot run: {args.reference}: {error}")
        sys.exit(1)
    for kind in KINDS:
        compare(kind, reference, current)

    passed = sum(results)
    failed = len(results) - passed
    print(f"floorplan against the reference: {passed} passed, {failed} failed")
    sys.exit(1 if failed or not passed else 0)


if __name__ == "__main__":
    main()
