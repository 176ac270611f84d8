import argparse
import sys


# worst slack and its startpoint for each endpoint, from the rows that start
# with prefix and then the side
def worst_slacks(path, side, prefix, slack, endpoint, startpoint):
    slacks = {}
    with open(path) as table:
        for line in table:
            fields = line.rstrip("\n").split("\t")
            if fields[:len(prefix)] != prefix or fields[len(prefix)] != side:
                continue
            value = float(fields[slack])
            if fields[endpoint] not in slacks or value < slacks[fields[endpoint]][0]:
                slacks[fields[endpoint]] = (value, fields[startpoint])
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

    # sign-off's rows are: slack, side, check, ..., slack, endpoint, startpoint;
    # the flow's: side, slack, endpoint, startpoint
    signoff = worst_slacks(args.signoff, args.side, ["slack"], 4, 5, 6)
    flow = worst_slacks(args.flow, args.side, [], 1, 2, 3)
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
