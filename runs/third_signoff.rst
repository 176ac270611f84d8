Third full sign-off run
=======================

The third run built the design with the flow of 308fb48 (RTL of d3aaa4f):
clock wires over 400 um get a buffer after the tree, the repair after global
routing has a setup margin of 0.25 ns, and shift-mode hold repair a margin of
0.2 ns. Global routing ended with core_clk at +0.259 ns (slow) and the router
with 0 violations and 0 antenna violations. ``signoff run`` took 53 minutes
with six jobs on a clean clone of a9398d0, whose flow changes came after this
build and were later taken back, so the run judged this build as it stands.

The verdict was SIGNOFF FAIL, but only because two pending rows of the first
run had nothing left to hold: clock slew (worst 78.9 ps at typical against
150) and capacitance both passed. Everything else passed or was open on its
row: lvs 23 of 23, drc with density, antenna, equiv, gatesim 18 of 18,
crossings 9 of 9, grid, ir, power, macros, placement, bench, coverage, goals.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, slow corner (func and bist)
     - -0.024 ns at 1 of 5,926 endpoints
   * - Hold slack, shift mode, fast corner
     - -0.065 ns at 1 endpoint
   * - Port skew, bus_clk, slow (limit 0.5 ns)
     - 0.330 ns
   * - Port skew, core_clk in shift mode, slow (limit 1.2 ns)
     - 0.725 ns
   * - Clock-pin slew at typical
     - 78.9 ps
   * - Static drop, VDD and VSS
     - 0.52% and 0.64% (limit 1.6%)
   * - Power at the peak workload, slow corner
     - 56.7 mW, of which the pads take 26.7 mW
   * - Wire length, cell area
     - 1,230,664 um, 347,909 um2

Worst setup path, func, slow corner (excerpt of sign-off's setup.rpt):

.. code-block:: text

   2.1605 ^ u_core.u_ingress_fifo.rd_binary[0]_reg/CLK
   2.5021 v u_core.u_ingress_fifo.rd_binary[0]_reg/Q      (sg13g2_sdfrbpq_1)
   ... eight fanout buffers and an inverter ...
   6.5188 ^ _08463_/Y (sg13g2_nand3_1)
   8.4482 v _08466_/Y (sg13g2_nand3_1)   178 fF, slew 2.40 ns, delay 1.93 ns
   9.1644 v u_core.u_tsi_b.u_write.entry_byte[3]_reg/D
   9.1402   data required time
  -0.0242   slack (VIOLATED)

Worst hold path, shift, fast corner:

.. code-block:: text

   0.1337 ^ g_scan[0].u_pad_scan_in/p2c  (input delay 0)
   1.2081 ^ u_core.u_regs.reg_rdata[10]_reg/SCD  after four hold delay cells
   1.3315 ^ u_core.u_regs.reg_rdata[10]_reg/CLK  (core tree, 16 levels)
   1.2728   data required time
  -0.0646   slack (VIOLATED)

The setup path ends in a one-drive NAND that drives 178 fF across the die
from the ingress FIFO to lane B's row-buffer write. Repair after global
routing had seen it with margin, and extraction put it 0.28 ns lower. The
hold miss is the first flip-flop of scan chain 0, whose clock came out later
after extraction than the estimate that shift-mode hold repair used. Both
are single endpoints on the routed design, so the next step is an ECO on the
routed database, with timing repair on the flow's own extraction, rather
than another pass through placement.
