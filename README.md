# Craterlet-VCAT

Craterlet-VCAT is a dual STM-4 VCAT member mapper for the add direction of a
multiservice card, built as a full chip in IHP SG13G2. It sits between a GFP
framer and a line framer, moves every byte of each lane's system calendar to
the line time slot of its VC-4, VC-3 or VC-12 member, and writes the member's
multiframe indicator and sequence number into its H4 or K4 byte. The core runs
at 133 MHz with six 256 x 48 SRAMs (two row buffers per lane and two
connection-memory banks) and 62 pads on 64 pad sites.

![Release 1.2 routed layout, clock run](runs/craterlet_1_2_clock_run.png)

The specification is in `doc/specification.rst`, the ports and registers in
`doc/interface.rst`, and the design review in `doc/design_review.rst`.

## Release 1.2, in development

The main tree (rtl/, tb/, constraints/, flow/, signoff/) carries the current
design. It holds release 1.1's function, and release 1.2 adds register clock
gating to it for lower core power at the same clocks, in a new layout with
1.0's ports, pad map, die, core, keep-out, monitor sites, macro column and
supply grid (specification, Revision 1.2). Software cannot tell 1.2 from 1.1.
The power check now reads the peak of the workload, the bank copy after a
mixed-order commit, with the macros' access energy counted in simulation
(runs/power_baseline.rst).

Release 1.2 is **not signed off**. Its latest layout is the clock run
(runs/release_1_2_clock_run.rst), `make signoff` at e68aa4e in a clean clone,
from synthesis. It carries the reset mends (specification, Resets), a diode or
the driving cell's output beside every macro input pin and every gate that a
macro drives (specification, Antenna diodes at the macros), and the clock tree
and repair changes of the clock run. Sign-off on that build, run again at
4edfa6c with the clock rows gone from signoff/pending, ended in SIGNOFF OPEN:
every check passed, clocks among them, but the routing check's tool item
(below). The project's own clock balance report also misses its 0.6 ns
target and stands in signoff/pending. Every other own check passed, the
strict antenna check on the GDS with no gate flagged among them. Figures
below are from the clock run unless named. No ECO script or metal-change
patch applies to 1.2; release 1.1's stand at its commit (below).

| Target | Required | 1.2, clock run (e68aa4e) | 1.2, antenna run (48f630a) | 1.1 on the same basis | State |
| --- | --- | --- | --- | --- | --- |
| Logic power on the peak window (total less pads and macros) | at most 20.49 mW, 25% below 1.1 | 16.967 mW, 37.9% below | 16.899 mW | 27.320 mW (power baseline) | met |
| Setup, every mode and corner, extracted | no negative slack | +0.217 ns | +0.133 ns | +0.135 ns | met |
| Hold, every mode and corner | no negative slack | +0.070 ns | +0.057 ns | +0.106 ns | met |
| Port-register skew, bus_clk, slow corner | within 0.5 ns of the domain's mean | 0.212 ns | passed | met | met |
| Clock slew at the typical corner | 150 ps | 70.7 ps | 248.7 ps (2 of 2,700 pins) | 100.9 ps | met |
| Port-register skew, core_clk in shift, slow corner | within 1.2 ns | 0.481 ns | 1.224 ns (a_q[3]) | 0.565 ns | met |
| Slew, capacitance and fanout | kit and sign-off limits | 28 of 28 items | 28 of 28 | met | met |
| Static drop at the peak power | 1.6% per rail | 0.548% on the worse rail | 0.53% on VDD, 0.46% on VSS | 0.673%, 0.732% | met |
| Equivalence, crossings, LVS, DRC with density, antenna, gate-level simulation | clean | passed, LVS 20 of 20, 24 of 24 runs | passed | passed | met |
| Antenna on the GDS, a diffusion counted only from the metal that joins it (own check) | clean | 0 gates flagged | 0 gates flagged | not run | met |
| Bench, coverage, mutants | every run, 90%, 85% and 70% | 17 of 17, 99.6% and 99.1%, 93.3% and 95.0% | the same | passed | met |
| Spares, decap | 2% within 150 um, 70% | 2.44%, farthest 138.9 um; 76.7% | 2.45%, 138.9 um; 76.6% | 2.20%, 78.0% | met |
| Clock balance, gated against ungated sinks of one domain | within 0.6 ns | 1.044 ns on core_clk, 1.685 ns on bus_clk (own report) | 0.988 ns, 1.539 ns | | open |

