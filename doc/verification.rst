Craterlet-VCAT verification
===========================

The self-checking testbench drives the chip top at its pads from the
specification. A reference model in Python writes the tables that the bench
reads: for each connection map, the kind, source column and sequence number
of every line column and lane, the H4 and K4 values of all 4,096 frame counts,
and three complete line frames. At time zero the bench checks its own H4 and
K4 functions and its frame expectation against those tables. It then checks
every line byte and the position of ``line_fp`` against the model's mapping,
samples the line bus on rising edges of ``line_clk``, reads registers over
SPI, and ends each run with the error counters. A watchdog ends a hung run.

Every run starts with an identity read whose first ``spi_sck`` edge comes
30 ns after ``rst_n`` rises, reads ``BANKS_READY`` 300 core cycles after the
release, and prints ``FIGURE fp_latency_cycles``.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Run
     - What it checks
   * - ``test=workload``
     - Both lanes full with every slot remapped (VC-4, VC-3 and VC-12 on each
       lane), then a mixed-order commit with the count loaded to 0x37D, which
       must swap at 0x380, and the bank copy after it, so all six macros
       cycle. ``FIGURE throughput_permille`` counts correct bytes of the lower
       lane over frames 0x37D to 0x381.
   * - ``test=workload`` at +4,000 and -4,000 ppm
     - The same workload with the core clock offset and started 2.9 or 5.3 ns
       late, with the swap on the count wrap to 0x000 and at 0xA00.
   * - ``test=requests``
     - Reset values, reserved bits, read-only and undefined addresses, bank
       reads and the address wrap, a commit that changes nothing, a commit
       that only changes the group of a lane unused in both banks, a second
       count load, and a new VC-4 in a spare AU-4, which must swap at the next
       frame with MFI1 equal to zero. Every refusal while a commit is pending
       or a copy runs, with its reason bits.
   * - ``test=low_order``
     - A low-order commit across a 16 ms boundary, and both 32-bit K4 strings
       of all 144 VC-12 members assembled from the line bytes: the multiframe
       alignment signal, the label, the K4 MFI and sequence number.
   * - ``test=bist``
     - BIST started in mid-traffic: the line bus is zero, requests are refused
       for BIST, the result is a pass, both banks read as unused afterwards,
       and a new map is then committed and checked.
   * - ``test=soft_reset``
     - Each soft reset at four places in the frame, with the release 80 or 2
       bus cycles before a frame pulse and an access right after it. A soft
       reset inside the copy after a mixed commit, after which the copy must
       finish and a one-slot commit must not revert other slots. A soft reset
       while a low-order commit is pending.
   * - ``test=chip_reset``
     - ``rst_n`` in mid-traffic, a bank write and a commit right after the
       release (refused while the banks are cleared), reset values, zero line
       frames from cleared banks, and ``rst_n`` pulsed inside an SPI access.
   * - ``test=moved_fp``
     - One frame pulse 100 cycles late and one 100 cycles early. The line bus
       carries correct bytes or zeros, never a misplaced ``line_fp``, and
       correct frames again from the next pulse, with ``REALIGNS`` stepping by
       one each time.
   * - ``test=reset_fp``
     - Four ``rst_n`` pulses with a single frame pulse after each, at two
       release phases: a pulse on the third ``sys_clk`` edge after the third
       ``core_clk`` edge must be ignored (line bus zero, ``LINE_ALIGNED`` low,
       alignment to the next pulse), and one on the fourth must give a line
       frame exactly 1,096 cycles later. The first two wordings of this rule
       in the interface specification were wrong by one edge each, and this
       run showed it.
   * - ``test=bist_fault``
     - Seven BIST runs. In each of the first six the SRAM model sticks bit 29
       of one macro's read data at 1, in the order of the ``FAIL`` bits, and
       ``BIST_STATUS`` must read done, no pass and that macro's fail flag
       alone. The seventh has no fault and must pass on all six macros. A new
       map is then committed and checked. The run's ``+sram_fault`` names the
       macros, and the model counts BIST sessions of more than 100 clocks, so
       the same run works on RTL and netlists.
   * - ``test=ingress_overflow``
     - ``core_clk`` held low three times, for 400, 401 and 402 bus cycles from
       row 2 of a line frame, while both lanes carry the full map, so the
       ingress FIFO fills and drops byte pairs. Three lengths are used so that
       the overflow flag is likely to be left high after one of them, where a
       counter of levels instead of changes would keep counting. Before each stop
       ``INGRESS_OVERFLOWS`` and ``EGRESS_UNDERRUNS`` must read zero, and after
       it ``INGRESS_OVERFLOWS`` must be non-zero and ``REALIGNS`` must have
       stepped by one. The line bus is not checked from the stop until 1,280
       cycles after the restart, because the interface does not define it
       before the realignment. After that it must carry zeros with ``line_fp``
       low and ``LINE_ALIGNED`` low until the frame of the next ``sys_fp``,
       which must match the model byte for byte, as must the frame after it.
       ``EGRESS_UNDERRUNS`` is printed but not checked, and both counters are
       cleared after each stop. With ``+stop_cycles=10`` no byte is dropped
       and the run fails on both counters.

