Release 1.2, release run from a clean checkout
==============================================

``make signoff`` ran on a clean clone of f803ed2 with an empty build folder
and an empty home (the flow from synthesis to GDS in 55 minutes, sign-off in
851 s, then the own checks). It ended in SIGNOFF FAIL on one check, the
port-register skew of ``bus_clk`` at the slow corner, beside the open
routing tool item. The logic-power goal is met with 4.2 mW to spare. In the
same checkout ``make release-1.1`` rebuilt release 1.1 from b88987b by its
own ``make signoff`` and compared 32 figures with that commit's records, 0
failed, and ``make power-baseline`` measured the rebuilt 1.1 database on the
peak window at 81.955 mW in all and 65.270 mW during BIST, as in the power
baseline record.

Flow changes against the first run
----------------------------------

Clock trees of ``sg13g2_buf_8`` branches and ``sg13g2_buf_4`` leaves with
no dummy loads (``sg13g2_buf_16`` roots); gated branches balanced side by
side; a buffer at every macro input whose edge is over 0.45 ns after each
repair; global-route capacitances refitted to extraction (x1.10); and a
second functional ECO round that runs only where the first misses. These were
chosen on the first run's placement by a trial of the tree builder's buffer
choice (OpenROAD ``report_power`` at its default activity, core_clk after the
tree's repair):

.. list-table::
   :header-rows: 1

   * - Tree
     - buf_16 / buf_8 / buf_4 (dummy loads)
     - Clock power (mW)
     - Logic power (mW)
     - Setup / hold (ns)
     - Skew core_clk / bus_clk (ns)
   * - Tool's choice
     - 970 / 6 / 59 (295)
     - 11.325
     - 30.823
     - +0.059 / +0.101
     - 0.455 / 0.729
   * - buf_8 branches, buf_4 leaves, dummy loads
     - 255 / 484 / 312 (yes)
     - 6.412
     - 25.805
     - +0.058 / +0.106
     - 0.577 / 1.025
   * - buf_8 branches, buf_4 leaves, no dummy loads (chosen)
     - 255 / 484 / 308 (none)
     - 5.730
     - 25.132
     - +0.066 / +0.101
     - 0.570 / 1.025
   * - buf_8 branches, buf_2 leaves, no dummy loads
     - 255 / 484 / 59 and 237 buf_2
     - 5.264
     - 24.601
     - +0.058 / +0.102
     - 0.582 / 1.096

A second full run of 84a09f0 before this one stopped in its second ECO round
(RSZ-0074 on a stale global route after the first round had already met
setup and hold); f803ed2 runs that round only where the first misses, and
this run's check passed the first round's database on (``eco_round2`` 12 s).
That second run was resumed at f803ed2 and reached sign-off, but the machine
was replaced before its sign-off finished, so it gave no verdict.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s)
     - Result
   * - Clock trees
     - 41
     - 
   * - Global route
     - 99
     - setup core_clk +0.127 ns, bus_clk +2.291 ns; hold core_clk +0.101 ns, bus_clk +0.016 ns; no overflow
   * - Detailed route
     - 844
     - 0 violations
   * - ECO, shift hold
     - 1,077
     - 7 cells changed, 4 antenna diodes, 0 violations
   * - ECO, function
     - 952
     - 4 cells changed, 3 antenna diodes, 0 violations
   * - Second ECO round
     - 12
     - not needed
   * - GDS
     - 114
     - 

Sign-off
--------

.. code-block:: text

   FAIL  clocks       19 of 21 items passed, 189 s
           fail port_skew/func/slow_1p08V_125C/bus_clk: 0.69132 ns (at most 0.5), u_core.u_bus_in.a_q[7]_reg/CLK at 2.429, mean 3.121; 22 of 34 port registers over
           fail port_skew/bist/slow_1p08V_125C/bus_clk: 0.69132 ns (at most 0.5), u_core.u_bus_in.a_q[7]_reg/CLK at 2.429, mean 3.121; 22 of 34 port registers over
   OPEN  routing      5 of 6 items passed, 294 s
   figures: ... power_mw=70.922 period_ns=7.5188 setup_slack_ns=0.046088 hold_slack_ns=0.033975 ... logic_power_mw=16.284
   SIGNOFF FAIL craterlet (not signed off): 27 passed; failed: clocks; open: routing; not applicable: frozen, rebuilt, levels, faults, record

Every other check passed: lock, size, design, structure, equivalence,
placement, antenna, parasitics, crossings, corners, slack (setup +0.046 ns,
hold +0.034 ns), electrical, coverage, bench 17 of 17, macros, grid,
constrained, exceptions, sdc, LVS 20 of 20, power, static drop (0.550% on
VDD, 0.478% on VSS), gate-level simulation 24 of 24, RTL, mutants, DRC with
density, and the goals. Every own check passed: floorplan against 1.0's
(die, core, 6 macros, 124 pads), scan shift through both chains of 1,306
flops, the four-state simulations, spares (405 in 45 clusters with one
``sg13g2_dfrbp_1`` each, 2.52%, farthest 136.2 um), decap 77.7%, keep-out and
pads.

Power on the peak window
------------------------

Logic power is 16.284 mW against 27.320 mW for 1.1 on the same basis (40.4%
lower; goal at most 20.49 mW) and 21.637 mW in the first 1.2 run. The total is
70.922 mW (1.1: 81.955 mW). The power by group and unit of this run was not
tabulated.

What failed or went unchecked
-----------------------------

The port-register skew of ``bus_clk`` fails at the slow corner: sign-off
counts port budgets from the mean over all of a domain's registers, and the
576 gated ingress words (mean 3.223 ns, up to 4.775 ns in the own clock-tree
report) lift that mean above the 110 ungated registers (2.455 to 3.037 ns),
which include the bus input registers. The first 1.2 run, with
``sg13g2_buf_16`` trees, passed this item. The tree stage delays only early
gated branches. A stage that delays the ungated registers of ``bus_clk`` to
the domain's mean was tried on this run's placement: the tree stage put 1 to
5 buffers on 13 leaf nets and brought their estimated mean from 2.55 to
3.13 to 3.23 ns, but the ECO stage's detailed placement then failed
(DPL-0036 on one repair buffer), so it did not land. The own clock-balance
target of 0.6 ns is missed too (core_clk 1.041 ns, bus_clk 2.320 ns).

Not run on this layout: ``make views``, the merge base and the kit's flat DRC
deck on it, ``make board-outputs``, ``make monitor-density`` and ``make
own-checks-bad``. CI had not run on this commit when this record was written.

The routed layout is ``runs/craterlet_1_2_release_run.png``.
