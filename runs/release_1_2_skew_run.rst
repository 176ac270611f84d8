Release 1.2, clock balance run
==============================

The release run of f803ed2 failed on one check, the port-register skew of
``bus_clk`` at the slow corner (0.691 ns against 0.5). Its 576 gated flops,
the ingress FIFO's storage words, reached their clock pins late (mean 3.223
ns, up to 4.775 ns), which lifted the domain's mean arrival, from which port
budgets count, well above its 110 ungated flops (mean 2.551 ns). This run
fixes that skew. It is the main-tree build of 6ead350, from synthesis to
GDS, with ``make signoff`` and the own checks on it. The layout is the one
that the hand-off views, the merge base and the board outputs below were
made from.

Cause
-----

Two things made the gated branches late. The tree builder puts the root
buffer of a gated branch at the centre of the gate's flops, and a FIFO word's
18 flops spread over up to 500 um. Where that centre falls on a macro,
legalization carried the buffer up to 335 um from its gate, and the gate
(``sg13g2_slgcp_1``, the weakest driver on the tree) then drove that wire
alone::

     1    0.22    1.13    1.12   10.70 v u_core.u_ingress_fifo.memory[29].u_gate.u_cell/GCLK (sg13g2_slgcp_1)
     2    0.03    0.08    0.50   11.20 v clkbuf_0_u_core.u_ingress_fifo.memory[29].u_gate.gated_clk/X (sg13g2_buf_16)

The tree stage's estimate was also taken before that legalization, so it
saw none of the wire. The domain's mean read 2.766 ns at the estimate and
3.115 ns once extracted, while the ungated flops read 2.55 ns at both.

Fix
---

The tree stage now puts an ``sg13g2_buf_8`` at the output of each gate whose
loads lie more than 30 um away, after legalization (11 gates here). It then
gives the ungated flops of ``bus_clk`` on each leaf net delay buffers of
their own (``sg13g2_buf_4``, one a round) until their mean arrival reaches
the domain's mean plus 0.35 ns, the gap between estimate and extraction
above. Lock-up latches and gate clock pins on the same leaf stay where they
are. Here all 110 flops on 21 leaves took up to four buffers a leaf, 68 in all
(``cts_ungated_balance.tsv``).

The attempts, each judged on its own layout at global route with the
project's arrival script (slow corner, no derate) and the last one by
sign-off:

.. list-table::
   :header-rows: 1

   * - Attempt
     - Ungated ``bus_clk`` flops delayed
     - Earliest port register against the mean (ns)
     - Result
   * - Release run of f803ed2, no delay
     - none
     - a_q[7] at 2.429 against 3.121 (sign-off)
     - 0.691 ns, failed
   * - Leaves whose loads are all ungated flops
     - 95 of 110 on 15 leaves
     - a_q[7] at 2.696 against 3.360
     - 0.66 ns early at global route; the ECO stage then stopped on a
       repeater that it could not legalize (DPL-0036), so no sign-off ran
   * - The same with a buffer at far gate outputs
     - 95 of 110
     - a_q[7] at 2.800 against 3.300
     - 0.50 ns at global route; stopped there, since the leaves it left out
       still carried the port registers a_q[7], fp_q and line_a_data[7:2]
   * - Every ungated flop, on all 21 leaves, with the gate-output buffers
     - 110 of 110
     - 3.223 to 3.424 against 3.292
     - sign-off: 0.178 ns in func and bist at the slow corner, passed

Sign-off of the fourth attempt::

    port_skew/func/slow_1p08V_125C/bus_clk   0.1775 ns (at most 0.5), u_core.u_line_out.line_a_data[4]_reg/CLK at 2.851, mean 3.029; 0 of 34 port registers over
    port_skew/shift/slow_1p08V_125C/core_clk 1.2157 ns (at most 1.2), u_core.u_bus_in.b_q[7]_reg/CLK at 3.986, mean 2.77; 1 of 622 port registers over

The fix brings one new miss. In shift mode ``core_clk`` clocks the flops of
``bus_clk`` through the clock mux, so their delay buffers add to the core
tree's arrival. ``b_q[7]``'s leaf ended 0.33 ns over the tree stage's target
at global route, where the others ended within 0.2 ns, and it lies 16 ps past
the 1.2 ns shift limit. The row stands in signoff/pending. A bound on each
leaf's arrival at the target plus the tolerance, and a check of the
shift-mode mean at the tree stage, would remove it. That needs a full run
and was not made.

The project's own clock-tree report on the final database (slow corner,
max RC, no derate), against the release run of f803ed2:

