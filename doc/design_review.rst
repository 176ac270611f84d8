Craterlet-VCAT design review
============================

The plan was reviewed twice before RTL, its floorplan once more when trial
synthesis made the die pad-limited, and the clock-gating plan of release 1.2
before its RTL, each time from the requirements and the
plan alone, by working concrete cases through it. Each finding below is
kept with its failing case, its severity, the fix taken into the
specification, and the testbench run or flow run that covers it. Runs are
named by their testbench arguments.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - A soft reset in mid-row, or a ``sys_fp`` moved by 100 cycles, leaves the
       read side and ``line_out`` out of step for good, with overhead zeros in
       payload and H4 or K4 in the wrong bytes.
     - serious
     - Row-start and frame-start flags travel through both FIFOs. Either soft
       reset resets the datapath in both domains. ``line_out`` drives zero until
       the head entry carries frame start at its count and realigns when flag
       and count disagree.
     - ``test=soft_reset`` (each soft reset at four columns), ``test=moved_fp``
   * - DR-2
     - A reset synchronizer on ``spi_clk`` releases only on the second or third
       edge of the first access, which is then misframed.
     - serious
     - No synchronizer on ``spi_clk``. The shift register and bit counter are
       held in reset while ``spi_csn`` is high or until the port is armed after
       ``rst_n``.
     - Every run (an identity read whose first ``spi_sck`` edge comes 30 ns
       after ``rst_n`` rises), ``test=chip_reset`` (``rst_n`` released in
       mid-access)
   * - DR-3
     - BIST started during traffic raises ``A_BIST_EN`` while the datapath
       holds ``A_MEN`` high, March patterns reach the line bus, and the banks
       keep the March background.
     - serious
     - BIST is refused during a commit or copy, holds the datapath in reset,
       keeps one quiet cycle on each side of every ``A_BIST_EN`` edge, and
       leaves both banks unused.
     - ``test=bist`` with the assertion in ``sram_256x48``
   * - DR-4
     - A low-order counter that wraps every 16 ms never steps the K4 MFI.
     - serious
     - One 12-bit frame count with the K4 MFI in bits 11:7.
     - ``test=low_order``
   * - DR-5
     - Counters loaded apart put a 16 ms boundary inside a high-order
       multiframe, so a mixed commit tears H4.
     - serious
     - The single count, loaded by one command at a frame start, with no load
       while a commit is pending.
     - ``test=workload`` (count loaded to 0x37D before a mixed commit) with
       the swap assertion in ``commit_ctrl``
   * - DR-6
     - Any change of order counted as mixed sends a new VC-4 in a spare AU-4
       to the 16 ms boundary.
     - minor
     - Classification by family, with an unused slot taking the other bank's
       family.
     - ``test=requests``
   * - DR-7
     - An egress FIFO of 8 entries cannot cover the credit round trip and
       sustains only 80 to 95% of the byte rate.
     - serious at depth 8
     - ``FIFO_DEPTH`` of 16 or 32.
     - ``test=workload`` at three core clock phases and offsets of 0 and
       4,000 ppm either way
   * - DR-8
     - K counted without the pad registers gives a latency two cycles longer
       at the pins than the bench reports.
     - minor
     - The latency is 1,080 + K from pin to pin with K = 16, measured at the
       pins.
     - ``FIGURE fp_latency_cycles`` in every run, held by the sign-off goals
   * - DR-9
     - The 8 pF board load exceeds the output pad's ``max_capacitance`` at
       slow and typical, so every output fails the electrical check.
     - serious
     - Each output pad's ``pad`` pin is held to its delay tables' range, and
       outputs are timed at 8 pF.
     - Sign-off electrical and slack checks
   * - DR-10
     - Utilization stated against the core less the keep-out disagrees with
       the tool's figure against the whole core.
     - minor
     - Utilization is defined against the core less the keep-out, and the
       floorplan check reports both figures.
     - The floorplan check in CI
   * - DR-11
     - The SRAM's fast Liberty is characterized at -55 C, not -40 C.
     - minor
     - The corner table names the mix and fast-corner SRAM figures are
       estimates.
     - The sign-off corner log

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R2-1
     - K4 sent without the multiframe alignment signal in bit 1, so the far
       end cannot find the 32-bit strings.
     - serious
     - K4 bit 1 carries ``0111 1111 110``, a zero, the extended signal label
       from ``K4_ESL`` and zeros. All eight K4 bits are specified.
     - ``test=low_order``
   * - R2-2
     - The banks hold random words after power-up, so a first commit puts
       unwritten slots live. A reset during a copy leaves the banks unequal.
     - serious
     - Both banks are cleared after ``rst_n`` before any lookup or bank
       access. The bank pointer and the commit and copy state are kept out of
       the soft resets.
     - ``test=chip_reset`` (passes from random SRAM contents),
       ``test=soft_reset`` (soft reset during the copy)
   * - R2-3
     - Without fixed pointer values, H4 and K4 can land in other bytes, and a
       swap at column 0 can catch the tail of the old multiframe.
     - serious
     - AU-4 pointer 522, TU-3 595 and TU-12 105, which start every VC with its
       frame.
     - ``test=low_order`` (H4 in row 5 and K4 in row 0 checked byte by
       byte), ``test=workload`` (swap from the first byte of the frame)
   * - R2-4
     - A displaced ``sys_fp`` can stop the line bus for good or resume it on
       the wrong row.
     - serious
     - A displaced pulse or a flag and count mismatch resets the datapath of
       both domains, which realigns from the next ``sys_fp``.
     - ``test=moved_fp``
   * - R2-5
     - A commit that changes nothing has no boundary to wait for and stays
       pending for ever.
     - serious
     - Such a commit copies the active bank over the standby bank and ends
       without a swap.
     - ``test=requests``
   * - R2-6
     - ``rst_n`` released in mid-access restarts the bit counter inside the
       access, so the rest can decode as a write.
     - serious
     - The port is armed only after ``spi_csn`` has been seen high following
       the reset.
     - ``test=chip_reset``

