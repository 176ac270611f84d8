import argparse
import hashlib
import json
import os
import re
import tomllib
from pathlib import Path

from kit_sim import Results, run_logged

MACRO = "RM_IHPSG13_1P_256x48_c2_bm_bist"
INSTANCES = [
    "u_core.u_tsi_a.u_ram0",
    "u_core.u_tsi_a.u_ram1",
    "u_core.u_tsi_b.u_ram0",
    "u_core.u_tsi_b.u_ram1",
    "u_core.u_cm_bank0",
    "u_core.u_cm_bank1",
]
HERE = Path(__file__).resolve().parent
MONITOR = HERE / "macro_access_monitor.sv"
CELLS = HERE / "macro_energy_cells.sv"
CLASS_MIXED = 3

# the sign-off bench's Verilator options, with the C++ split so that two
# jobs build it in about a minute at -O0 (15 minutes unsplit at -O1)
VERILATOR_FLAGS = [
    "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT",
    "-Wno-MODDUP", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY", "-DFUNCTIONAL", "-DUNIT_DELAY=",
    "--cc", "--main", "--exe", "-o", "bench", "--x-initial", "unique", "--x-assign", "unique",
    "--output-groups", "4", "--output-split-cfuncs", "1000",
]

# in the order that macro_access_monitor.sv prints them
PORT_PINS = ["A_ADDR", "A_DIN", "A_BM", "A_MEN", "A_WEN", "A_REN"]
BIST_PINS = ["A_BIST_ADDR", "A_BIST_DIN", "A_BIST_BM", "A_BIST_MEN", "A_BIST_WEN", "A_BIST_REN", "A_BIST_EN"]
PORTS = {
    "port": {"clock": "A_CLK", "enables": ("A_MEN", "A_WEN", "A_REN"), "pins": PORT_PINS},
    "bist": {"clock": "A_BIST_CLK", "enables": ("A_BIST_MEN", "A_BIST_WEN", "A_BIST_REN"), "pins": BIST_PINS},
}
ACCESSES = [
    ("read", (1, 0, 1)),
    ("write", (1, 1, 0)),
    ("read-write", (1, 1, 1)),
    ("enabled idle", (1, 0, 0)),
    ("deselected", (0, 0, 0)),
    ("deselected, WEN high", (0, 1, 0)),
    ("deselected, REN high", (0, 0, 1)),
    ("deselected, WEN and REN high", (0, 1, 1)),
]


def state_index(men, wen, ren):
    return 4 * men + 2 * wen + ren


# simulation

def load_design(path):
    with open(path) as handle:
        design = json.load(handle)
    bench = design["bench"]
    return {
        "files": design["files"],
        "inc": design.get("inc") or [],
        "bench_files": bench["files"],
        "bench_inc": bench.get("inc") or [],
        "bench_top": bench["top"],
        "period_ns": design["clocks"][0]["period_ns"],
    }


def macro_models(config_path):
    with open(config_path, "rb") as handle:
        config = tomllib.load(handle)
    for macro in config.get("macro", []):
        if macro.get("name") == MACRO and macro.get("model"):
            return [Path(os.path.expandvars(name)) for name in macro["model"]]
    for included in config.get("include", []):
        models = macro_models(included)
        if models:
            return models
    return []


def write_enables(list_path, header):
    names = []
    if list_path:
        for line in Path(list_path).read_text().splitlines():
            line = line.split("#")[0].strip()
            if not line:
                continue
            if not re.fullmatch(r"[A-Za-z_][\w.\[\]]*", line):
                raise ValueError(f"not a hierarchical name: {line}")
            names.append(line)
    lines = []
    if names:
        quoted = ", ".join(f'"{name}"' for name in names)
        lines += [f"`define POWER_BASIS_ENABLES {len(names)}",
                  f"string enable_name [{len(names)}] = '{{{quoted}}};",
                  f"logic [{len(names) - 1}:0] enable_level;"]
        lines += [f"assign enable_level[{index}] = craterlet_tb.{name};" for index, name in enumerate(names)]
    header.write_text("\n".join(lines) + "\n")
    return names


