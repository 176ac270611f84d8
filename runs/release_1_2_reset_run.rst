Release 1.2, reset mend run
===========================

This run lays out the reset mends of the RTL (specification, Resets, and
Memory BIST) and signs them off. It is ``make signoff`` in a clean clone of
the main tree with an empty build folder and home, brought forward in the same
folder as the flow changed, so that each stage ran again where its inputs'
content changed (below).

Faults
------

The datapath reset leaves one core register and is asserted at once, at any
phase of ``bus_clk``, and its net reaches the datapath flops at different
times. Two places sampled it through logic from registers that it does not
clear.

* ``bus_in`` and ``line_out`` toggled their overflow, underrun and realign
  flags, which sit on the chip reset, from terms of the datapath's flops and
  of the FIFOs' alive synchronizers. Where the synchronizers' leaf is reached
  first, a term such as ``accept & fifo_full`` is high for the skew between
  the leaves, and an edge inside it flips a toggle that the core then counts.
* In the core domain the assertion is launched by ``core_clk``, but its clear
  reaches the lookup's flops through a net that is buffered for slew only, and
  on through ``lookup1`` and the frame start into the commit controller's job
  registers, the bank controls, ``cm_address`` and ``mf_count``. Timed through
  the clear arcs at global route, before the mend::

      FAIL slow setup: 44 registers of the chip reset reached through the clear arcs, worst slack -1.015 ns at u_core.u_commit.job_count[8]_reg/D (494 other endpoints)

A third fault was in the SRAM wrapper's check: ``rst_n`` during a March test
clears the BIST enables and ``A_BIST_EN`` in the same instant, and the
wrapper's assertion fired in all six wrappers.

Mends
-----

``bus_in`` and ``line_out`` take each event into a flop of the datapath reset
and toggle from that flop, which the reset clears within the skew. In the
core, ``lookup1`` and the frame start reach the registers of the chip reset
through a mask, an ``sg13g2_nor2b_1`` each (``u_lookup_mask`` and
``u_frame_mask``), driven by a kept copy of the hold register that rises on
the edge that asserts the reset. The cells are the kit's own, because with the
mask written as logic synthesis folded it into the commit and bank-control
logic, where timing with the mask held still reached 46 registers. The copy is
kept apart from the hold, because synthesis first merged the two. The wrapper's
check keeps its history on the chip reset and leaves out the change that
``rst_n`` makes. The crossing entry of the datapath hold now names only the
bus domain's reset synchronizer.

Two benches of their own test the first and third faults and fail on the RTL
without the mends (verification, Reset benches). ``make reset-assert-timing``
times the core domain's assertion through the clear arcs on the final layout
with the mask held.

Flow changes
------------

The new netlist stopped the flow three times, each judged where it stopped:

.. list-table::
   :header-rows: 1

   * - Stop
     - Cause
     - Change
   * - Global route, GRT-0116 after the first repair
     - The incremental route left one track of horizontal overflow on Metal3
       where the ingress FIFO's gated clocks cross (capacity 22, usage 23)
     - A full global route after each repair was tried first. A second
       full route in the same session left the moved cells' nets without
       routes (over 1,000 EST-0026), and the stage ended at -1.62 ns, so it
       was taken back. Metal3's adjustment went from 0.5 to 0.45, which
       routed without overflow from the same placed database
   * - Sign-off, clock slew at typical
     - 218 ps against 150 at ``u_core.u_ingress_fifo.memory[20].word[10]``,
       29 of 2,700 pins: one leaf buffer drove flops in the channels on both
       sides of a macro, 400 um apart
     - The tree stage splits a leaf whose flops span more than 300 um at the
       widest gap, each part behind its own buffer (52 leaves, 106 buffers)

The ECO stage's RSZ-0074 in the run with full global routes did not recur
once the routes were incremental again.

Results
-------