The runs pass from random flip-flop and SRAM contents as well as from zeros,
which sign-off also repeats on the netlists. The bench pulses ``spi_csn``
around the fall of ``rst_n`` at power-up, because in simulation an
asynchronous reset that is low from time zero never acts, and the SPI reset
is low from time zero while ``spi_csn`` is high.

Cases that the bench does not cover: ``spi_miso`` after a release with
``spi_csn`` low, changes to words 252 to 255, the K4 strings of the
multiframe before a low-order swap beyond position 10, a commit refused for
the copy, a bank read refused for the clear, and the first frame pulse after
a soft reset or at clock offsets other than nominal.

Mutants
-------

The SRAM simulation model that sign-off uses for every run wraps the kit's
behavioural core (``tb/sram_256x48_model.sv``). Without ``+sram_fault`` it
behaves as the kit's model. With it, it sticks bit 29 of the named macro's
read data at 1 during one BIST, so that ``test=bist_fault`` can show each
collar's compare.

Four of the 30 drawn mutants survive the bench (run of ``signoff --only
mutants`` on the RTL of 860be0a with ``test=ingress_overflow``: 26 of 30
caught, and 18 of 20 in the control draw):

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Mutant
     - Why no run catches it
   * - Stage 1 of bit 2, and the output of bit 1, of the ingress FIFO's
       read-pointer synchronizer, stuck
     - The ingress FIFO fills only while ``core_clk`` is stopped or slow, and
       then a wrong bit moves the point at which the write side drops bytes
       by at most seven entries. ``test=ingress_overflow`` fills the FIFO, but
       what changes is only the line bus before the realignment and the
       exact count in ``INGRESS_OVERFLOWS``, and the interface defines
       neither. With ``core_clk`` at 14 ns or 25 ns the row-buffer assertion
       in ``tsi_lane`` fires.
   * - ``fp_q`` in ``bus_in`` without reset
     - The ingress FIFO reads full until two ``sys_clk`` edges after this
       register leaves reset, so no pulse it holds is taken
       (``test=reset_fp`` checks that boundary).
   * - ``held_write`` in ``spi_port`` without reset
     - The flag is written before every request, so its reset value is never
       read.

Reset benches
-------------

Two benches of their own, beside the locked one, cover the assertion of the
resets. Sign-off runs them as extra benches in its coverage and mutant
checks, and each must end in ``BENCH PASS``.

