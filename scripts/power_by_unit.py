#!/usr/bin/env python3
"""Per-unit power from a sign-off power check's instances.tsv, side by side for several runs."""
import argparse
import csv
import re
import sys
from collections import defaultdict

# synthesis flattens the logic, so only registers, clock gates and macros keep
# their unit in the name; the rest is grouped by what the flow made of it
FLOW_GROUPS = [
    ("clock tree", re.compile(r"^(clkbuf_|clkload|clock_split_|leaf_split_|far_register_|macro_clock_|test_clock_|cts_|gate_delay_|ungated_delay_|gate_output_)")),
    ("pads", re.compile(r"^(u_pad|g_|IO_BOND_)")),
    ("hold and repair buffers", re.compile(r"^(hold|rebuffer|split|buffer|input|output|wire|place|load_slew|max_cap|max_length|fanout|clone|gate_clone|eco_|slow_edge_)")),
    ("spare cells", re.compile(r"^spare_")),
    ("scan lock-up latches", re.compile(r"^scan_lockup_")),
]


def group_of(instance, cell):
    name = instance.replace("\\", "")
    if cell.startswith("sg13g2_IOPad"):
        return "pads"
    if cell.startswith(("sg13g2_fill", "sg13g2_decap", "sg13g2_antenna", "sg13g2_tie")):
        return "fill, decap, ties"
    if cell.startswith("RM_"):
        return "macros"
    for label, pattern in FLOW_GROUPS:
        if pattern.match(name):
            return label
    parts = name.split(".")
    if len(parts) > 2 and parts[0] == "u_core":
        return ".".join(parts[:2])
    if len(parts) > 1 and parts[0] != "u_core":
        return parts[0]
    return "unnamed logic"


def read(path):
    totals = defaultdict(float)
    try:
        with open(path) as handle:
            rows = list(csv.DictReader(handle, delimiter="\t"))
    except OSError as error:
        sys.exit(f"FAIL cannot read {path}: {error}")
    if not rows or "total_w" not in rows[0]:
        sys.exit(f"FAIL {path} has no instance rows with total_w")
    for row in rows:
        totals[group_of(row["instance"], row["cell"])] += float(row["total_w"]) * 1e3
    return totals


parser = argparse.ArgumentParser()
parser.add_argument("runs", nargs="+", help="LABEL=instances.tsv")
args = parser.parse_args()

labels = []
tables = []
for run in args.runs:
    label, path = run.split("=", 1)
    labels.append(label)
    tables.append(read(path))

groups = sorted(set().union(*tables), key=lambda g: -max(t.get(g, 0.0) for t in tables))
width = max(len(g) for g in groups)
print(f"{'group':{width}}  " + "  ".join(f"{label:>10}" for label in labels))
for group in groups:
    print(f"{group:{width}}  " + "  ".join(f"{t.get(group, 0.0):10.3f}" for t in tables))
print(f"{'total':{width}}  " + "  ".join(f"{sum(t.values()):10.3f}" for t in tables))
