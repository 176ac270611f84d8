# Craterlet-VCAT

Craterlet-VCAT is a dual STM-4 VCAT member mapper for the add direction of a
multiservice card, built as a full chip in IHP SG13G2. It sits between a GFP
framer and a line framer, moves every byte of each lane's system calendar to
the line time slot of its VC-4, VC-3 or VC-12 member, and writes the member's
multiframe indicator and sequence number into its H4 or K4 byte. The core runs
at 133 MHz with six 256 x 48 SRAMs (two row buffers per lane and two
connection-memory banks) and 62 pads on 64 pad sites.

![Routed layout](runs/craterlet_routed.png)

The specification is in `doc/specification.rst`, the ports and registers in
`doc/interface.rst`, and the design review in `doc/design_review.rst`.

## Release 1.0

Release 1.0 is the commit tagged `v1.0`. Its design is that of f6ba9c1, from
which the release run was made. The tagged commit differs from f6ba9c1 only
in documents (this README, the integration notes), run records, the routed
picture and the pending list, none of which any stage reads. `make signoff`,
started from a clean checkout of f6ba9c1 with an empty build folder, ended in
SIGNOFF OPEN, as the sixth run at 20eefdb did, and `make views` built and read
back every hand-off view (runs/release_1_0.rst). Every own check passed. The RTL is
frozen at 860be0a, and the die, core and keep-out outline are declared in the
specification (Floorplan, RTL freeze).

The design is **not signed off**. One item stands open in signoff/pending:

| Item | Figure | Cause |
| --- | --- | --- |
| `craterlet:routing:top_layer`, sign-off's routing check | 48 ports above Metal5, each on its own TopMetal2 bond pad; 0 signal wires above Metal5 | The command counts a chip port's pin on its bond pad as a route, so the row is a `tool:` item. The project's own check stands in for it (below) |