def simulate(args):
    results = Results("macro-energy simulation")
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    design = load_design(args.design)
    models = macro_models(args.config)
    if not models:
        results.cannot_run("macro model", f"no [[macro]] {MACRO} with a model in {args.config}")
        results.finish()
    sources = [CELLS] + models + [Path(name) for name in design["files"] + design["bench_files"]] + [MONITOR]
    missing = [str(path) for path in sources if not path.is_file()]
    if missing:
        results.cannot_run("sources", f"missing {', '.join(missing)}")
        results.finish()

    try:
        names = write_enables(args.enables, out / "power_basis_enables.svh")
    except (OSError, ValueError) as error:
        results.cannot_run("enables", str(error))
        results.finish()

    obj = out / "obj"
    command = ["verilator"] + VERILATOR_FLAGS + ["--Mdir", str(obj), "--top-module", design["bench_top"],
                                                  f"-I{out}"]
    command += [f"-I{name}" for name in design["inc"] + design["bench_inc"]]
    command += [str(path) for path in sources]

    # the build takes a minute, so it is skipped when nothing that goes into it changed
    digest = hashlib.sha256(" ".join(command).encode())
    for path in sources + [out / "power_basis_enables.svh"]:
        digest.update(path.read_bytes())
    stamp = obj / "inputs.sha256"
    bench = obj / "bench"
    if bench.is_file() and stamp.is_file() and stamp.read_text() == digest.hexdigest():
        results.record(True, "build", f"sources unchanged, {bench} reused")
    else:
        stamp.unlink(missing_ok=True)
        outcome = run_logged(command, out / "verilate.log", 900, results, "verilate")
        if outcome is None or outcome[0] != 0:
            if outcome is not None:
                results.record(False, "verilate", f"exit {outcome[0]}, log in {out / 'verilate.log'}")
            results.finish()
        build = ["make", "-s", "-C", str(obj), "-f", f"V{design['bench_top']}.mk", f"-j{args.threads}",
                 "OPT_FAST=-O0", "OPT_GLOBAL=-O0", "OBJCACHE="]
        outcome = run_logged(build, out / "compile.log", 2400, results, "compile")
        if outcome is None or outcome[0] != 0 or not bench.is_file():
            if outcome is not None:
                results.record(False, "compile", f"exit {outcome[0]}, log in {out / 'compile.log'}")
            results.finish()
        stamp.write_text(digest.hexdigest())
        results.record(True, "build", f"{len(sources)} files, {len(names)} enable signals, logs in {out}")

    for run in args.run:
        name, _, plusargs = run.partition("=")
        command = ["prlimit", "--stack=1000000000", str(bench), "+verilator+seed+1"] + plusargs.split()
        command.append(f"+period_ns={design['period_ns']}")
        log = out / f"run_{name}.log"
        outcome = run_logged(command, log, args.timeout, results, f"run {name}")
        if outcome is None:
            continue
        code, lines = outcome
        passed = code == 0 and "BENCH PASS" in lines and "BENCH FAIL" not in lines
        results.record(passed, f"run {name}", f"exit {code}, {'BENCH PASS' if passed else 'no BENCH PASS'}, log in {log}")
    results.finish()


# monitor output

class Window:
    def __init__(self, kind, index, klass, from_ns, to_ns, cycles):
        self.kind = kind
        self.index = index
        self.klass = klass
        self.from_ns = from_ns
        self.to_ns = to_ns
        self.cycles = cycles
        self.counts = {}
        self.enables = {}

    @property
    def seconds(self):
        return (self.to_ns - self.from_ns) * 1e-9


