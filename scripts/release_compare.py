#!/usr/bin/env python3
"""Compare a release rebuild's sign-off figures with the rows its commit recorded."""
import argparse
import csv
import json
import sys


def same(recorded, measured):
    # the record keeps six significant digits
    return float(f"{measured:.6g}") == float(recorded)


parser = argparse.ArgumentParser()
parser.add_argument("--recorded", required=True)
parser.add_argument("--report", action="append", required=True, help="LEVEL=report.json")
args = parser.parse_args()

rows = list(csv.DictReader(open(args.recorded)))
failed = 0
compared = 0

for item in args.report:
    level, path = item.split("=", 1)
    try:
        figures = json.load(open(path))["figures"]
    except (OSError, KeyError, ValueError) as error:
        print(f"FAIL {level}: cannot read {path}: {error}")
        failed += 1
        continue

    level_rows = [row for row in rows if row["name"] == level]
    if not level_rows:
        print(f"FAIL {level}: no recorded rows")
        failed += 1

    for row in level_rows:
        figure = row["figure"]
        compared += 1
        if figure not in figures:
            print(f"FAIL {level} {figure}: recorded {row['value']}, missing from the run")
            failed += 1
        elif not same(row["value"], figures[figure]):
            print(f"FAIL {level} {figure}: recorded {row['value']}, run {figures[figure]:.6g}")
            failed += 1
        else:
            print(f"pass {level} {figure}: {row['value']}")

print(f"{compared} figures compared, {failed} failed")
sys.exit(1 if failed or not compared else 0)
