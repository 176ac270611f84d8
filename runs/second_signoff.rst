Second full sign-off run
========================

The second ``make signoff`` run answered the misses of the first. It used
the RTL of d3aaa4f and the flow of 6c9f3f4 with its margins: a setup margin
of 0.15 ns and a capacitance margin of 25% in the repair after global
routing, a second setup pass after hold repair, and a shift-mode hold margin
of 0.25 ns. Two additions were in the working tree and not committed as run:
a buffer on every clock wire longer than 150 um after the tree, and a second
metal fill pass of 1 um squares at 1.5 um on Metal2 and Metal3.

The flow took 57 minutes and ``signoff run`` another 57, with six threads
and six jobs. The verdict was SIGNOFF FAIL.

.. code-block:: text

   FAIL  slack      setup/func/slow_1p08V_125C: -0.026814 ns,
                    u_core.u_ingress_fifo.rd_binary[0]_reg/Q to
                    u_core.u_tsi_b.u_write.entry_byte[6]_reg/D; 1 of 5927 endpoints miss
                    (the same in bist)
   FAIL  clocks     port_skew/func/slow_1p08V_125C/bus_clk: 0.66558 ns (at most 0.5),
                    u_core.u_line_out.line_fp_reg/CLK at 4.259, mean 3.593;
                    11 of 34 port registers over (the same in bist)
                    port_skew/shift/slow_1p08V_125C/core_clk: 1.4976 ns (at most 1.2),
                    u_core.u_spi_reset.u_armed/CLK at 1.772, mean 3.27;
                    74 of 593 port registers over
   OPEN  routing    top_layer: 48 nets above Metal5 (the ports on their bond pads)
   OPEN  mutants    all: 83.333 % (at least 85), 25 of 30 caught
   ERROR record     runs/signoff.csv has no row for craterlet

The capacitance, clock slew, shift hold, gate-level and density misses of the
first run were gone, and their pending rows then failed as stale. Other
figures of this run:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Hold slack, worst of all modes and corners
     - +0.0006 ns (shift, typical)
   * - DRC with density, LVS, antenna
     - 0 violations, 23 of 23 items, pass
   * - Gate-level runs
     - 18 of 18, synthesized and final netlists, from three random starts
       and all ones
   * - Static drop
     - 0.53% (5.7 mV), limit 1.6%
   * - Power at the peak workload, slow corner
     - 57.3 mW, of which the pads take 26.7 mW
   * - Cell area, logic cells
     - 370,314 um2, 10,233
   * - Utilization as the command counts it
     - 50.3%

The setup miss moved from the commit controller to an ingress FIFO read into
lane B's row-buffer write, a path across the die that the second setup pass
did not reach. The port-skew misses came with the 143 clock buffers that the
150 um wire limit put into 67 clock nets. They delayed the branch of the line
output registers against the rest of ``bus_clk`` and lengthened the
``core_clk`` tree in shift mode against the SPI registers' short branch. The
shift hold margin of 0.25 ns bought 3,037 hold buffers against 103 at 0.1 ns.
The next run limits clock wires to 400 um, raises the setup margin to 0.25 ns
and lowers the shift hold margin to 0.2 ns, and ``make signoff`` records its
figures.