WINDOW_LINE = re.compile(r"^POWER_BASIS window (\w+) (\d+) class (\d+) from_ns ([\d.]+) to_ns ([\d.]+) cycles (\d+)$")
COUNTS_LINE = re.compile(r"^POWER_BASIS counts (\w+) (\d+) (\S+) clock((?: \d+){8}) bist_clock((?: \d+){8})"
                         r" port_toggles((?: \d+){24}) bist_toggles((?: \d+){28})$")
ENABLE_LINE = re.compile(r"^POWER_BASIS enable (\w+) (\d+) (\S+) (\d+)$")


def numbers(text):
    return [int(value) for value in text.split()]


def read_log(path):
    lines = Path(path).read_text().splitlines()
    windows = {}
    errors = []
    for line in lines:
        match = WINDOW_LINE.match(line)
        if match:
            key = (match.group(1), int(match.group(2)))
            windows[key] = Window(key[0], key[1], int(match.group(3)), float(match.group(4)),
                                  float(match.group(5)), int(match.group(6)))
            continue
        match = COUNTS_LINE.match(line)
        if match:
            window = windows.get((match.group(1), int(match.group(2))))
            if window is None:
                errors.append(f"counts before their window: {line[:80]}")
                continue
            port_toggles = numbers(match.group(6))
            bist_toggles = numbers(match.group(7))
            window.counts[match.group(3)] = {
                "port": {"clock": numbers(match.group(4)),
                         "toggles": [port_toggles[4 * i:4 * i + 4] for i in range(len(PORT_PINS))]},
                "bist": {"clock": numbers(match.group(5)),
                         "toggles": [bist_toggles[4 * i:4 * i + 4] for i in range(len(BIST_PINS))]},
            }
            continue
        match = ENABLE_LINE.match(line)
        if match:
            window = windows.get((match.group(1), int(match.group(2))))
            if window is not None:
                window.enables[match.group(3)] = int(match.group(4))
            continue
        if line.startswith("POWER_BASIS"):
            errors.append(line)
    passed = "BENCH PASS" in lines and "BENCH FAIL" not in lines
    return list(windows.values()), errors, passed


# Liberty

class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.complex = {}
        self.groups = []

    def find(self, kind, arg=None):
        return [group for group in self.groups if group.kind == kind and (arg is None or arg in group.args)]


def parse_liberty(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.DOTALL)
    text = re.sub(r"\\\r?\n", " ", text)
    position = 0
    length = len(text)
    word = re.compile(r"[A-Za-z_][\w.]*")

    def skip_blank(newlines=True):
        nonlocal position
        while position < length and text[position] in (" \t\r\n" if newlines else " \t\r"):
            position += 1

    def read_args():
        nonlocal position
        depth = 0
        start = position
        quoted = False
        while position < length:
            char = text[position]
            if char == '"':
                quoted = not quoted
            elif not quoted and char == "(":
                depth += 1
            elif not quoted and char == ")":
                depth -= 1
                if depth == 0:
                    position += 1
                    inner = text[start + 1:position - 1]
                    return [part.strip().strip('"').strip() for part in re.findall(r'"[^"]*"|[^,]+', inner)]
            position += 1
        raise ValueError("unbalanced parentheses")

    def read_body(group):
        nonlocal position
        while True:
            skip_blank()
            if position >= length:
                if group.kind != "":
                    raise ValueError(f"{group.kind} ({', '.join(group.args)}) is not closed")
                return
            if text[position] == "}":
                position += 1
                return
            if text[position] == ";":
                position += 1
                continue
            match = word.match(text, position)
            if not match:
                raise ValueError(f"unexpected text near: {text[position:position + 40]!r}")
            name = match.group(0)
            position = match.end()
            skip_blank(newlines=False)
            if position < length and text[position] == "(":
                args = read_args()
                skip_blank()
                if position < length and text[position] == "{":
                    position += 1
                    child = Group(name, args)
                    read_body(child)
                    group.groups.append(child)
                else:
                    group.complex.setdefault(name, []).append(args)
            elif position < length and text[position] == ":":
                # some of the kit's simple attributes end at the line, without a semicolon
                end = position + 1
                quoted = False
                while end < length and (quoted or text[end] not in ";\n}"):
                    if text[end] == '"':
                        quoted = not quoted
                    end += 1
                group.attributes[name] = text[position + 1:end].strip().strip('"').strip()
                position = end
            else:
                raise ValueError(f"no value for {name}")

    root = Group("", [])
    read_body(root)
    return root