On the clock balance run's layout, `make views` wrote and read back 14
views, `make merge-base` removed only fill from the keep-out, and `make
board-outputs` reproduced sign-off's pad lines. The kit's flat DRC deck
finished every part but `sg13g2_maximal` on its merge base, so its result and
`make monitor-density` are still open on 1.2. `make own-checks-bad` stops at
its four-state case without reset, which fails on the 1.2 RTL but no longer
on `spi_miso`, the item it expects. The gating trial at placement
(runs/gating_trial.rst) measured 24.5% less logic power at the tree stage.

Releases 1.0 and 1.1 are rebuilt from their release commits by `make
release-1.0` and `make release-1.1`, each in a folder of its own under
`build/`, by that commit's own `make signoff`. The target then compares every
figure of the run with the rows that the commit's `runs/signoff.csv` holds.

## Release 1.1

Release 1.1 is commit b88987b (tag `v1.1`), which differs from 1b53e1a, the
commit of its run, only in documents, run records and the routed picture. It
is release 1.0 changed in metal and vias only, on spare cells that the 1.0 layout already holds, so the 1.0
base layers serve it unchanged. It changes two things that software sees
(interface, Registers):

* An error counter (`INGRESS_OVERFLOWS`, `EGRESS_UNDERRUNS`, `REALIGNS`)
  whose event meets its clearing write in the same core cycle reads 1 after
  the write. In 1.0 that event is lost.
* `VERSION` reads 0x0101 (1.0 reads 0x0100).

Releases 1.0 and 1.1 carry two faults of the datapath reset's assertion that
1.2 mends (specification, Resets). On a die where that reset reaches the FIFOs
before the bus input and line output, a soft reset, BIST or a realignment can
step `INGRESS_OVERFLOWS`, `EGRESS_UNDERRUNS` or `REALIGNS` with no event, and
in the core domain its clear can reach the commit controller's job registers,
the bank controls and the multiframe count later than the next core edge.
Their spare mix holds no flip-flop, so neither can be mended in metal
(integration notes, Revisions and metal changes).

In that commit the RTL and bench change is `eco/eco1.patch`, which its build
applies to a copy, and the metal change is `eco/eco1.tcl` on the 1.0 final
database:
seven spare cells in three clusters, 36 nets routed again, no cell added,
removed, moved or resized (specification, Revision 1.1; runs/release_1_1.rst).
`make signoff`, from a clean checkout of 1b53e1a with an empty build folder,
rebuilt 1.0 and the ECO and ended in SIGNOFF OPEN at both levels,
`craterlet` (1.0) and `craterlet_eco1` (1.1), with the routing check's tool
item as the only open row, and every own check passed.

The design is **not signed off**. One item stands open in signoff/pending at
each level:

| Item | Figure | Cause |
| --- | --- | --- |
| `craterlet:routing:top_layer` and `craterlet_eco1:routing:top_layer`, sign-off's routing check | 48 ports above Metal5, each on its own TopMetal2 bond pad; 0 signal wires above Metal5 | The command counts a chip port's pin on its bond pad as a route, so the row is a `tool:` item. The project's own check stands in for it (below) |

