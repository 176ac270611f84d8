import argparse
import hashlib
import os
import re
import subprocess
import sys
import time
from pathlib import Path

from kit_sim import Results, model_files, output_pins, parse_netlist

HERE = Path(__file__).parent
WINDOW = HERE / "gating_trial_window.sv"
CELLS = HERE / "gating_trial_cells.sv"
BENCH = Path("tb/craterlet_tb.sv")


# Verilator ignores specify blocks, and with them the $setuphold terms that
# drive the models' delayed_* copies of each input, so they are assigned here
def tie_delayed(path):
    modules = re.split(r"(?=^module )", path.read_text(), flags=re.MULTILINE)
    tied = 0
    for index, module in enumerate(modules):
        names = sorted(set(re.findall(r"\bdelayed_(\w+)\b", module)))
        if not names:
            continue
        assigns = "".join(f"\tassign delayed_{name} = {name};\n" for name in names)
        modules[index] = re.sub(r"^(\s*// Function)", assigns + r"\1", module, count=1, flags=re.MULTILINE)
        tied += len(names)
    path.write_text("".join(modules))
    return tied


# the stamp covers the flags and the sources' content, not their paths
def build_digest(flags, sources):
    digest = hashlib.sha256(" ".join(flags).encode())
    for source in sources:
        digest.update(Path(source).read_bytes())
    return digest


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--from-ns", type=float, required=True)
    parser.add_argument("--to-ns", type=float, required=True)
    parser.add_argument("--test", default="workload")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=3600)
    args = parser.parse_args()

    out = Path(args.out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    results = Results("gating trial simulation")

    # netlist of the database
    odb = Path(args.odb)
    if not odb.is_file():
        results.cannot_run("netlist", f"missing {odb}")
        results.finish()
    netlist = out / "netlist.v"
    environment = dict(os.environ, TRIAL_ODB=str(odb.resolve()), TRIAL_NETLIST=str(netlist))
    with open(out / "netlist.log", "w") as log:
        status = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", "-threads", "1",
                                 str(HERE / "gating_trial_netlist.tcl")], env=environment, stdout=log, stderr=subprocess.STDOUT)
    if status.returncode != 0 or not netlist.is_file():
        results.record(False, "netlist", f"write_verilog exit {status.returncode}, log in {out / 'netlist.log'}")
        results.finish()

    # every connected cell needs a model
    models = model_files(out, results)
    if models is None:
        results.finish()
    models = [path for path in models if path.name != "sg13g2_io.v"]
    tied = tie_delayed(models[0])
    results.record(tied > 0, "cell models", f"{tied} delayed inputs tied to their pins")
    parsed = parse_netlist(netlist.read_text())
    if parsed is None:
        results.cannot_run("netlist", f"cannot parse {netlist}")
        results.finish()
    instances = parsed[0]
    known = output_pins(models + [CELLS])
    unknown = sorted({master for master, _ in instances.values() if master not in known})
    results.record(not unknown, "netlist", f"{len(instances)} instances, masters without a model: {unknown}")
    if unknown:
        results.finish()

    # the bench on the netlist, built again only when an input changed
    sources = [BENCH.resolve(), WINDOW, netlist, CELLS] + models
    flags = ["--binary", "--timing", "--trace", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT",
             "-DFUNCTIONAL", "--timescale", "1ns/1ps", "--top-module", "craterlet_tb", "-CFLAGS", "-O1"]
    command = ["verilator", *flags, "-j", str(args.threads), "-Mdir", str(out / "obj"), "-o", "sim"]
    command += [str(source) for source in sources]
    digest = build_digest(flags, sources)
    stamp = out / "obj" / "stamp"
    program = out / "obj" / "sim"
    if program.is_file() and stamp.is_file() and stamp.read_text() == digest.hexdigest():
        results.record(True, "compile", f"{program} is up to date")
    else:
        start = time.time()
        with open(out / "compile.log", "w") as log:
            status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
        ok = status.returncode == 0 and program.is_file()
        results.record(ok, "compile", f"verilator exit {status.returncode}, {time.time() - start:.0f} s, "
                       f"log in {out / 'compile.log'}")
        if not ok:
            results.finish()
        stamp.write_text(digest.hexdigest())

    # the workload up to the end of the window, dumped over the window only
    vcd = out / "window.vcd"
    vcd.unlink(missing_ok=True)
    start = time.time()
    run = [str(program), f"+test={args.test}", f"+from_ns={args.from_ns}", f"+to_ns={args.to_ns}", f"+vcd={vcd}"]
    try:
        with open(out / "sim.log", "w") as log:
            status = subprocess.run(run, stdout=log, stderr=subprocess.STDOUT, timeout=args.timeout)
    except subprocess.TimeoutExpired:
        results.cannot_run("simulation", f"no result after {args.timeout} s, log in {out / 'sim.log'}")
        results.finish()
    lines = (out / "sim.log").read_text().splitlines()
    errors = [line for line in lines if re.search(r"\bERROR\b|BENCH FAIL|WINDOW FAIL|%Error", line)]
    closed = [line for line in lines if line.startswith("WINDOW CLOSED")]
    for line in errors[:5]:
        print(f"bench: {line}")
    results.record(status.returncode == 0 and not errors and bool(closed) and vcd.is_file(), "simulation",
                   f"exit {status.returncode}, {len(errors)} error lines, "
                   f"{'window closed' if closed else 'window never closed'}, {time.time() - start:.0f} s, "
                   f"log in {out / 'sim.log'}")
    results.finish()


if __name__ == "__main__":
    main()