.. list-table::
   :header-rows: 1

   * - Domain, sinks
     - f803ed2 mean (ns)
     - This run, range (ns)
     - This run, mean (ns)
   * - bus_clk, 110 ungated
     - 2.551
     - 2.877 to 3.096
     - 2.969
   * - bus_clk, 576 gated
     - 3.223 (up to 4.775)
     - 2.500 to 4.102
     - 3.037
   * - core_clk, 1,107 ungated
     - 2.414
     - 2.096 to 3.093
     - 2.417
   * - core_clk, 746 gated
     - 2.288
     - 2.107 to 2.650
     - 2.279

The skew over gated and ungated sinks of one domain is 0.997 ns on
``core_clk`` and 1.602 ns on ``bus_clk``, against 1.041 and 2.320 ns before,
and both remain over the 0.6 ns target in signoff/pending. The late gated
branches of ``bus_clk`` are still reported rather than sped up.

ECO stage
---------

The new delay buffers took room beside the FIFO and bus-input flops, and the
shift-mode ECO could not legalize one repeater (``wire10566``, DPL-0036)
with every other cell held. Legalization now retries with the decap within
30 um of the changed cells removed, and then with the neighbouring logic free
to move. Here the second step served, and it removed 920 decap cells, which
the ECO report's ``removed_decap`` does not count. Decap stays at 75.1% of
the empty row area against the 70% target (77.7% before).

The first functional round left one max-delay path at -0.011 ns, so the
second round ran for the first time on a 1.2 layout. It stopped twice with
RSZ-0074, once on a net whose global route missed a pin and, after such
nets were routed again, on a net beside them. A round that finds nets whose
global routes miss pins (EST-0026, three nets here) now estimates the nets
that its repair creates or changes from placement instead of from global
routes, with the extracted parasitics on every other net. The round resized
three cells and routed six nets with no router violation.

Results
-------

``make signoff`` on the main tree at 6ead350 ended in SIGNOFF FAIL on the
clocks check, with the routing tool item open. The clocks check failed on
the shift-mode skew above and on the pending row of ``bus_clk``, which no
longer failed. signoff/pending has since traded that row for the shift-mode
one (53ad706), and ``signoff run --only clocks`` reads the clocks check as
open on the new row alone. Every other check passed: lock, size, design,
structure, antenna, placement, crossings, power, equivalence, parasitics,
electrical, corners, slack, coverage, LVS, macros, bench, IR, grid,
constraints, exceptions, SDC, gate-level simulation, RTL, mutants and DRC.
The own checks passed: 35 floorplan and layer items, the scan flush through
two chains of 1,306 flops, the four-state runs on RTL, synthesis and final
netlists, 22 target items and the floorplan against 1.0.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release run of f803ed2
     - This run
   * - Setup (ns)
     - +0.046
     - +0.120 (func and bist, slow)
   * - Hold (ns)
     - +0.034
     - +0.051 (shift, fast)
   * - Port skew, bus_clk slow (ns)
     - 0.691
     - 0.178
   * - Port skew, core_clk shift slow (ns)
     - within 1.2
     - 1.216
   * - Logic power on the peak window (mW)
     - 16.284
     - 16.470 (goal at most 20.49)
   * - Total power (mW)
     - 70.922
     - 71.109
   * - Static drop VDD, VSS (%)
     - 0.550, 0.478
     - 0.553, 0.470
   * - Cell area (um2)
     - 327,214
     - 329,185
   * - Placed cells
     -
     - 17,068
   * - Wire length (um)
     - 1,234,090
     - 1,238,666
   * - Spares, farthest cell
     - 2.52%, 136.2 um
     - 2.50%, 136.2 um
   * - Decap
     - 77.7%
     - 75.1%
   * - Clock slew at typical (ps)
     -
     - 146.8 (limit 150)

Power by group on the peak window (typical corner, mW), against release 1.1
on the same basis (power baseline record):

.. list-table::
   :header-rows: 1

   * - Group
     - 1.1
     - 1.2, this run
   * - Clock network
     - 14.028
     - 5.640
   * - Sequential
     - 10.719
     - 8.089
   * - Combinational
     - 2.573
     - 2.740
   * - Logic (total less pads and macros)
     - 27.320
     - 16.470 (39.7% lower)
   * - Macros
     - 18.706
     - 18.705
   * - Pads
     - 35.929
     - 35.935
   * - Total
     - 81.955
     - 71.109

By unit, from the per-instance list (``scripts/power_by_unit.py``, mW, the
macros without ``macro_mw``), for the units above 0.1 mW. The 1.1 column is
the power baseline record's list, since the 1.1 database was not rebuilt on
this machine:

