Release 1.2, clock run
======================

This run mends the two clock misses of the antenna run, the clock slew at the
typical corner and the port-register skew of ``core_clk`` in scan shift, and
the setup path that a first mend of the tree broke (specification, Revision
1.2, the clock tree paragraphs). It is ``make signoff`` at e68aa4e in a clean
clone, one uninterrupted run from synthesis. Sign-off was then run again on
the same build at 4edfa6c, whose only change for sign-off is signoff/pending
without the four clock rows. The commits after e68aa4e change only documents,
records and signoff/pending.

Faults
------

The antenna run (48f630a) listed four clock rows in signoff/pending::

    craterlet:clocks:slew/func/typ_1p20V_25C  248.7 ps against 150 at u_core.u_tsi_a.u_ram0.dout[24]_reg/CLK
    craterlet:clocks:port_skew/shift/slow_1p08V_125C/core_clk  1.2241 ns against 1.2

The slew row stood for func, shift and bist alike. The register hung on the
net of the branch buffer ``clkbuf_6_28_0_core_clk_in_regs``, 310 um away
across the lane A macro, beside three leaf buffers. The tree stage split only
nets whose loads were all registers, so it never saw that one.

In shift ``core_clk`` reaches ``bus_clk``'s registers through the test input
of ``u_bus_clk_mux``. That input hung on a leaf of ``core_clk``'s tree,
1.6 ns from the pad at the slow corner, and the mux and ``bus_clk``'s tree
below it added about 2.1 ns more, so ``bus_clk``'s 723 registers
reached 3.98 ns on average against 2.32 ns for ``core_clk``'s 1,902. With
the mean of all registers at 2.758 ns, the bus input registers stood 1.15 to
1.22 ns after it (``a_q[3]`` at 3.982 ns). The delay buffers that align
``bus_clk``'s ungated flops in func had no bound in shift.

Changes
-------

The tree stage (flow/cts.tcl) now gives every register that hangs farther
than 150 um from a repeater whose net also drives buffers a buffer of the
driver's size beside it. There were 32 on this placement, up to 382 um from
their drivers.

The test inputs of the two clock muxes leave the tree while it is built. Each
is then joined, through an ``sg13g2_buf_8`` at the mux, to the tree output
whose estimated arrival puts the domain's mean in shift nearest
``core_clk``'s (the tree stage's ``test_clock_taps.tsv``, placement
estimate):

.. list-table::
   :header-rows: 1

   * - Mux
     - Target at the test input (ns)
     - Tap
     - Test input (ns)
     - Domain mean in shift (ns), against core_clk's 2.293
   * - ``u_bus_clk_mux``
     - 0.461
     - first buffer after the ``core_clk`` pad, 599 um away
     - 0.986
     - 2.818
   * - ``u_spi_clk_mux``
     - 1.668
     - a branch net over two leaf buffers, 297 um away
     - 1.766
     - 2.391

``bus_clk``'s target cannot be reached, so its mux takes the earliest output.
Shift hold then needed 1,477 buffers, against 1,618 in the tree-stage trial.

A first run with these two changes (32ec91e, ``make signoff`` in a clean
clone) met both clock limits but failed setup and slew::

    fail setup/func/slow_1p08V_125C: -0.12741 ns (at least 0), u_core.u_ingress_fifo.rd_binary[1]_reg/Q to u_core.u_tsi_b.arrival_byte[2]_reg/D
    fail slew/func/slow_1p08V_125C: 9 pins over; worst u_core.u_ingress_fifo.memory[18].u_gate.u_cell/SCE 2.636 ns (at most 2.507)

On the failing path the read multiplexer's last two gates, an
``sg13g2_nand3_1`` and an ``sg13g2_a22oi_1``, drove 0.13 and 0.10 pF with
1.72 and 1.51 ns edges after extraction. Both ECO rounds swapped pins on them
and judged the result from global-route estimates (+0.105 and +0.103 ns),
which extraction did not bear out. The nine slow pins were the scan enable's
``fanout8012``, an ``sg13g2_buf_1`` driving eight loads. On the tree-stage
trial of the antenna run record, the same path failed through an
``sg13g2_and2_2`` on 0.41 pF.