``tb/datapath_reset_tb.sv`` holds ``bus_in``, ``line_out`` and both FIFOs,
with the core side modelled so that the line side runs aligned with the
egress FIFO holding 14 to 15 entries. Each run asserts the datapath reset 129
times, at 100 ps steps across one bus period, with the FIFOs' leaf of the net
reached a set skew before or after the leaf of ``bus_in`` and ``line_out``,
and fails on any change of the four event toggles. Every line byte pair is
checked against the system bus 1,096 cycles earlier, so that no real overflow
or underrun hides among the resets. On the RTL without the event flops the
run with the FIFOs' leaf first fails on ``overflow_toggle`` and
``underrun_toggle`` at 3 of 129 steps with 0.3 ns of skew and 10 of 129 with
1.0 ns (sign-off's build of the bench on the RTL of b4bd8c8).

.. list-table::
   :header-rows: 1

   * - Run
     - Skew and order
   * - ``+skew_ns=0.3 +order=fifo_first``
     - FIFOs' leaf 0.3 ns first
   * - ``+skew_ns=1.0 +order=fifo_first``
     - FIFOs' leaf 1.0 ns first
   * - ``+skew_ns=1.0 +order=unit_first``
     - ``bus_in`` and ``line_out`` 1.0 ns first

``tb/bist_reset_tb.sv`` drives the chip top. It commits a map and checks two
line frames, starts BIST and drives ``rst_n`` low 0.4, 3.1 or 7.9 us later
for 20, 37 or 60 core cycles. It then reads 74 words of the two banks as
unused, runs BIST again and expects ``PASS``, commits a second map and checks
four line frames byte by byte, H4 and K4 included, and ends with the error
counters at zero. On the RTL before the wrapper left out the change that
``rst_n`` makes, every run fails on the wrapper's ``A_BIST_EN`` assertion.

Not covered by these benches: skew inside a unit or between a FIFO's pointer
and alive synchronizers, skews of a bus period or more, a displaced
``sys_fp`` while locked, resets at other points of the frame or at other
clock phases, ``rst_n`` in the sequencer's settle or end states or with an
SPI access in flight, and the H4 sequence-number nibbles and K4 label bits
after the reset. The timing of the core domain's mask is not simulated; it is
checked on the layout by ``make reset-assert-timing``.

Revision 1.1 bench
------------------

The 1.1 bench is the 1.0 bench with ``eco/eco1.patch`` applied, and runs on
the patched RTL under the ``craterlet_eco1`` sign-off level. It differs in two
places. ``test=requests`` expects ``VERSION`` to read 0x0101, before and after
a write. ``test=ingress_overflow`` ends with a trial for each error counter in
which the counter's last event meets a clearing write in the same core cycle,
and the counter must then read 1.

The latency from an event to its counter is not specified, so the bench finds
the cycle from the chip's own answers. Each trial starts with ``rst_n``, with
``core_clk`` held through the reset and restarted 2.5 ns after a rising
``sys_clk`` edge, and produces the event at fixed bus cycles, so that trials
repeat exactly and only the SPI access moves. The access's request edge comes
half a core period after core edge ``s``. A read at ``s`` returns the events
counted before the edge on which a write at ``s`` would take effect, because
the interface states that reads and writes act on the same edge. Reads at
rising ``s`` find ``s*``, the first that returns the final count ``K``. The
last event is then counted on the edge of a write at ``s* - 1``, which must
leave 1, while a write at ``s*`` must leave 0. A trial without an event, a
read that falls or skips past ``K``, and a final count that differs between
trials each fail the run.

.. list-table::
   :header-rows: 1

   * - Counter
     - Event
     - ``K``
     - ``s*``
   * - ``REALIGNS``
     - ``sys_fp`` 100 cycles after the one the datapath aligned to
     - 1
     - 1
   * - ``INGRESS_OVERFLOWS``
     - ``core_clk`` held for 64 bus cycles, 300 cycles after ``sys_fp``
     - 2
     - 3
   * - ``EGRESS_UNDERRUNS``
     - The same hold, 300 cycles into the first line frame
     - 2
     - 3

On the current RTL, where each event passes a flop of the datapath reset
before its toggle, the trials find ``K`` of 1, 4 and 4 and ``s*`` of 3, 4 and
4 for the three counters (``signoff --only design,bench`` on the RTL of
b72a4ad).

With the 1.0 ``core_regs.sv`` in place of the patched one, the 1.1 bench
fails ``test=ingress_overflow`` on every counter and ``test=requests`` on the
version (run of ``signoff --only design,bench`` at 530f6ec's patch):

.. code-block:: text

   ERROR REALIGNS: an event in the cycle of the clearing write leaves 0x0000, expected 0x0001
   ERROR INGRESS_OVERFLOWS: an event in the cycle of the clearing write leaves 0x0000, expected 0x0001
   ERROR EGRESS_UNDERRUNS: an event in the cycle of the clearing write leaves 0x0000, expected 0x0001
   ERROR version: register 0x01 reads 0x0100, expected 0x0101 under mask 0xffff

With the events taken out of the trials, the run fails with ``no event in the
counter trial`` for each counter. The trials add about 570 us of simulated
time to ``test=ingress_overflow``, most of it spent bringing the line bus back
to correct frames after the last trial.

Not covered by the 1.1 trials: an event in the middle of a burst meeting the
clearing write, a clearing write that meets an event while the counter holds
0xFFFF, and clock phases or core periods other than the one the trials use.
``K`` for ``EGRESS_UNDERRUNS`` depends on the hold length and on how many flag
changes the stopped core misses, which the interface does not fix, so a
change there would fail the run rather than pass it.
