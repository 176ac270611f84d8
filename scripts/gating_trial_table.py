import argparse
import sys
from pathlib import Path

DESIGNS = ("ungated", "gated")
STAGES = ("place", "cts")
CLOCKS = ("core_clk", "bus_clk", "line_clk", "spi_clk")
POWER = ("clock_mw", "sequential_mw", "combinational_mw", "logic_mw", "macro_mw", "pad_mw", "total_mw",
         "annotated_pct", "cells", "stdcell_area_um2")

# the flow's own slack reports of each stage: setup at the slow corner, hold at the fast one
SLACK = {
    "place": {"setup": "detail_place_slack.tsv"},
    "cts": {"setup": "cts_slack_slow.tsv", "hold": "cts_hold_fast.tsv"},
}


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def read_rows(path, header):
    if not path.is_file():
        fail(f"missing {path}")
    lines = path.read_text().splitlines()
    if not lines or lines[0].split("\t") != header:
        fail(f"{path}: header is not {header}")
    rows = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(header):
            fail(f"{path}:{number}: line not read: {line!r}")
        rows[fields[0]] = fields[1:]
    return rows


def number(path, text):
    if text == "-":
        return None
    try:
        return float(text)
    except ValueError:
        fail(f"{path}: {text!r} is not a number")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--trial", required=True, help="folder with DESIGN/power_STAGE.tsv")
    parser.add_argument("--reports", action="append", required=True, help="DESIGN=folder of the flow's reports")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    reports = dict(item.split("=", 1) for item in args.reports)
    if set(reports) != set(DESIGNS):
        fail(f"--reports must name {DESIGNS}, got {sorted(reports)}")

    figures = {}
    for design in DESIGNS:
        for stage in STAGES:
            path = Path(args.trial) / design / f"power_{stage}.tsv"
            rows = read_rows(path, ["figure", "value"])
            for figure in POWER:
                if figure not in rows:
                    fail(f"{path}: no {figure}")
                figures[(figure, stage, design)] = number(path, rows[figure][0])
            for side, name in SLACK[stage].items():
                path = Path(reports[design]) / name
                rows = read_rows(path, ["group", "wns_ns", "tns_ns", "failing_endpoints"])
                for clock in CLOCKS:
                    if clock not in rows:
                        fail(f"{path}: no {clock} row")
                    figures[(f"{side}_wns_ns.{clock}", stage, design)] = number(path, rows[clock][0])
                    if side == "setup":
                        figures[(f"setup_tns_ns.{clock}", stage, design)] = number(path, rows[clock][1])

    names = list(dict.fromkeys(figure for figure, _, _ in figures))
    with open(args.out, "w") as out:
        out.write("figure\tstage\tungated\tgated\tchange\n")
        for stage in STAGES:
            for figure in names:
                if (figure, stage, "gated") not in figures:
                    continue
                before, after = figures[(figure, stage, "ungated")], figures[(figure, stage, "gated")]
                show = ["-" if value is None else f"{value:.3f}" for value in (before, after)]
                change = "-" if before is None or after is None else f"{after - before:+.3f}"
                out.write(f"{figure}\t{stage}\t{show[0]}\t{show[1]}\t{change}\n")
    print(Path(args.out).read_text())


if __name__ == "__main__":
    main()