# a Liberty when string: ! and ' negate, & and * and space are AND, | and +
# are OR, ^ is XOR
class Condition:
    def __init__(self, text):
        self.text = text
        self.tokens = re.findall(r"[A-Za-z_]\w*|[01]|[!'&*|+^()]", text)
        leftover = re.sub(r"[A-Za-z_]\w*|[01]|[!'&*|+^()\s]", "", text)
        if leftover:
            raise ValueError(f"cannot read when \"{text}\"")
        self.names = {token for token in self.tokens if re.match(r"[A-Za-z_]", token)}

    def holds(self, state):
        tokens = list(self.tokens)
        position = 0

        def peek():
            return tokens[position] if position < len(tokens) else None

        def take():
            nonlocal position
            position += 1
            return tokens[position - 1]

        def primary():
            token = take()
            if token == "!":
                value = not primary()
            elif token == "(":
                value = either()
                if take() != ")":
                    raise ValueError(f"unbalanced when \"{self.text}\"")
            elif token in ("0", "1"):
                value = token == "1"
            elif token in state:
                value = bool(state[token])
            else:
                raise ValueError(f"when \"{self.text}\" needs {token}")
            while peek() == "'":
                take()
                value = not value
            return value

        def both():
            value = primary()
            while peek() is not None and peek() not in ("|", "+", "^", ")"):
                if peek() in ("&", "*"):
                    take()
                value = primary() and value
            return value

        def either():
            value = both()
            while peek() in ("|", "+", "^"):
                operator = take()
                other = both()
                value = (value != other) if operator == "^" else (value or other)
            return value

        value = either()
        if position != len(tokens):
            raise ValueError(f"cannot read when \"{self.text}\"")
        return value


def scalar_value(group, name):
    tables = group.find(name)
    if not tables:
        return 0.0
    if len(tables) > 1 or tables[0].args[:1] != ["scalar"]:
        raise ValueError(f"{name} is not a single scalar table")
    values = tables[0].complex.get("values")
    if not values or len(values[0]) != 1:
        raise ValueError(f"{name} has no single value")
    return float(values[0][0])


def unit_scale(text, units):
    match = re.fullmatch(r"\s*([\d.eE+-]+)\s*([a-zA-Z]+)\s*", text)
    if not match or match.group(2) not in units:
        raise ValueError(f"unknown unit {text!r}")
    return float(match.group(1)) * units[match.group(2)]


