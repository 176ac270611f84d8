Sixth full sign-off run: pad order and supply links
===================================================

This run rebuilt the design from a clean checkout of 20eefdb with an empty
build folder. ``make signoff`` ran every stage, the sign-off command
(``signoff run signoff/craterlet.toml -j 12 --record``) and the project's own
checks, and every stage was run by ``make``. The stages took 71 minutes
(synthesis at 11:21, the GDS at 12:32), half of it detailed routing, and
sign-off 39 minutes, most of it the DRC deck. The verdict was SIGNOFF OPEN,
with the routing check's tool item as the only open row, and every own check
passed. The kit's DRC deck run flat on the merge base of its GDS found no
marker outside the kit's own cells but one density window that the
monitor's square explains (Merge base DRC).

Changes since the fifth run
---------------------------

Pad order. The kit's contact rules mark Cnt.b along the right edge of the
``IOVDD`` pad cell, in the cell's own frame, against every pad cell except
the 30 mA output pad. On this die the sites abut, so no I/O filler fits
between two pads. The fifth run's GDS had 207 such markers, at the north
``IOVDD`` pad beside ``VDD`` and at the west ``IOVDD`` pad beside
``sys_a_data[0]``. The north ``IOVDD`` and ``IOVSS`` pads now swap places
(sites 10 and 7), so that ``line_a_data[0]`` stands on that edge, and the
west ``IOVDD`` pad moves to site 16 against the north-west corner, with
``sys_a_data[1:0]`` on sites 15 and 14 (design review, DR-18). Before the
run, the kit's deck was run on the fifth run's pad ring alone, with the pads
moved that way in the GDS. It marked Cnt.b 207 and TV2.b on the ring as built
and only the kit's own metal1_pin_Offgrid markers on the moved ring.

Supply links. Each link had put TopVia2 cuts over the ``VDD`` pad's rail,
among the 228 cuts that join that rail to the pad's own TopMetal2 pin, and
the kit's deck marked TV2.a 520 and TV2.b 2124 there. Over a pad with such a
pin the link now only overlaps it. The grid's TopVia2 cuts are collected once
per net instead of on every call, which gave the same special wiring shape
for shape on the reordered ring.

Results
-------

