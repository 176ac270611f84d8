import argparse
import json
import re
import sys
import xml.etree.ElementTree as ElementTree
from pathlib import Path

# density rules by description
DENSITY = re.compile(r"density|coverage", re.IGNORECASE)
NEAR_UM = 20.0


def marker_box(item):
    value = item.findtext("values/value") or ""
    numbers = [float(number) for number in re.findall(r"-?\d+(?:\.\d+)?", value.split(":", 1)[-1])]
    if len(numbers) < 2:
        return None
    return (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run-dir", required=True)
    parser.add_argument("--log", required=True, help="what run_drc.py printed")
    parser.add_argument("--keepout", required=True, help="JSON written by views_keepout.py")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    run_dir = Path(args.run_dir)
    problems = []
    text = Path(args.log).read_text(errors="replace") if Path(args.log).is_file() else ""
    if "Total DRC Run time" not in text:
        problems.append(f"{args.log} has no end of run")
    problems += [line.strip() for line in text.splitlines() if "generated an exception" in line]
    for log in sorted(run_dir.glob("*.log")):
        if log.name.startswith("drc_run_"):
            continue
        if "completed in" not in log.read_text(errors="replace"):
            problems.append(f"table log {log.name} did not complete")
    reports = sorted(run_dir.glob("*_full.lyrdb")) or sorted(run_dir.glob("*.lyrdb"))
    if len(reports) != 1:
        problems.append(f"{len(reports)} result databases in {run_dir}, expected one")
    if problems:
        for problem in problems:
            print(f"FAIL merge base DRC: {problem}")
        sys.exit(1)

    root = ElementTree.parse(reports[0]).getroot()
    descriptions = {}
    for category in root.iter("category"):
        name = category.findtext("name")
        if name:
            descriptions[name] = (category.findtext("description") or "").strip()
    with open(args.keepout) as keepout_file:
        x1, y1, x2, y2 = json.load(keepout_file)["keepout_um"]
    counts = {}
    near = {}
    items = root.find("items")
    for item in (items if items is not None else []):
        rule = (item.findtext("category") or "").strip("'")
        counts[rule] = counts.get(rule, 0) + 1
        box = marker_box(item)
        if box is None or (box[0] < x2 + NEAR_UM and box[2] > x1 - NEAR_UM and box[1] < y2 + NEAR_UM and box[3] > y1 - NEAR_UM):
            near[rule] = near.get(rule, 0) + 1
    seconds = re.search(r"Total DRC Run time: ([\d.]+) seconds", text).group(1)

    lines = [f"kit DRC of {reports[0].name}: {sum(counts.values())} markers in {len(counts)} rules, {float(seconds):.0f} s",
             f"rule\tmarkers\tnear_square\tdensity\tdescription"]
    for rule, count in sorted(counts.items()):
        description = descriptions.get(rule, "")
        lines.append(f"{rule}\t{count}\t{near.get(rule, 0)}\t{'yes' if DENSITY.search(description) else 'no'}\t{description}")
    density = [rule for rule in counts if DENSITY.search(descriptions.get(rule, ""))]
    other = [rule for rule in counts if rule not in density]
    lines.append(f"density rules below their limit: {', '.join(sorted(density)) or 'none'}")
    lines.append(f"other rules with markers: {', '.join(sorted(other)) or 'none'}")
    lines.append(f"rules with markers within {NEAR_UM:g} um of the square: {', '.join(sorted(near)) or 'none'}")
    for line in re.findall(r"^.*Density % = .*$", "\n".join(
            log.read_text(errors="replace") for log in run_dir.glob("*density*.log")), re.MULTILINE):
        lines.append(line.split(" : ", 1)[-1].strip())
    Path(args.out).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