class MacroLiberty:
    def __init__(self, path):
        self.path = path
        root = parse_liberty(Path(path).read_text())
        libraries = root.find("library")
        if len(libraries) != 1:
            raise ValueError("no single library group")
        library = libraries[0]
        cells = library.find("cell", MACRO)
        if len(cells) != 1:
            raise ValueError(f"no cell {MACRO}")
        self.cell = cells[0]

        capacitance = library.complex.get("capacitive_load_unit")
        if not capacitance or len(capacitance[0]) != 2:
            raise ValueError("no capacitive_load_unit")
        farad = float(capacitance[0][0]) * {"ff": 1e-15, "pf": 1e-12}[capacitance[0][1].lower()]
        volt = unit_scale(library.attributes.get("voltage_unit", ""), {"V": 1.0, "mV": 1e-3})
        self.joule = farad * volt * volt
        watt = unit_scale(library.attributes.get("leakage_power_unit", ""),
                          {"W": 1.0, "mW": 1e-3, "uW": 1e-6, "nW": 1e-9, "pW": 1e-12})
        if self.cell.find("leakage_power"):
            raise ValueError("state-dependent leakage_power groups are not handled")
        if "cell_leakage_power" not in self.cell.attributes:
            raise ValueError("no cell_leakage_power")
        self.leakage_w = float(self.cell.attributes["cell_leakage_power"]) * watt

    def power_groups(self, base):
        found = []
        for group in self.cell.groups:
            if group.kind == "bus" and group.args == [base]:
                found += group.find("internal_power")
                members = group.find("pin")
            elif group.kind == "pin":
                members = [group]
            else:
                continue
            for pin in members:
                if re.fullmatch(rf"{base}(\[[\d:]+\])?", pin.args[0]):
                    found += pin.find("internal_power")
        return found

    # joules of a clock rise and fall by {MEN, WEN, REN}, with the group's when
    def clock_table(self, port):
        clock = PORTS[port]["clock"]
        enables = PORTS[port]["enables"]
        groups = [(Condition(group.attributes.get("when", "1")), group) for group in self.power_groups(clock)]
        table = {}
        for men in (0, 1):
            for wen in (0, 1):
                for ren in (0, 1):
                    state = dict(zip(enables, (men, wen, ren)))
                    matching = [(condition, group) for condition, group in groups if condition.holds(state)]
                    label = " & ".join(("" if value else "!") + name for name, value in state.items())
                    if len(matching) != 1:
                        raise LookupError(f"{len(matching)} internal_power groups of {clock} hold for {label}")
                    condition, group = matching[0]
                    energy = scalar_value(group, "rise_power") + scalar_value(group, "fall_power")
                    table[state_index(men, wen, ren)] = (energy * self.joule, condition.text)
        return table

    # joules of a rise and of a fall of each pin, by MEN
    def pin_table(self, port):
        men = PORTS[port]["enables"][0]
        table = {}
        for pin in PORTS[port]["pins"]:
            groups = [(Condition(group.attributes.get("when", "1")), group) for group in self.power_groups(pin)]
            if not groups:
                raise LookupError(f"no internal_power group on {pin}")
            for enabled in (0, 1):
                matching = [group for condition, group in groups if condition.holds({men: enabled})]
                if len(matching) != 1:
                    raise LookupError(f"{len(matching)} internal_power groups of {pin} hold with {men}={enabled}")
                table[(pin, enabled)] = (scalar_value(matching[0], "rise_power") * self.joule,
                                         scalar_value(matching[0], "fall_power") * self.joule)
        return table


# estimate

def price(window, liberty):
    clock_tables = {port: liberty.clock_table(port) for port in PORTS}
    pin_tables = {port: liberty.pin_table(port) for port in PORTS}
    rows = {}
    for instance in INSTANCES:
        counts = window.counts[instance]
        clock_j = 0.0
        pins_j = 0.0
        for port in PORTS:
            clock = clock_tables[port]
            pins = pin_tables[port]
            for index, count in enumerate(counts[port]["clock"]):
                clock_j += count * clock[index][0]
            for pin, toggles in zip(PORTS[port]["pins"], counts[port]["toggles"]):
                rise_off, rise_on, fall_off, fall_on = toggles
                pins_j += rise_off * pins[(pin, 0)][0] + fall_off * pins[(pin, 0)][1]
                pins_j += rise_on * pins[(pin, 1)][0] + fall_on * pins[(pin, 1)][1]
        rows[instance] = {
            "clock_mw": clock_j / window.seconds * 1e3,
            "pins_mw": pins_j / window.seconds * 1e3,
            "leakage_mw": liberty.leakage_w * 1e3,
        }
        rows[instance]["total_mw"] = sum(rows[instance].values())
    return rows


def access_counts(window, instance, port):
    clock = window.counts[instance][port]["clock"]
    return {name: clock[state_index(*state)] for name, state in ACCESSES}


