Release 1.2, first full run
===========================

The first layout of the clock-gated RTL (b2b7e08) ran every stage in the main
build folder with the flow of 61e9ad7 (02:00 to 04:21; detailed routing took
40 minutes and the two ECO stages 31 and 24), and was signed off at 99a8e4c with the
peak power window, the counted macro power and the gating checks. It ended in
SIGNOFF FAIL on three items, and the logic-power goal was missed by 1.15 mW.
Timing and power were judged at placement and global route before detailed
routing started.

Placement and clock trees
-------------------------

Synthesis gave 8,263 cells against 10,741 for 1.1, because 1,152 storage flops
lost their recirculation multiplexers. The placer left 71 of the 81 gates more
than 25 um from the centre of their registers, and the global-placement stage
moved each of them beside the register nearest that centre. A storage word's
18 flops sit along the read multiplexer's bit slices, so a word spreads over
about 210 um and its gate serves a small tree of its own.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup, core_clk (ns)
     - Hold, core_clk (ns)
     - Note
   * - Detailed placement (ideal clocks)
     - +0.001
     - 
     - 
   * - Clock trees, after repair
     - +0.059
     - +0.101
     - 37 early gated branches delayed by 59 buffers
   * - Global route, after repair and recovery
     - +0.120
     - +0.100
     - no overflow
   * - Detailed route, extracted, before the ECO
     - -0.672
     - 
     - 9 endpoints
   * - Final (sign-off)
     - -0.127
     - +0.10 or better
     - 3 endpoints

The tree has 1,166 clock buffers against 750 in 1.1, because each gate drives
its own branch of up to 18 registers behind a fanout limit of 8. Power
recovery by downsizing after the tree and after global route changed less
than 50 um2, because the repair had already sized most cells to the slack.

Sign-off
--------

.. code-block:: text

   FAIL  electrical   25 of 28 items passed, 252 s
           fail slew/func/slow_1p08V_125C: 1 pins over; worst u_core.u_tsi_a.u_ram1.u_macro/A_MEN 0.6589 ns (at most 0.5952)
   FAIL  slack        61 of 63 items passed, 254 s
           fail setup/func/slow_1p08V_125C: -0.12738 ns (at least 0), u_core.u_ingress_fifo.rd_binary[4]_reg/Q to u_core.u_tsi_b.arrival_byte[0]_reg/D; 3 of 6280 endpoints miss, by 0.2286 ns in all
   FAIL  goals        5 of 6 items passed, 0 s
           fail logic_power_mw: 21.637 (at most 20.49)
   SIGNOFF FAIL craterlet (not signed off): 24 passed; failed: slack, electrical, goals; open: routing; not applicable: lock, frozen, rebuilt, levels, faults, record

Everything else passed: equivalence, the RTL comparison, structure, crossings
(with the SPI request now captured in the core domain), bench 17 of 17,
gate-level simulation 24 of 24, coverage 99.6% of lines and 99.1% of
branches, mutants 27 of 30 and 19 of 20 with the gating checks, hold
(+0.066 ns, shift at the fast corner), clocks, static drop, LVS 20 of 20, DRC
with density and antenna. Lock was not applicable because the run was made in
a worktree of the commit with no lock beside it; CI's lock check passed on the
same tree. Every own check passed: scan shift, the four-state simulations,
floorplan, spares (405 cells in 45 clusters with one ``sg13g2_dfrbp_1`` each,
2.48%, farthest 136.2 um), decap 77.3%, and the macro and pad placements equal
to 1.0's.

The setup miss is the ingress read address, which fans out through six
buffers to the read multiplexer of 32 gated words and on to lane B's arrival
register. Its launch flop hangs on a later leaf of the core tree than the
capture flop (0.19 ns), and the last stage is an ``sg13g2_a22oi_1`` with a
1.41 ns edge. Setup read +0.120 ns at global route and -0.672 ns once
extracted (1.1 read +0.020 ns at the same point), and the ECO's setup round
recovered 0.55 ns of it.
The slew miss is one macro enable, which the ECO's slew repair did not reach.

Power on the peak window
------------------------

.. list-table::
   :header-rows: 1

   * - Group (mW, per-instance list)
     - 1.1 baseline
     - 1.2 first run
   * - Clock tree buffers
     - 13.473
     - 10.017
   * - Egress FIFO registers and gates
     - 2.566
     - 1.144
   * - Ingress FIFO registers and gates
     - 1.481
     - 1.087
   * - Hold and repair buffers
     - 2.144
     - 2.351
   * - Register file
     - 0.770
     - 0.290
   * - BIST sequencer
     - 0.185
     - 0.012
   * - Lanes, lookup, commit and the rest
     - 6.701
     - 6.737
   * - Logic (total less pads and macros)
     - 27.320
     - 21.638
   * - Sign-off's groups: clock, sequential, combinational
     - 14.028, 10.719, 2.573
     - 10.746, 8.164, 2.727
   * - Pads
     - 35.929
     - 35.933
   * - Macros (without ``macro_mw``)
     - 10.702
     - 10.701
   * - Total with ``macro_mw``
     - 81.955
     - 76.276
   * - Static drop VDD, VSS (%)
     - 0.673, 0.732
     - 0.720, 0.554
   * - During BIST: total (mW), drop VDD, VSS (%)
     - 65.270, 0.795, 0.765
     - 58.500, 0.796, 0.675

Logic power fell by 20.8%, short of the 25% goal (20.49 mW) by 1.15 mW. The
gated registers saved 2.6 mW and the clock tree 3.5 mW. The tree's buffers
are still 10.0 mW: every level of the core tree is built of
``sg13g2_buf_16``, the 81 gates' clock pins switch on every edge, and the
extra branches add 416 buffers. That is the first place to look next.

What failed or went unchecked
-----------------------------

The clock-tree report on the final database gives a skew of 0.698 ns on
``core_clk`` and 1.456 ns on ``bus_clk`` over gated and ungated sinks
together, against a target of 0.6 ns, because late gated branches are only
reported, not sped up. Timing closes on ``bus_clk`` with 2.6 ns to spare, but
the balance asked for is not met.

Two clock nets on ingress word gates drive 10 loads after antenna repair added
diodes. Sign-off counts a diode as capacitance, not as fanout, so this is not
one of its items. A fix that gives such a buffer a twin was written after
this run and has not been run in the main build.

No release run was made from a clean checkout, ``make views``, the merge base,
the kit's flat DRC deck, ``make board-outputs`` and ``make monitor-density``
were not run on 1.2, ``make own-checks-bad`` was not run on the 1.2 database, and the power at placement was not measured (sign-off's
power check needs the routed, extracted design).

The routed layout is ``runs/craterlet_1_2_first_run.png``.