The kit's own DRC deck, run flat on the monitor merge base (`make
merge-base-drc`, every part finished), is not clean either. It marks only the
kit's own cells (metal1_pin_Offgrid 4,860 in the SRAM macros and output pads,
and the recommended pad rules Pad.fR 797, Pad.kR 576 and Pad.d1R 4 at the
kit's bond pad and I/O cells) and one 800 um window under 25% of Metal2 and
Metal3 where the square's fill was removed, which the monitor's merge must
fill again (integration notes, Merge base DRC). Sign-off's DRC, which reads
the kit's cells as black boxes, passed with density on the GDS with fill.

## Targets and results

Figures name the run that made them: `runs/` has a record of each, with the
commit it was made at, and `runs/signoff.csv` holds the figures that the
sign-off command compares later runs against.

| Target (requirements) | Required | Measured | Run, commit | State |
| --- | --- | --- | --- | --- |
| Sustained throughput across a mixed-order commit | 1000 permille | 1000 permille, three core clock phases and offsets, on RTL and both netlists | release run, f6ba9c1 | met |
| Frame pulse latency, pin to pin | 1,080 + K, K at most 32, fixed | 1,096 in every run, spread 0 | same | met |
| Setup, every mode and corner, extracted | no negative slack | +0.135 ns (func and bist, slow) | same | met |
| Hold, every mode and corner, extracted | no negative slack | +0.106 ns (shift and func, fast) | same | met |
| Clock slew, port skew, capacitance, fanout | kit and sign-off limits | 100.9 ps; bus_clk 0.150 ns of 0.5, core_clk in shift 0.565 ns of 1.2; no slew, capacitance or fanout miss | same | met |
| LVS of the GDS | clean | 20 of 20 items | same | met |
| DRC of the GDS with seal ring and density fill | clean | sign-off's DRC: 0 violations, density included; the kit's deck run flat on the merge base: markers only inside the kit's cells and one density window at the emptied square | same, and `make merge-base-drc` on the sixth run's GDS, the same layout | met by sign-off; the kit's deck marks the kit's cells (above) |
| Antenna | clean | 0 nets | same | met |
| Static IR drop per rail | 1.6% at the peak workload's power, fed by one VDD and one VSS pad a side | 0.506% on VDD, 0.614% on VSS at 57.5 mW, one source at each of the eight pad links | same | met |
| Signal routing layers | Metal1 to Metal5 | no signal wire above Metal5; the 48 ports sit on their TopMetal2 bond pads, which the sign-off routing check counts | same, and the own check below | open in signoff/pending as a tool item |
| Gate-level simulation | every run, random and all-ones starts | 24 of 24 | same | met |
| BIST and scan on the final netlist | BIST passes on all six macros, scan shifts through every chain | `test=bist` and `test=bist_fault` pass on the final netlist; shift simulation through chains of 1,293 and 1,294 flops with no wrong bit | same, and own checks on its build | met |
| Die area | at most 3,686,400 um2 (pad ring) | 1,920 x 1,920 um, 3,686,400 um2 | same | met |
| Starting utilization | 52%, lower only where the pads need more edge | 51.24% of the core less the keep-out (47.97% of the whole core) after global placement, die pad-limited | same, own floorplan check | met (pad-limited) |
| Cells | planned size corrected to 10,300, at most 20,600 | 10,234 synthesized, 18,906 placed | same | within the ceiling |
| Spare cells | 2% of instances, every cell within 150 um | 2.23% (405 cells in 45 clusters), farthest 139.3 um | own checks on the release build | met |
| Decap | 70% of the empty row area | 78.0% | same | met |
| Keep-out and monitor sites | no cells, routes or straps; two pad sites beside it | empty but for fill; south sites 14 and 15 beside it | same | met |
| Scan chains | two, balanced within 5% | 1,293 and 1,294 | same | met |
| Statement and branch coverage | 90% | 99.6% of lines, 99.0% of branches | release run | met |
| Mutants caught | 85% of 30, 70% of 20 in control | 86.7% and 90% | same | met |

## Checks outside the sign-off command

The sign-off routing check counts every chip port as a net above Metal5,
because the port pin lies on its bond pad, which the kit draws in TopMetal2.
Until the command can tell a bond pad from a route, that item stays open in
signoff/pending with a `tool:` reason, and the project's own check stands in
for it: `scripts/check_targets.py` (items "signal wires" and "port pins", run
by `make own-checks`) fails on any signal wire above Metal5 and on any port pin
above Metal5 that is not on its own bond pad. Two broken databases show it
failing (`make own-checks-bad`).

The project's own checks also cover what the command does not measure: a scan
shift simulation through both chains on the final netlist, a four-state
simulation in which no control output is unknown after reset, and the spare,
decap, keep-out and pad-side targets.

## Tools

The project needs the installed `signoff` command (its sign-off), OpenROAD,
Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout with its Python
module, Magic, Netgen and the IHP SG13G2 kit in `$PDK_ROOT`, with the
OpenROAD flow's platform files in `$FLOW_HOME/platforms/ihp-sg13g2`, which the
flow reads at run time.

## Use

| Command | What it does |
| --- | --- |
| `make test` | The landing test that `.ci/run` calls: the model's self-test, the bench and mutants under `signoff`, the flow through global placement with its checks, and `signoff run --early` on the placed database |
| `make place` | Synthesis, floorplan with pad ring, scan replacement, power grid, placement |
| `make gds` | Scan stitching, clock trees, spare cells, routing, decap, the ECO stages on the routed design, fill, final netlist and GDS with seal ring and density fill |
| `make signoff` | Every stage from the sources, then `signoff run signoff/craterlet.toml --record` and the project's own checks |
| `make own-checks` | Scan shift simulation, four-state reset simulation, spare-cell, decap, keep-out, pad-side and signal-layer targets |
| `make own-checks-bad` | Each own check run on a broken input, which it must fail |
| `make slack-compare` | The flow's timing of the final database (the ECO's view) beside sign-off's, for the worst endpoints |
| `make views` | Hand-off views from the final database: GDS, LEF abstract, Liberty per corner, netlists, SPEF, SDC per mode, pad map and a manifest, each read back by its consumer (`make views-bad` shows the read-back failing on broken views) |
| `make merge-base` | The monitor merge base: checks that only fill lies in the keep-out and writes the GDS without it (`make merge-base-drc` runs the kit's deck on it, `make merge-base-bad` shows the check failing) |

Build results go to `build/`, which is never committed.