``make signoff`` ended in SIGNOFF FAIL on the clocks check, with the routing
tool item open. With signoff/pending updated afterwards (three slew rows and
the shift-mode skew row with this run's figure), ``signoff run --only
clocks`` on the same layout reads the clocks check as open. Every other check
passed: size, structure, antenna, crossings (with the narrowed entry),
design, equivalence, placement, power, LVS (20 of 20), coverage, bench (17 of
17), grid, parasitics, corners, electrical, slack, macros, IR, constraints,
exceptions, SDC, gate-level simulation (24 of 24), RTL, mutants and DRC. The
own checks passed, among them ``make reset-assert-timing``::

    PASS slow setup: 2 registers of the chip reset reached through the clear arcs, worst slack 1.948 ns at u_core.u_line_aligned_sync.sync_out_reg/SCD (430 other endpoints)
    PASS fast hold: 2 registers of the chip reset reached through the clear arcs, worst slack 1.392 ns at u_core.u_bus_realign_sync.stage1_reg/SCD (417 other endpoints)

The two registers are scan inputs, reached through the scan chain from a
datapath flop. Clocks of this run::

    slew/func/typ_1p20V_25C: 168.5 ps (at most 150), u_core.u_tsi_a.arrival_byte[0]_reg/CLK; 2 of 2700 pins over
    port_skew/shift/slow_1p08V_125C/core_clk: 1.2675 ns (at most 1.2), u_core.u_bus_in.a_q[3]_reg/CLK at 4.011, mean 2.744; 4 of 627 port registers over

The remaining slew miss is a flop hung on a long-wire repeater's net that
also feeds two leaf buffers across a macro, which the leaf split leaves
alone, since that net's loads are not all flops.

.. list-table::
   :header-rows: 1

   * - Figure
     - Clock balance run (6ead350)
     - Run with slow leaves (0f48f4d)
     - This run (27556aa)
   * - Setup (ns)
     - +0.120
     - +0.193
     - +0.199 (func and bist, slow)
   * - Hold (ns)
     - +0.051
     - +0.047
     - +0.050 (shift, fast)
   * - Clock slew at typical (ps)
     - 146.8
     - 218.0
     - 168.5
   * - Port skew, core_clk shift slow (ns)
     - 1.216
     - 1.215
     - 1.268
   * - Logic power on the peak window (mW)
     - 16.470
     - 16.564
     - 16.812 (goal at most 20.49)
   * - Total power (mW)
     - 71.109
     - 71.198
     - 71.445
   * - Static drop, worst rail (%)
     - 0.553
     - 0.559
     - 0.546
   * - Cell area (um2)
     - 329,185
     - 327,619
     - 332,505
   * - Placed cells
     - 17,068
     - 17,070
     - 17,235
   * - Wire length (um)
     - 1,238,666
     - 1,227,285
     - 1,238,918
   * - Mutants, all and control (%)
     - 86.7, 95.0
     - 93.3, 95.0
     - 93.3, 95.0
   * - Coverage, lines and branches (%)
     - 99.6, 99.1
     - 99.6, 99.1
     - 99.6, 99.1

The middle column is the run of 0f48f4d, before the leaf split, which
failed only on the clock slew and the shift-mode skew.

The picture is runs/craterlet_1_2_reset_run.png.

Not checked
-----------

The build is not one uninterrupted run of one commit: the clone was brought
forward from 03fc01d to 27556aa in the same folder, and each stage ran again
where its inputs' content changed (from synthesis at 0f48f4d and at
27556aa, whose settings changed). The hand-off views, merge base, board
outputs, the kit's DRC deck and ``make own-checks-bad`` were not run on this
layout, and ``make release-1.1`` was not run. The tree stage's code was tidied after the run
(bfcef41, one proc for the two buffer splits); run again from this run's
placed database it writes the same DEF, but the later stages were not run
again from it. The clock slew and the
shift-mode skew stand in signoff/pending, and the clock balance row stays as
before, not measured again.