Two changes followed. Global routing now repairs setup once more after the
macro diodes, whose legalization moves logic and reroutes its nets around the
macros. It took setup at global routing from -0.215 ns (antenna run) and
-0.40 ns (tree-stage trial) to +0.240 ns. In the first run the diodes took
it from +0.145 to -0.045 ns, and the repair after them to +0.234 ns. And
every standard-cell output on a data net with an edge over 1.0 ns at the slow
corner gets an ``sg13g2_buf_4`` beside it that takes all its loads, at global
routing and in each ECO round, with nets into pads and dont_touch cells left
alone. In this run that was 176 buffers at global routing, 30 in the
shift-mode round, 4 in the first functional round and none in the second.

Results
-------

``make signoff`` at e68aa4e ended with every check passing but routing (the
tool item) and clocks, which passed its 21 items and failed only on the four
pending rows, each with "nothing fails under the pending row: remove the
row". With those rows removed, sign-off on the same build at 4edfa6c ended in
SIGNOFF OPEN, with only the routing tool item open. Electrical passed 28 of
28 items and slack 63 of 63. Every own check passed, among them::

    PASS antenna ratios: 0 gates flagged (0 items), 0 fail, 0 over the limit stand within 220, worst metal ratio 0.0

which took 475 s.

.. list-table::
   :header-rows: 1

   * - Figure
     - Antenna run (48f630a)
     - First clock run (32ec91e)
     - This run (e68aa4e)
   * - Clock slew at typical (ps, limit 150)
     - 248.7
     - 74.0
     - 70.7
   * - Port skew, core_clk in shift, slow (ns, limit 1.2)
     - 1.224 (``a_q[3]``)
     - 0.465 (``valid_pipe[7]``)
     - 0.481 (``valid_pipe[7]``)
   * - Setup (ns)
     - +0.133
     - -0.127
     - +0.217
   * - Hold (ns)
     - +0.057
     - +0.081
     - +0.070
   * - Setup at global routing (ns, flow estimate)
     - -0.215
     - +0.240
     - +0.256
   * - Slew misses, slow
     - none
     - 9 SCE pins, 2.636 ns
     - none
   * - Logic power on the peak window (mW)
     - 16.899
     - 16.898
     - 16.967 (goal at most 20.49)
   * - Total power (mW)
     - 71.543
     - 71.548
     - 71.617
   * - Static drop, worst rail (%)
     - 0.53
     - 0.54
     - 0.55
   * - Cell area (um2)
     - 338,863
     - 336,294
     - 339,220
   * - Wire length (um)
     - 1,266,940
     - 1,265,370
     - 1,269,924
   * - Strict antenna check on the GDS
     - 0 gates flagged
     - passed, 2 gates standing within 220 (worst 200.9)
     - 0 gates flagged
   * - Mutants, all and control (%)
     - 93.3, 95.0
     - 93.3, 95.0
     - 93.3, 95.0
   * - Clock balance, core_clk and bus_clk (ns, own report, limit 0.6)
     - 0.988, 1.539
     - 1.062, 1.530
     - 1.044, 1.685

Spares are 2.44% of instances, the farthest cell 138.9 um from a cluster,
and decap covers 76.7% of the empty row area. Of the 1,596 diode targets at
the macros, 8 stand 21 to 33 um from their start and the rest within 20 um
(``final_macro_diodes.tsv``). In all, 1,057 diodes were placed. Detailed
routing took 1,519 s and the shift-mode ECO round 1,393 s, against 1,052 and
504 s in the antenna run.

The worst setup path is still the ingress FIFO's read into lane B,
``rd_binary[0]`` to ``u_tsi_b.arrival_byte[4]``, at +0.22 ns in the flow's
final report, with no edge on it slower than 0.82 ns. The shift port skew
figures are the largest distance of a port register from the mean of all
registers, read from sign-off's ``sta.tsv`` and ``audit.tsv``. The clock
balance between gated and ungated sinks stays in signoff/pending. Its
``bus_clk`` figure rose by 0.15 ns between the two runs of this record with
the same tree, since late gated branches are reported but not sped up.

The picture is runs/craterlet_1_2_clock_run.png.

Not checked
-----------

The hand-off views, merge base, board outputs, the kit's full DRC deck,
``make own-checks-bad`` and ``make release-1.1`` were not run on this layout.
The clock balance stands in signoff/pending.

The tree stage picks each test clock tap by an estimate and does not hold
the result to sign-off's 1.2 ns itself. Only sign-off's clocks check does.
``bus_clk``'s tap is a 599 um unbuffered wire on the net of the pad's first
buffer, which also feeds the root of ``core_clk``'s tree. The slow-edge
buffers of global routing can still be removed or downsized by the repair
and power recovery that follow them there. The ECO rounds buffer what is
left, 34 drivers in this run.