.. code-block:: text

   PASS  antenna      1 of 1 items passed, 77 s
   PASS  bench        16 of 16 items passed, 151 s
   PASS  electrical   28 of 28 items passed, 207 s
   PASS  slack        63 of 63 items passed, 210 s
   PASS  clocks       21 of 21 items passed, 340 s
   PASS  gatesim      22 of 22 items passed, 653 s
   PASS  ir           2 of 2 items passed, 718 s
   PASS  lvs          20 of 20 items passed, 909 s
   OPEN  routing      5 of 6 items passed, 951 s
           fail top_layer: 48 nets above Metal5: core_clk on TopMetal2 at 920.000 105.000 um, ...
   PASS  mutants      2 of 2 items passed, 1162 s
   PASS  drc          3 of 3 items passed, 2303 s
   PASS  goals        5 of 5 items passed, 0 s
   SIGNOFF OPEN craterlet (not signed off): 28 passed; open: routing; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Fifth run
     - This run
   * - Setup slack, slow corner, worst of func and bist
     - +0.035 ns (ingress FIFO read pointer to lane B's arrival register)
     - +0.135 ns (lane B's read buffer to the egress FIFO)
   * - Hold slack, fast corner, worst of all modes
     - +0.104 ns
     - +0.106 ns (``line_fp`` register's scan input)
   * - Port skew, bus_clk, slow (limit 0.5 ns)
     - 0.202 ns
     - 0.150 ns
   * - Port skew, core_clk in shift mode, slow (limit 1.2 ns)
     - 0.620 ns
     - 0.565 ns
   * - Clock slew at the registers, typical (limit 150 ps)
     - 91.6 ps
     - 100.9 ps
   * - Static drop, VDD and VSS (limit 1.6% each)
     - 0.545% and 0.511%
     - 0.506% and 0.614%
   * - Power of the peak workload, slow corner
     - 57.5 mW
     - 57.5 mW
   * - Antenna
     - 0 nets
     - 0 nets
   * - Sign-off DRC with seal ring and density fill
     - 0
     - 0
   * - The kit's deck on the merge base, outside the kit's cells
     - TV2.a 520, TV2.b 2124, Cnt.b 207, M2Fil.h and M3Fil.h one window
     - M2Fil.h and M3Fil.h one window
   * - LVS
     - 20 of 20 items
     - 20 of 20 items
   * - Gate-level runs
     - 22 of 22
     - 22 of 22
   * - Mutants caught, drawn and control
     - 26 of 30, 17 of 20
     - 26 of 30, 17 of 20
   * - Line and branch coverage
     - 96.9% and 95.8%
     - 96.9% and 95.8%
   * - Placed cells, standard-cell area
     - 18,904, 347,851 um2
     - 18,906, 348,062 um2
   * - Wire length
     - 1,024,807 um
     - 1,016,426 um

The VSS drop rose by 0.10 points with the placement of the clock buffers
that now carry its worst point (``clkbuf_6_6_0_core_clk_in_regs`` at 1,018,
768 um), which stays within a third of the limit.

The shift-mode ECO stage found no hold endpoint under its margin. The
functional stage read one setup endpoint under its 0.1 ns margin (+0.020 ns at
``u_cm_bank0.u_collar.bist_fail_reg``), resized one cell, read +0.165 ns
before routing it, and rerouted two nets with 0 router violations and no
antenna violation. After routing, the flow's view and sign-off's both read
+0.135 ns.

The own checks all passed on this build: the floorplan check on the placed
database (51.24% utilization, die 3,686,400 um2, the column, the monitor
sites), scan shift through chains of 1,293 and 1,294 flops (0 wrong bits),
the four-state check on the RTL, synthesized and final netlists, spares (405
cells in 45 clusters, 2.23% of instances, farthest 139.3 um), decap (78.0% of
the empty row area), the keep-out, the pad sides in map order, the signal
layers and the port pins. ``make views`` passed on this build (14 views read
back).

ECO and sign-off timing
-----------------------

``make slack-compare`` on this build, worst five endpoints:

.. list-table:: func, slow_1p08V_125C, setup
   :header-rows: 1

   * - Endpoint
     - Startpoint
     - Flow (ns)
     - Sign-off (ns)
   * - u_core.u_egress_fifo.memory[6][8]_reg/D
     - u_core.u_tsi_b.u_read.buffer_d[0][1]_reg/Q
     - +0.135
     - +0.135
   * - u_core.u_egress_fifo.memory[7][8]_reg/D
     - u_core.u_tsi_b.u_read.buffer_d[0][1]_reg/Q
     - +0.137
     - +0.137
   * - u_core.u_egress_fifo.memory[4][8]_reg/D
     - u_core.u_tsi_b.u_read.buffer_d[0][1]_reg/Q
     - +0.139
     - +0.139
   * - u_core.u_egress_fifo.memory[2][8]_reg/D
     - u_core.u_tsi_b.u_read.buffer_d[0][1]_reg/Q
     - +0.141
     - +0.141
   * - u_core.u_egress_fifo.memory[5][8]_reg/D
     - u_core.u_tsi_b.u_read.buffer_d[0][1]_reg/Q
     - +0.144
     - +0.144

6667 endpoints in both, flow minus sign-off from -3.0565 to +0.0001 ns.

.. list-table:: func and shift, fast_1p32V_m40C, hold
   :header-rows: 1

   * - Endpoint
     - Startpoint
     - Flow (ns)
     - Sign-off (ns)
   * - u_core.u_line_out.line_fp_reg/SCD
     - u_core.u_line_out.line_b_data[7]_reg/Q
     - +0.106
     - +0.106
   * - u_core.u_tsi_b.u_read.remainder1[4]_reg/SCD
     - u_core.u_tsi_b.u_ram1.dout[4]_reg/Q
     - +0.122
     - +0.122
   * - u_core.u_tsi_b.u_ram0.dout[2]_reg/SCD
     - u_core.u_tsi_b.u_ram0.dout[1]_reg/Q
     - +0.135
     - +0.135

In func, 6598 endpoints in both, flow minus sign-off from -3.3205 to +0.0001
ns. In shift, 6669 endpoints, from -0.0001 to +0.0001 ns. As in the fifth
run, the endpoints where the two differ by up to 3 ns are the line-bus
outputs, which sign-off times against the forwarded ``line_clk`` one corner
at a time.

Merge base DRC
--------------

``make merge-base`` found only fill inside the monitor's square and removed
it, and ``make merge-base-drc`` ran the kit's deck (``run_drc.py``, default
rules with density, four parallel parts) on the result. Every part had
finished by 15:17, the last being ``sg13g2_maximal``, which holds the rules
outside the deck's tables, runs in one thread and took 9,844 s. The deck
marked these rules, and no other.

.. list-table::
   :header-rows: 1

   * - Rule
     - Markers
     - Where
   * - metal1_pin_Offgrid
     - 4,860
     - Inside the kit's cells: 768 in each of the six SRAM macros and 252 in
       the 30 mA output pads
   * - Pad.fR (Metal2 to TopMetal2)
     - 797
     - Inside the kit's pad cells, where each bond pad meets its I/O cell.
       Sign-off's DRC lists the same 797 and does not count them
   * - Pad.kR, a recommended rule
     - 576
     - The 144 TopVia2 cuts under the pad opening that the kit's bond pad
       cell draws, reported once for each of its four orientations
   * - Pad.d1R, a recommended rule
     - 4
     - The kit's bond pad cell against the Activ of the I/O cell that it
       abuts, once for each orientation
   * - M2Fil.h, M3Fil.h
     - 1 each
     - The 800 um window from (800, 400) to (1,600, 1,200) um, which holds
       most of the square: Metal2 22.9% and Metal3 23.9% against 25%. The
       fill of the same GDS before the square is emptied meets both

The fifth run's record placed all 4,860 metal1_pin_Offgrid markers in pad
cells. Counted by the cell that holds them on this run's merge base, 4,608
of them lie in the SRAM macros and 252 in the output pads.

What failed or was not checked
------------------------------

- The routing check's item on ports above Metal5 stays open with its
  ``tool:`` reason, and the own check stands in for it. Sign-off 1.6d,
  tried again on the fifth run's build before this run, gave the same 48
  ports on their TopMetal2 bond pads.
- The kit's deck on the merge base is not clean. Its markers lie inside the
  kit's own cells (offgrid pins, and the recommended pad rules Pad.fR, Pad.kR
  and Pad.d1R), which the project does not draw, and in one density window
  that the emptied square leaves short. The deck was not run on the GDS with
  the square's fill, where sign-off's DRC passed density.
- The pad ring was checked against the corner cell only through the moved
  ring of the fifth run and through this run's merge base. No I/O filler was
  tried, because the sites abut.
- Mutants: the same four of 30 survive as in the fifth run, two of them
  read-pointer synchronizer bits of the ingress FIFO (verification record,
  Mutants). ``test=ingress_overflow`` came in after this run's commit. At
  6719c76 it passed in ``signoff run --only bench,gatesim`` on this run's
  build (bench 17 of 17, gate-level 24 of 24) and caught one more control
  mutant in a mutants-only run, but not the synchronizer bits.
- The hand-off views of this run were made with the views script of 20eefdb,
  whose timing models still carry the board's driving cell.
