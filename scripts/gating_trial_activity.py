import argparse
import re
import sys
from pathlib import Path

SCALE = {"s": 1e9, "ms": 1e6, "us": 1e3, "ns": 1.0, "ps": 1e-3, "fs": 1e-6}


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def instance_pins(netlist):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", Path(netlist).read_text(), flags=re.DOTALL)
    pins = {}
    for master, name, body in re.findall(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, flags=re.DOTALL | re.MULTILINE):
        if master in ("module", "input", "output", "inout", "wire", "assign"):
            continue
        name = name.lstrip("\\")
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)", body):
            if net.strip():
                pins[f"{name}/{pin}"] = master
    return pins


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--vcd", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--scope", default="craterlet_tb.dut")
    parser.add_argument("--from-ns", type=float, required=True)
    parser.add_argument("--to-ns", type=float, required=True)
    parser.add_argument("--min-share", type=float, default=0.95)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    for path in (args.vcd, args.netlist):
        if not Path(path).is_file():
            fail(f"input: missing {path}")
    wanted = instance_pins(args.netlist)
    if not wanted:
        fail(f"netlist: no instance pin in {args.netlist}")

    # header: every variable below the design's scope is a cell pin, named
    # by the scopes under the design joined with dots and the variable
    scale = None
    scopes = []
    names = {}
    vcd = open(args.vcd)
    header = ""
    for line in vcd:
        header += line
        if "$enddefinitions" in line:
            break
        if "$end" not in line:
            continue
        words = header.split()
        header = ""
        if words[0] == "$timescale":
            match = re.match(r"^(\d+)(\w+)$", "".join(words[1:-1]))
            if match is None or match.group(2) not in SCALE:
                fail(f"vcd: timescale {' '.join(words[1:-1])} not read")
            scale = int(match.group(1)) * SCALE[match.group(2)]
        elif words[0] == "$scope":
            scopes.append(words[2])
        elif words[0] == "$upscope":
            scopes.pop()
        elif words[0] == "$var" and int(words[2]) == 1:
            path = ".".join(scopes)
            prefix = args.scope + "."
            at = path.find(prefix)
            if at >= 0 and (at == 0 or path[at - 1] == "."):
                key = f"{path[at + len(prefix):]}/{words[4].lstrip(chr(92))}"
                if key in wanted:
                    names.setdefault(words[3], []).append(key)
    else:
        fail("vcd: no $enddefinitions line")
    if scale is None:
        fail("vcd: no timescale")

    # changes: toggles between 0 and 1, and the time spent high
    start, end = args.from_ns, args.to_ns
    value = {}
    since = {}
    toggles = dict.fromkeys(names, 0)
    high = dict.fromkeys(names, 0.0)
    now = None
    first = None
    for line in vcd:
        if not line or line[0] in "$\n":
            continue
        if line[0] == "#":
            now = int(line[1:]) * scale
            first = now if first is None else first
            continue
        if line[0] in "01xzXZ":
            bit, code = line[0], line[1:].strip()
        elif line[0] in "bB":
            continue
        else:
            continue
        if code not in names or now is None:
            continue
        old = value.get(code)
        if old == "1":
            high[code] += max(0.0, min(now, end) - max(since[code], start))
        if old is not None and old in "01" and bit in "01" and bit != old and start < now <= end:
            toggles[code] += 1
        value[code] = bit
        since[code] = now
    vcd.close()

    if first is None:
        fail("vcd: no value changes")
    if first > start + 1.0:
        fail(f"window: the dump starts at {first:.3f} ns, after {start:.3f} ns")
    if now < end - 1.0:
        fail(f"window: the dump ends at {now:.3f} ns, before {end:.3f} ns")

    seconds = (end - start) * 1e-9
    activity = {}
    for code, keys in names.items():
        if value.get(code) not in ("0", "1"):
            continue
        if value[code] == "1":
            high[code] += max(0.0, end - max(since[code], start))
        for key in keys:
            activity[key] = (toggles[code] / seconds, high[code] / (end - start))

    missing = sorted(set(wanted) - set(activity))
    share = len(activity) / len(wanted)
    moving = sum(1 for density, _ in activity.values() if density > 0)
    print(f"{len(activity)} of {len(wanted)} netlist pins ({share:.1%}) have activity, {moving} of them toggle")
    for key in missing[:10]:
        print(f"no activity: {key} ({wanted[key]})")
    if share < args.min_share:
        fail(f"activity: {share:.1%} of the pins, below {args.min_share:.0%}")
    if moving < 0.05 * len(wanted):
        fail(f"activity: only {moving} pins toggle in the window")

    with open(args.out, "w") as out:
        out.write(f"set trial_window_ns {end - start:.6f}\n")
        for key, (density, duty) in sorted(activity.items()):
            out.write(f"set {{trial_activity({key})}} {{{density:.6g} {min(1.0, duty):.6g}}}\n")
    print(f"PASS activity: {len(activity)} pins written to {args.out}")


if __name__ == "__main__":
    main()