def check_window(window, results, title, port):
    results.record(window.to_ns > window.from_ns and window.cycles > 0, f"{title} window",
                   f"from_ns {window.from_ns:.3f} to_ns {window.to_ns:.3f}, {window.cycles} core cycles")
    missing = [instance for instance in INSTANCES if instance not in window.counts]
    if missing:
        results.record(False, f"{title} counts", f"no counts for {', '.join(missing)}")
        return False
    for instance in INSTANCES:
        clock = window.counts[instance][port]["clock"]
        edges = sum(clock)
        accesses = sum(clock[state_index(1, wen, ren)] for wen in (0, 1) for ren in (0, 1) if wen or ren)
        results.record(edges == window.cycles and accesses > 0, f"{title} {instance}",
                       f"{accesses} accesses on the {PORTS[port]['clock']} port in {edges} clock edges "
                       f"of {window.cycles}")
    return True


def read_instances(path, results):
    rows = {}
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        results.cannot_run("instances", str(error))
        return None
    header = lines[0].split("\t") if lines else []
    if "instance" not in header or "cell" not in header or "total_w" not in header:
        results.record(False, "instances", f"{path} lacks the instance, cell and total_w columns")
        return None
    column = {name: header.index(name) for name in header}
    macros = []
    for line in lines[1:]:
        fields = line.split("\t")
        if len(fields) == len(header) and fields[column["cell"]] == MACRO:
            macros.append((fields[column["instance"]].replace("/", "."), fields))
    for instance in INSTANCES:
        found = [fields for name, fields in macros if name == instance or name.startswith(instance + ".")]
        if len(found) != 1:
            results.record(False, f"instances {instance}", f"{len(found)} rows of {MACRO} in {path}")
            continue
        rows[instance] = {name: float(found[0][column[name]]) * 1e3
                          for name in ("internal_w", "switching_w", "leakage_w", "total_w") if name in column}
    results.record(len(macros) == len(INSTANCES), "instances",
                   f"{len(macros)} rows of {MACRO} in {path}, {len(INSTANCES)} expected")
    return rows if len(rows) == len(INSTANCES) else None


def signoff_span(power_dir):
    report = Path(power_dir).parent / "report.json"
    try:
        with open(report) as handle:
            return float(json.load(handle)["figures"]["workload_ns"])
    except (OSError, KeyError, ValueError, TypeError):
        return None


