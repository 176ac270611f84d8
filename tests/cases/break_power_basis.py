import argparse
import re
import sys
from pathlib import Path

MACRO = "RM_IHPSG13_1P_256x48_c2_bm_bist"
KEPT = ["u_core.u_tsi_a.u_ram0", "u_core.u_tsi_a.u_ram1", "u_core.u_tsi_b.u_ram0", "u_core.u_tsi_b.u_ram1",
        "u_core.u_cm_bank0"]


# the macro Liberty without the A_CLK group of a read
def drop_read_group(text):
    clock = re.search(r"pin\s*\(\s*A_CLK\s*\)\s*\{", text)
    if clock is None:
        sys.exit("no pin(A_CLK) in the Liberty file")
    for group in re.finditer(r"internal_power\s*\(\s*\)\s*\{", text[clock.end():]):
        start = clock.end() + group.start()
        depth = 0
        for position in range(start, len(text)):
            if text[position] == "{":
                depth += 1
            elif text[position] == "}":
                depth -= 1
                if depth == 0:
                    break
        body = text[start:position + 1]
        when = re.search(r'when\s*:\s*"([^"]*)"', body)
        if when and re.sub(r"\s+", "", when.group(1)) == "A_MEN&!A_WEN&A_REN":
            return text[:start] + text[position + 1:]
    sys.exit("no read group under pin(A_CLK)")


# every clock edge of one instance in the last window of a kind, moved to deselected
def idle_counts(text, kind, instance, field):
    pattern = re.compile(rf"^(POWER_BASIS counts {kind} \d+ {re.escape(instance)} .*\b{field})((?: \d+){{8}})(.*)$",
                         re.MULTILINE)
    matches = list(pattern.finditer(text))
    if not matches:
        sys.exit(f"no {kind} counts of {instance} in the log")
    last = matches[-1]
    edges = sum(int(value) for value in last.group(2).split())
    idle = " " + " ".join([str(edges)] + ["0"] * 7)
    return text[:last.start()] + last.group(1) + idle + last.group(3) + text[last.end():]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--case", required=True,
                        choices=["liberty_no_read", "instances_missing", "log_cut", "macro_idle", "bist_idle"])
    parser.add_argument("--liberty")
    parser.add_argument("--log")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    out = Path(args.out)
    out.parent.mkdir(parents=True, exist_ok=True)

    if args.case == "liberty_no_read":
        out.write_text(drop_read_group(Path(args.liberty).read_text()))

    elif args.case == "instances_missing":
        # five of the six macros, with u_cm_bank1 left out
        rows = ["instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"]
        rows += [f"{name}.u_macro\t{MACRO}\t0.0\t0.0\t0.0\t0.0" for name in KEPT]
        out.write_text("\n".join(rows) + "\n")

    elif args.case == "log_cut":
        # the run stops just before the copy of its last mixed-order commit ends
        lines = Path(args.log).read_text().splitlines()
        last = max(index for index, line in enumerate(lines)
                   if re.match(r"^POWER_BASIS window commit \d+ class 3 ", line))
        out.write_text("\n".join(lines[:last]) + "\n")

    elif args.case == "macro_idle":
        out.write_text(idle_counts(Path(args.log).read_text(), "commit", "u_core.u_tsi_b.u_ram1", "clock"))

    elif args.case == "bist_idle":
        out.write_text(idle_counts(Path(args.log).read_text(), "bist", "u_core.u_cm_bank0", "bist_clock"))


if __name__ == "__main__":
    main()