Third review: floorplan for the pad-limited die
-----------------------------------------------

Trial synthesis gave far fewer cells than the first estimate, so the floorplan
was revised to fit the pad ring and reviewed again on its budgets. DR-17 did
not come from the review. It is listed here because its fix changes how the
grid is fed. The fifth sign-off run (runs/fifth_signoff.rst) covers them on
the changed RTL and the new floorplan: bench, gate-level and mutant runs pass,
setup at the slow corner is +0.035 ns on the worst path (the ingress FIFO's
read byte to lane B's arrival register), the input ports meet setup and hold,
the die area is 3,686,400 um2, and the static drop is 0.545% on VDD and
0.511% on VSS with one source at each supply pad's link.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-12
     - Two macros side by side need 1,193 um before any channel, more than
       the 1,189.44 um of core width that the pad ring leaves, so rows of
       macro pairs set a die wider than the 1,920 um pad ring and a
       utilization well below 52%.
     - serious
     - One column of three facing pairs against the west core edge, no macro
       rotated, die 1,920 by 1,920 um.
     - Sign-off goal ``die_area_um2`` at most 3,686,400, and the project's
       utilization check after global placement
   * - DR-13
     - In the column no signal layer crosses a macro vertically, so the
       lookup word and the ingress FIFO byte reach lanes A and B only around
       the column's east end, 680 to 1,000 um from a bank output register or
       the FIFO read mux to lane A's address pins or lane B's far data-in pin.
       The earlier floorplan had 300 to 500 um there, and its FIFO-to-lane-B
       path only +0.187 ns of setup slack.
     - serious
     - One arrival register in each lane at the east end of its channel for
       the FIFO byte and the lookup word with their flags, and the egress
       write one core edge later (RTL change 860be0a).
     - Placed and signed-off setup at the slow corner in ``func`` and
       ``bist`` on those paths. Bench, gate-level and mutant runs on the
       changed RTL
   * - DR-14
     - The two easternmost south sites are 15 and 16, and site 16
       (x = 1,520 to 1,600 um) reaches only 34.72 um into the keep-out's span
       (x = 1,254.72 to 1,554.72 um), so the monitor's pads would not lie
       beside it.
     - minor
     - The monitor takes south sites 14 and 15, which lie wholly beside the
       keep-out, and site 16 takes the static ``test_mode`` pin.
     - The project's pad-side and monitor-site check on the final database
       (item ``monitor sites`` of ``scripts/check_targets.py``)
   * - DR-15
     - With 125 um channels the column stack is 1,187.68 um, 0.76 um taller
       than the 1,186.92 um core.
     - minor
     - The floorplan script derives the channels from the row grid (123.14
       um), with every macro on a row.
     - The floorplan check in CI (macros legal and inside the core, channel
       heights in the ``macro pair`` items)
   * - DR-16
     - Input registers placed in channel M would leave ``sys_a_data[7:2]``
       about 1,000 um unregistered from the north pads.
     - minor
     - The system-bus input registers stay at the pads, and only the ingress
       FIFO's write side sits in channel M.
     - Input-port setup and hold at slow and fast in the sign-off run
   * - DR-17
     - The ring generator's pad connection joins the core ring to the pad
       ring's TopMetal1 rails only on the west and east sides, so the grid is
       fed from two sides and the north and south supply pads feed it only
       through the pad ring.
     - minor
     - A link from each ``VDD`` and ``VSS`` pad to the ring on its own side.
     - The sign-off static-drop check, with one source at each supply pad's
       link
   * - DR-18
     - The kit's contact rules mark Cnt.b along the right edge of the
       ``IOVDD`` pad cell (in the cell's own frame) against every pad cell
       tried except the 30 mA output pad, and on the 1,920 um die the sites
       abut with no room for an I/O filler. The kit's deck on the fifth run's
       merge base marked 207, at the north ``IOVDD`` pad beside ``VDD`` and at
       the west ``IOVDD`` pad beside ``sys_a_data[0]``.
     - minor
     - Each ``IOVDD`` pad has an output pad or a corner on that edge: north
       ``IOVSS`` and ``IOVDD`` swap to sites 7 and 10 (beside
       ``line_a_data[0]``), and west ``IOVDD`` moves to site 16 at the corner
       with ``sys_a_data[1:0]`` on sites 15 and 14. Sides and signal order are
       unchanged.
     - The kit's deck on the merge base of the sixth run (``make
       merge-base-drc``)

Fourth review: release 1.2, power recovery
------------------------------------------

Release 1.2 adds register clock gating, which changes the clock architecture,
so the plan was reviewed again across ordinary operation, limits, mode
changes and budgets, and each finding was checked against the kit's Liberty
files. The review found sound the 64 gates over 1,152 FIFO storage flops, a
word write on the same edge as the read multiplexer's, the Gray-pointer
order, full and empty, commits and the first writes after each reset, about
6 ns of gate-enable setup against a 5-bit decode at both clocks, scan shift
and capture with ``scan_en`` on the test enable, spare distances and decap.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-19
     - The power check averages the whole ``test=workload`` run, bring-up
       included, and gives 4.9 mW for the six macros. The macro Liberty (37.8
       pJ a read and 48.4 pJ a write at the typical corner) at full-traffic
       access rates (77.76 M lookup reads/s, about 75 M row-buffer reads/s and
       13 M writes/s per lane) gives about 9.9 mW, and about 14.5 mW during
       the bank copy. The static-drop check therefore ran at 1.25 times a
       power below the peak, and a cut measured on that total understates
       the share of core power saved.
     - serious
     - The power window is the peak, from the bank swap of the mixed-order
       commit to the end of the copy (``from_ns``, ``to_ns``). Each macro's
       accesses in the window are counted in simulation and priced at the
       power corner's Liberty energies, and a shortfall of the check's macro
       figure is added with ``macro_mw``. Release 1.1 is measured again on
       that basis, and the target is logic power (total less pads and
       macros), at least 25% below 1.1's.
     - Sign-off power and static drop on the peak window for 1.1 and 1.2,
       with the access counts and the energy estimate beside the check's
       macro figure (``make macro-energy``)
   * - DR-20
     - A BIST sequencer gated by its own running flag never sees the start
       pulse, and a running flag kept behind the register file's gate is
       never cleared, so BIST never starts or never ends.
     - minor
     - The running flag is an ungated flop that the start write sets and the
       sequencer clears. The sequencer's gate is enabled by the start
       request, by BIST running and for the cycle after it ends.
     - ``test=bist`` and ``test=bist_fault`` on RTL and on the final netlist
   * - DR-21
     - A register that hardware also loads (a pending bit cleared when a
       count load takes effect, an indirect read's data register) keeps its
       old value if its gate is enabled only by the SPI write.
     - minor
     - Each register's gate takes its full load enable, SPI and hardware.
     - ``test=requests``, ``test=low_order`` and the workload runs, on RTL
       and both netlists
   * - DR-22
     - BIST accesses all six macros in every core cycle, about 34 mW in the
       macros alone and well above the functional peak, and no static-drop
       check sees that load.
     - minor
     - The static drop on the BIST activity is measured and recorded beside
       the functional figure.
     - Sign-off power and static drop on ``test=bist``
   * - DR-23
     - Where a gated register keeps its load-enable multiplexer, a fault that
       forces its gate open changes only power, so no test can see it with
       a fixed testbench.
     - minor
     - Every gated group loses its load-enable multiplexer, so the gate is
       its only load control.
     - Sign-off mutants at the 1.1 thresholds with the 1.1 testbench
   * - DR-24
     - Release 1.2 returns the ``ID`` and ``VERSION`` of 1.1, so software
       cannot tell the two apart.
     - minor
     - None in the design, because the programming model is unchanged and
       the 1.1 testbench defines it. A board or a test program tells 1.2
       from 1.1 by part number (integration notes).
     - None (documents)