def estimate(args):
    results = Results("macro-energy estimate")
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    table = []

    try:
        liberty = MacroLiberty(args.liberty)
        clock_tables = {port: liberty.clock_table(port) for port in PORTS}
        pin_tables = {port: liberty.pin_table(port) for port in PORTS}
    except (OSError, ValueError, LookupError, KeyError) as error:
        results.record(False, "liberty", f"{args.liberty}: {error}")
        results.finish()
    results.record(True, "liberty", f"{args.liberty}, leakage {liberty.leakage_w * 1e6:.4f} uW per instance")
    table.append(f"Liberty {args.liberty}")
    table.append("energy per clock edge (rise_power + fall_power of the clock pin's internal_power group):")
    for name, state in ACCESSES:
        for port in PORTS:
            energy, when = clock_tables[port][state_index(*state)]
            table.append(f"  {PORTS[port]['clock']:<10} {name:<29} {energy * 1e12:8.4f} pJ  when \"{when}\"")
    table.append(f"  leakage {liberty.leakage_w * 1e6:.4f} uW per instance (cell_leakage_power)")
    table.append("")

    if not args.workload_log and not args.bist_log:
        results.cannot_run("logs", "neither a workload nor a BIST log was given")
    windows = {}
    for name, path in (("workload", args.workload_log), ("bist", args.bist_log)):
        if not path:
            continue
        try:
            found, errors, passed = read_log(path)
        except OSError as error:
            results.cannot_run(f"{name} log", str(error))
            continue
        results.record(passed, f"{name} bench", f"{'BENCH PASS' if passed else 'no BENCH PASS'} in {path}")
        for error in errors:
            results.record(False, f"{name} monitor", error)
        windows[name] = found

    peak = None
    if args.workload_log and "workload" in windows:
        commits = [window for window in windows["workload"] if window.kind == "commit"]
        mixed = [window for window in commits if window.klass == CLASS_MIXED]
        for window in commits:
            table.append(f"commit {window.index}: class {window.klass}, swap at {window.from_ns:.3f} ns, "
                         f"copy ends at {window.to_ns:.3f} ns, {window.cycles} core cycles")
        if not mixed:
            results.record(False, "peak window", f"no mixed-order commit with its copy in {args.workload_log}")
        elif not any(window.kind == "run" for window in windows["workload"]):
            results.record(False, "peak window", f"the run in {args.workload_log} stopped early, "
                                                 "so its last mixed-order commit is not known")
        else:
            # the bring-up commit from unused words counts as mixed too, and the
            # workload's own mixed-order commit is the last one
            peak = mixed[-1]
            if check_window(peak, results, "peak", "port"):
                table.append(f"peak window: commit {peak.index}")
                table.append("")
    bist = None
    if args.bist_log and "bist" in windows:
        sessions = [window for window in windows["bist"] if window.kind == "bist" and window.cycles > 100]
        if not sessions:
            results.record(False, "bist window", f"no BIST session of more than 100 cycles in {args.bist_log}")
        else:
            bist = max(sessions, key=lambda window: window.cycles)
            check_window(bist, results, "bist", "bist")
    run = None
    if args.workload_log and "workload" in windows:
        runs = [window for window in windows["workload"] if window.kind == "run"]
        if len(runs) != 1:
            results.record(False, "run window", f"no whole-run counts in {args.workload_log}")
        else:
            run = runs[0]

    estimates = {}
    for title, window in (("peak", peak), ("bist", bist), ("run", run)):
        if window is None or any(instance not in window.counts for instance in INSTANCES):
            continue
        estimates[title] = (window, price(window, liberty))

    for title, (window, rows) in estimates.items():
        port = "bist" if title == "bist" else "port"
        table.append(f"{title}: from_ns {window.from_ns:.3f} to_ns {window.to_ns:.3f}, "
                     f"{window.cycles} core cycles, {window.to_ns - window.from_ns:.3f} ns")
        table.append(f"  {'instance':<22} {'reads':>7} {'writes':>7} {'r-w':>5} {'idle':>7} {'desel':>7}"
                     f" {'des+en':>6} {'clock':>7} {'pins':>7} {'leak':>7} {'total':>7}")
        table.append(f"  {'':<22} {'':>7} {'':>7} {'':>5} {'':>7} {'':>7} {'':>6} {'mW':>7} {'mW':>7} {'mW':>7} {'mW':>7}")
        for instance in INSTANCES:
            counts = access_counts(window, instance, port)
            row = rows[instance]
            others = sum(counts[name] for name, state in ACCESSES if state[0] == 0 and (state[1] or state[2]))
            table.append(f"  {instance:<22} {counts['read']:>7} {counts['write']:>7} {counts['read-write']:>5}"
                         f" {counts['enabled idle']:>7} {counts['deselected']:>7} {others:>6}"
                         f" {row['clock_mw']:7.3f} {row['pins_mw']:7.3f} {row['leakage_mw']:7.3f}"
                         f" {row['total_mw']:7.3f}")
        total = sum(row["total_mw"] for row in rows.values())
        table.append(f"  {'six macros':<22} {'':>7} {'':>7} {'':>5} {'':>7} {'':>7} {'':>6}"
                     f" {sum(row['clock_mw'] for row in rows.values()):7.3f}"
                     f" {sum(row['pins_mw'] for row in rows.values()):7.3f}"
                     f" {sum(row['leakage_mw'] for row in rows.values()):7.3f} {total:7.3f}")
        if title != "bist":
            bist_accesses = sum(access_counts(window, instance, "bist")[name] for instance in INSTANCES
                                for name in ("read", "write", "read-write"))
            table.append(f"  {bist_accesses} accesses on the A_BIST_CLK ports")
        if window.enables:
            table.append("  enable signals high at the reference clock edges:")
            for name, high in window.enables.items():
                table.append(f"    {name:<60} {high:>8} of {window.cycles} ({100.0 * high / window.cycles:.1f}%)")
        table.append("")

    if args.instances:
        title = args.compare
        instances = read_instances(args.instances, results)
        if title not in estimates:
            results.record(False, "compare", f"no {title} estimate to compare with")
        elif instances is not None:
            window, rows = estimates[title]
            span = signoff_span(Path(args.instances).parent)
            table.append(f"sign-off figures {args.instances} against the {title} estimate")
            if span is None:
                table.append("  the sign-off run's span (workload_ns) was not found, so the window pairing is unchecked")
            else:
                table.append(f"  sign-off workload_ns {span:.3f}, estimate window {window.to_ns - window.from_ns:.3f} ns")
            table.append(f"  {'instance':<22} {'sign-off':>9} {'estimate':>9} {'shortfall':>9}")
            shortfalls = []
            for instance in INSTANCES:
                signoff_mw = instances[instance]["total_w"]
                shortfall = rows[instance]["total_mw"] - signoff_mw
                shortfalls.append(shortfall)
                table.append(f"  {instance:<22} {signoff_mw:9.3f} {rows[instance]['total_mw']:9.3f} {shortfall:9.3f}")
            total_signoff = sum(instances[instance]["total_w"] for instance in INSTANCES)
            total_estimate = sum(row["total_mw"] for row in rows.values())
            table.append(f"  {'six macros':<22} {total_signoff:9.3f} {total_estimate:9.3f} {sum(shortfalls):9.3f}")
            mean = max(sum(shortfalls) / len(shortfalls), 0.0)
            largest = max(max(shortfalls), 0.0)
            table.append(f"  macro_mw.{MACRO} = {mean:.3f} keeps the six macros' total at the estimate, "
                         f"and each instance then lies {mean - largest:+.3f} to {mean - min(shortfalls):+.3f} mW "
                         "from its own estimate")
            table.append(f"  macro_mw.{MACRO} = {largest:.3f} lifts every instance to at least its estimate "
                         f"and overstates the total by {len(shortfalls) * largest - sum(shortfalls):.3f} mW")
            results.record(True, "compare", f"shortfall {sum(shortfalls):.3f} mW over the six macros, "
                                            f"{mean:.3f} mW each on average")

    else:
        table.append("no sign-off power directory given, so no figure was compared")

    text = "\n".join(table) + "\n"
    (out / "macro_energy.txt").write_text(text)
    print(text, end="")
    results.finish()


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    run = commands.add_parser("simulate", help="build the bench with the monitor and run it")
    run.add_argument("--design", default="design.json")
    run.add_argument("--config", default="signoff/craterlet.toml", help="sign-off configuration with the macro model")
    run.add_argument("--out", required=True)
    run.add_argument("--run", action="append", default=[], metavar="NAME=PLUSARGS")
    run.add_argument("--enables", help="file of hierarchical names below the bench top, one a line")
    run.add_argument("--threads", type=int, default=2)
    run.add_argument("--timeout", type=int, default=600)

    price_parser = commands.add_parser("estimate", help="price the counts of finished runs")
    price_parser.add_argument("--liberty", required=True)
    price_parser.add_argument("--workload-log")
    price_parser.add_argument("--bist-log")
    price_parser.add_argument("--instances", help="instances.tsv of a sign-off power check")
    price_parser.add_argument("--compare", choices=["peak", "run", "bist"], default="peak",
                              help="the estimate that the sign-off run's window matches")
    price_parser.add_argument("--out", required=True)

    args = parser.parse_args()
    if args.command == "simulate":
        simulate(args)
    else:
        estimate(args)


if __name__ == "__main__":
    main()