The kit's own DRC deck, run flat on the 1.0 monitor merge base (`make
merge-base-drc`, every part finished), is not clean either. It marks only the
kit's own cells (metal1_pin_Offgrid 4,860 in the SRAM macros and output pads,
and the recommended pad rules Pad.fR 797, Pad.kR 576 and Pad.d1R 4 at the
kit's bond pad and I/O cells) and one 800 um window under 25% of Metal2 and
Metal3 where the square's fill was removed, which the monitor's merge must
fill again (integration notes, Merge base DRC, which give the area per layer).
The deck was not run on the 1.1 merge base, whose base layers equal 1.0's and
whose metal and fill differ from 1.0's by less than 250 um2 on each layer,
around the new routes. Sign-off's DRC, which reads the kit's cells as black
boxes, passed with density at both levels.

## Release 1.0

Release 1.0 is commit 1b1e5e9 (tag `v1.0`), whose design is that of f6ba9c1
(runs/release_1_0.rst). The 1.1 run rebuilt it from the same RTL and scripts,
and its figures came out equal to the release run's (below). The RTL is
frozen at 860be0a, and the die, core and keep-out outline are declared in the
specification (Floorplan, RTL freeze).

## Targets and results

Figures name the run that made them: `runs/` has a record of each, with the
commit it was made at, and `runs/signoff.csv` holds the figures that the
sign-off command compares later runs against. The 1.1 run (runs/release_1_1.rst,
1b53e1a) rebuilt 1.0 from the sources, and every 1.0 figure of its sign-off
equals the 1.0 release run's (f6ba9c1), which is given beside it.

| Target (requirements) | Required | Release 1.1 (1.1 run, 1b53e1a) | Release 1.0 (release run, f6ba9c1, and again in the 1.1 run) | State |
| --- | --- | --- | --- | --- |
| Sustained throughput across a mixed-order commit | 1000 permille | 1000 permille, three core clock phases and offsets, on RTL and both netlists | the same | met |
| Frame pulse latency, pin to pin | 1,080 + K, K at most 32, fixed | 1,096 in every run, spread 0 | the same | met |
| Setup, every mode and corner, extracted | no negative slack | +0.199 ns | +0.120 ns | +0.135 ns | met |
| Hold, every mode and corner | no negative slack | +0.050 ns | +0.051 ns | +0.106 ns | met |
| Clock slew, port skew, capacitance, fanout | kit and sign-off limits | 100.9 ps; bus_clk 0.150 ns of 0.5, core_clk in shift 0.565 ns of 1.2; no slew, capacitance or fanout miss | the same | met |
| LVS of the GDS | clean | 20 of 20 items | 20 of 20 items | met |
| DRC of the GDS with seal ring and density fill | clean | sign-off's DRC: 0 violations, density included | sign-off's DRC: 0 violations; the kit's deck run flat on the merge base: markers only inside the kit's cells and one density window at the emptied square (sixth run's GDS, the same layout) | met by sign-off; the kit's deck marks the kit's cells (above) |
| Antenna | clean | 0 nets in sign-off's check; the strict check on the GDS (below) was not run on 1.1 | the same | met by sign-off; the strict check not run |
| Static IR drop per rail | 1.6% at the peak workload's power, fed by one VDD and one VSS pad a side | 0.506% on VDD, 0.614% on VSS at 57.5 mW | the same | met |
| Signal routing layers | Metal1 to Metal5 | no signal wire above Metal5; the 48 ports sit on their TopMetal2 bond pads, which the sign-off routing check counts | the same | open in signoff/pending as a tool item |
| Gate-level simulation | every run, random and all-ones starts | 24 of 24, 1.1 bench on the 1.1 netlists | 24 of 24 | met |
| BIST and scan on the final netlist | BIST passes on all six macros, scan shifts through every chain | `test=bist` and `test=bist_fault` pass on the final netlist; shift simulation through chains of 1,293 and 1,294 flops with no wrong bit | the same | met |
| Die area | at most 3,686,400 um2 (pad ring) | 1,920 x 1,920 um, 3,686,400 um2 | the same | met |
| Starting utilization | 52%, lower only where the pads need more edge | placement of 1.0 (sign-off's frozen placement check) | 51.24% of the core less the keep-out (47.97% of the whole core) after global placement, die pad-limited | met (pad-limited) |
| Cells | planned size corrected to 10,300, at most 20,600 | 10,741 synthesized from the patched RTL, 18,906 placed (the 1.0 cells) | 10,234 synthesized, 18,906 placed | within the ceiling |
| Spare cells | 2% of instances, every cell within 150 um | 2.20% (398 free cells in 45 clusters, 7 in use), farthest 139.3 um | 2.23% (405 cells), farthest 139.3 um | met |
| Decap | 70% of the empty row area | 78.0% | 78.0% | met |
| Keep-out and monitor sites | no cells, routes or straps; two pad sites beside it | empty but for fill; south sites 14 and 15 beside it | the same | met |
| Scan chains | two, balanced within 5% | 1,293 and 1,294 | the same | met |
| Statement and branch coverage | 90% | 99.6% of lines, 99.0% of branches (1.1 bench on the patched RTL) | 99.6%, 99.0% | met |
| Mutants caught | 85% of 30, 70% of 20 in control | 86.7% and 90% | 86.7% and 90% | met |
| Metal-only change (1.1 goals) | no cell added, removed, moved or resized; base layers as 1.0 | 0, 0, 0 and 0; ports, pins, pin order, outline, placement, base layers and clock tree unchanged (sign-off's frozen check); every GDS layer below the metal stack equal to 1.0's, fill included (own check) | | met |

## Checks outside the sign-off command

The sign-off routing check counts every chip port as a net above Metal5,
because the port pin lies on its bond pad, which the kit draws in TopMetal2.
Until the command can tell a bond pad from a route, that item stays open in
signoff/pending with a `tool:` reason, and the project's own check stands in
for it: `scripts/check_targets.py` (items "signal wires" and "port pins", run
by `make own-checks`) fails on any signal wire above Metal5 and on any port pin
above Metal5 that is not on its own bond pad. Two broken databases show it
failing (`make own-checks-bad`).

Sign-off's antenna item does not show faults on the nets into the macros,
OpenROAD's antenna check counts none of the metal inside a macro, and the
kit's antenna deck passes a gate whose net any diffusion joins, even where
only a higher metal joins it. `make antenna-strict`
(run by `make own-checks`) runs a stricter copy of the kit's deck on the
final GDS, the macros' and pads' metal and gates included: the copy is
written at run time in the check's folder from the kit's deck, counts a
driver's or a diode's diffusion only from the metal that joins it, and judges
every net against the limit of 200 for an unprotected gate. A ratio above the
limit but not above 220 is listed and stands, since the copy is stricter than
the kit's rule; anything above 220, and any via, poly, contact or diode item,
fails. On the chip it took 475 s in the clock run. `make antenna-strict-bad`
(in `make test` and `make own-checks-bad`) shows it failing on two small
layouts from the kit's cells, a gate's wire over the limit and the same wire
with a diode that only Metal2 joins, which the kit's deck passes, and on a
missing GDS and a deck that the copy cannot be made from, and passing on a
ratio of 211 and on a diode on the gate's own Metal1. The flow puts a
diffusion beside every macro input pin and every gate that a macro drives, a
diode or the pin's own driver (specification, Antenna diodes at the macros).

The project's own checks also cover what the command does not measure: a scan
shift simulation through both chains on the final netlist, a four-state
simulation in which no control output is unknown after reset, and the spare,
decap, keep-out and pad-side targets. They run with `make own-checks` on the
main tree's final database, where a spare cell in use no longer counts as one.
The 1.1 commit also holds `scripts/frozen_layers.py`, which compared every
GDS layer of 1.1 below the metal stack with 1.0's, fill included, because
sign-off's `frozen` check does not see the GDS fill.

## Tools

The project needs the installed `signoff` command (its sign-off), OpenROAD,
Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout with its Python
module, Magic, Netgen and the IHP SG13G2 kit in `$PDK_ROOT`, with the
OpenROAD flow's platform files in `$FLOW_HOME/platforms/ihp-sg13g2`, which the
flow reads at run time.

## Use

| Command | What it does |
| --- | --- |
| `make test` | The landing test that `.ci/run` calls: the model's self-test, the bench, coverage and mutants under `signoff`, the flow through global placement with its checks, `signoff run --early` on the placed database, and the strict antenna check on its small layouts |
| `make place` | Synthesis, floorplan with pad ring, scan replacement, power grid, placement |
| `make gds` | Scan stitching, clock trees, spare cells, routing, decap, the ECO stages on the routed design, fill, final netlist and GDS with seal ring and density fill |
| `make signoff` | Every stage, then `signoff run signoff/craterlet.toml --record` and the own checks |
| `make release-1.0`, `make release-1.1` | The release rebuilt from its commit in `build/release_1.0` or `build/release_1.1` by its own `make signoff`, and its figures compared with that commit's records |
| `make own-checks` | Scan shift simulation, four-state reset simulation, spare-cell, decap, keep-out, pad-side and signal-layer targets, reset assertion timing, and the strict antenna check on the GDS |
| `make own-checks-bad` | Each own check run on a broken input, which it must fail |
| `make slack-compare` | The flow's timing of the final database (the ECO's view) beside sign-off's, for the worst endpoints |
| `make views` | Hand-off views: GDS, LEF abstract, Liberty per corner, netlists, SPEF, SDC per mode, pad map and a manifest, each read back by its consumer (`make views-bad` shows the read-back failing on broken views) |
| `make merge-base` | The monitor merge base: checks that only fill lies in the keep-out and writes the GDS without it (`make merge-base-drc` runs the kit's deck on it, `make merge-base-bad` shows the check failing) |
| `make board-outputs`, `make monitor-density` | The output transition and pad delay into 8 pF at each corner from sign-off's timing, and the metal that the monitor square must carry per layer from the merge base (integration notes) |

Build results go to `build/`, which is never committed.
