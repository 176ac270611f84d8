import argparse
import re
import sys

# write_timing_model relates a port that carries a generated clock to itself,
# with one arc for each edge, and Liberty readers drop such arcs (STA-1212);
# each is rewritten as one positive-unate arc from the clock's source port
GENERATED = re.compile(r"create_generated_clock\b.*?-source\s+\[get_ports\s+\{?(\S+?)\}?\].*?\[get_ports\s+\{?(\S+?)\}?\]\s*$")


def block_end(text, start):
    depth = 0
    for index in range(text.index("{", start), len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index + 1
    sys.exit("FAIL liberty: unbalanced braces")


def table(group, name):
    match = re.search(rf"^(\s*){name}\(\w+\) \{{.*?^\1\}}\n", group, re.MULTILINE | re.DOTALL)
    if not match:
        sys.exit(f"FAIL liberty: no {name} table in a forwarded clock arc")
    return match.group(0)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lib", required=True, help="rewritten in place")
    parser.add_argument("--sdc", required=True)
    args = parser.parse_args()

    forwarded = []
    with open(args.sdc) as sdc:
        for line in sdc:
            match = GENERATED.search(line.strip())
            if match:
                forwarded.append((match.group(2), match.group(1)))

    with open(args.lib) as lib:
        text = lib.read()
    for port, source in forwarded:
        start = text.find(f'pin("{port}") {{')
        if start < 0:
            sys.exit(f"FAIL liberty: no pin {port} in {args.lib}")
        end = block_end(text, start)
        pin = text[start:end]
        groups = {}
        last = 0
        for match in re.finditer(r"^(\s*)timing\(\) \{.*?^\1\}\n", pin, re.MULTILINE | re.DOTALL):
            group = match.group(0)
            related = re.search(r'related_pin : "([^"]+)"', group).group(1)
            kind = re.search(r"timing_type : (\w+)", group).group(1)
            if related != port:
                sys.exit(f"FAIL liberty: {port} has an arc from {related}, expected only arcs from itself")
            groups[kind] = group
            last = match.end()
        if set(groups) != {"rising_edge", "falling_edge"}:
            sys.exit(f"FAIL liberty: {port} has arcs {sorted(groups)}, expected rising_edge and falling_edge")
        indent = re.match(r"\s*", groups["rising_edge"]).group(0)
        arc = (f"{indent}timing() {{\n{indent}  related_pin : \"{source}\";\n"
               f"{indent}  timing_sense : positive_unate;\n{indent}  timing_type : combinational;\n"
               + table(groups["rising_edge"], "cell_rise") + table(groups["rising_edge"], "rise_transition")
               + table(groups["falling_edge"], "cell_fall") + table(groups["falling_edge"], "fall_transition")
               + f"{indent}}}\n")
        header = pin[:pin.index(groups["rising_edge"])]
        text = text[:start] + header + arc + pin[last:] + text[end:]
        print(f"{args.lib}: {port} timed as a combinational arc from {source}")

    with open(args.lib, "w") as lib:
        lib.write(text)


if __name__ == "__main__":
    main()
