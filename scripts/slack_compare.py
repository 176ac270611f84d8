import argparse
import sys


def signoff_slacks(path, side):
    slacks = {}
    with open(path) as table:
        for line in table:
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "slack" or fields[1] != side:
                continue
            value = float(fields[4])
            if fields[5] not in slacks or value < slacks[fields[5]][0]:
                slacks[fields[5]] = (value, fields[6])
    if not slacks:
        sys.exit(f"no {side} slack lines in {path}")
    return slacks


def flow_slacks(path, side):
    slacks = {}
    with open(path) as table:
        for line in table:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == side:
                value = float(fields[1])
                if fields[2] not in slacks or value < slacks[fields[2]][0]:
                    slacks[fields[2]] = (value, fields[3])
    if not slacks:
        sys.exit(f"no {side} slack lines in {path}")
    return slacks


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--flow", required=True, help="slack table of scripts/slack_compare.tcl")
    parser.add_argument("--signoff", required=True, help="sign-off's sta.tsv of the mode and corner")
    parser.add_argument("--side", choices=("max", "min"), required=True)
    parser.add_argument("--title", required=True)
    parser.add_argument("--count", type=int, default=5)
    args = parser.parse_args()

    signoff = signoff_slacks(args.signoff, args.side)
    flow = flow_slacks(args.flow, args.side)
    print(args.title)
    print()
    print("| Endpoint | Startpoint | Flow (ns) | Sign-off (ns) |")
    print("| --- | --- | --- | --- |")
    worst = sorted(signoff.items(), key=lambda item: item[1][0])[:args.count]
    for endpoint, (value, start) in worst:
        mine = f"{flow[endpoint][0]:+.3f}" if endpoint in flow else "not timed"
        print(f"| {endpoint} | {start} | {mine} | {value:+.3f} |")
    shared = [flow[end][0] - signoff[end][0] for end in signoff if end in flow]
    print()
    print(f"{len(shared)} endpoints in both, flow minus sign-off from {min(shared):+.4f} to {max(shared):+.4f} ns")


main()