.. list-table::
   :header-rows: 1

   * - Unit or group
     - 1.1
     - 1.2, this run
   * - Clock tree
     - 13.473
     - 5.013
   * - Hold and repair buffers
     - 2.144
     - 2.291
   * - u_core.u_egress_fifo
     - 2.566
     - 1.140
   * - u_core.u_ingress_fifo
     - 1.481
     - 1.078
   * - u_core.u_lookup
     - 1.421
     - 1.418
   * - u_core.u_tsi_b
     - 1.426
     - 1.411
   * - u_core.u_tsi_a
     - 1.293
     - 1.276
   * - Unnamed logic
     - 0.968
     - 0.946
   * - u_core.u_regs
     - 0.770
     - 0.286
   * - u_core.u_cm_bank0
     - 0.345
     - 0.352
   * - u_core.u_commit
     - 0.269
     - 0.265
   * - u_core.u_cm_bank1
     - 0.241
     - 0.233
   * - u_core.u_mbist
     - 0.185
     - 0.012

The clock tree's name groups now include the gates' output and delay buffers
(``gate_output_``, ``gate_delay_``, ``ungated_delay_``). The repeaters that
the tree stage adds on long clock wires carry ``wire`` names and fall in the
repair buffers.

How the build was made
----------------------

The stages ran in the main tree's build folder while the flow changed. The
tree stage ran there first with the second attempt's code (the third ran in
a separate build) and again with the fourth's, and each stage from there on
ran with the code of a7a0a19. The ECO's handling of stale global routes then
changed three times (ee28325, d5e6de1, 6ead350), and only the second
functional round ran again. The stages
before it kept their results, since each earlier stage's inputs differ from
6ead350's only in comments and in ECO code that does nothing without stale
routes (none were found in the shift round and the first functional round).
A clean clone of a7a0a19 with an empty build folder and an empty home also
ran ``make signoff``. It was fast-forwarded to d5e6de1 while it routed,
stopped by mistake in the first functional round, and started again in the
same checkout at 6ead350, where the stages up to detailed routing were up to
date by their inputs' content and every stage from the shift-mode ECO on ran
afresh. signoff/pending came from 53ad706 when sign-off ran. It ended in
SIGNOFF OPEN on the routing tool item and the shift-mode skew row, 27 checks
passed, every own check passed, and make exited 0. Its sign-off figures equal
the main-tree build's in all but the bench's run time (51.6 s against
57.1 s). Its final netlist and DEF are the same files, and its GDS holds the
same records apart from the dates in the library and structure headers.
``make release-1.1`` was not run again:
the last run of it, in the checkout of f803ed2, matched 32 of 32 figures,
and nothing that it builds has changed.

Hand-off
--------

Made from this run's final database:

* ``make views`` wrote and read back 14 views (manifest), and
  ``make views-bad`` rejected each broken view.
* ``make merge-base`` found only fill in the keep-out and removed 27,691
  fill shapes, and ``make merge-base-bad`` failed on a Metal2 shape in the
  square.
* ``make board-outputs`` reproduced sign-off's pad lines. Against 1.0 the
  line data outputs read 4.08 ns at the slow corner (4.09 before) and
  ``spi_miso`` 4.31 ns (4.28 before); transitions are unchanged.
* ``make merge-base-drc`` ran the kit's deck on the merge base with six
  parallel parts. Every part but ``sg13g2_maximal`` finished within 27
  minutes. That part runs in one thread and took 9,844 s on 1.0's merge
  base, and it had not finished when this record was written, so the deck's
  result and ``make monitor-density`` on 1.2 are still open.

``make own-checks-bad`` failed at its four-state case without reset on the
RTL. That run still fails, on the line frame pulses and on the RTL's own
assertions, but it no longer reports ``spi_miso`` unknown, the item that the
case expects, and its identity read returns 0x5643 without a reset. Why the
gated RTL leaves ``spi_miso`` known there was not investigated, and the
case was left as it is. The clock-tree and floorplan cases before it passed, and the cases after
it were run from a copy of the recipe and each failed with its expected item
(no reset on the synthesized netlist, spares, the spare flop, decap, keep-out
cell, strap and wire, swapped pads against the map and against 1.0, the
monitor sites, a TopMetal wire and a port pin in the core).

Not checked
-----------

Neither build is a single uninterrupted ``make signoff`` of one commit from
an empty folder, as said above. The shift-mode port skew and the clock balance stay open. The
gating trial at placement is in its own record.
