First full sign-off run
=======================

``make signoff`` built every stage from synthesis to the GDS at
``FIFO_DEPTH`` 32 with six threads, and ``signoff run signoff/craterlet.toml``
started at 20:43 on that build. The RTL is the one committed at 91edc6e. The
flow scripts are those of commit 6c9f3f4 before its last margin changes to
the global-route and shift-hold stages. The sign-off run took 49 minutes with
six jobs and ended in SIGNOFF FAIL.

Flow figures from the same build:

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
   * - Router violations after detailed routing
     - 0
   * - Scan chains
     - 1,257 and 1,258 flip-flops, one lock-up latch each
   * - Spare cells
     - 2.21% of instances, farthest cell 134.0 um, 180 um grid
   * - Decap
     - 78.0% of the empty row area
   * - Antenna (``check_antennas``)
     - 0 violations

Checks that passed: lock, design, size, structure, antenna, equiv, rtl,
parasitics, corners, placement, bench, coverage, grid, power, lvs (23 of 23),
macros, constrained, exceptions, sdc, ir and goals. Mutants stayed open on
their pending row (25 of 30). The static drop at the peak
workload's power is 0.52% on VDD and 0.55% on VSS, against 1.6%.

Checks that failed, with the tool's lines:

.. code-block:: text

   FAIL  slack        60 of 63 items passed
     fail setup/func/slow_1p08V_125C: -0.063606 ns, u_core.u_commit.state[1]_reg/Q
          to u_core.u_lookup.bank_address0[1]_reg/D; 2 of 5926 endpoints miss
     fail hold/shift/fast_1p32V_m40C: -0.044901 ns, u_core.u_spi_port.held_data[2]_reg/Q
          to u_core.u_regs.mf_load_value[2]_reg/D; 2 of 5926 endpoints miss
   FAIL  electrical   22 of 28 items passed
     fail capacitance/func/slow_1p08V_125C: 2 pins over; worst _08070_/Y 338.9 fF (at most 300)
   FAIL  clocks       18 of 21 items passed
     fail slew/func/typ_1p20V_25C: 156.29 ps (at most 150),
          u_core.u_line_out.line_b_data[5]_reg/CLK; 2 of 2518 pins over
   FAIL  crossings    2 of 4 items passed
     fail unlisted/func: 4782 crossings with no [[crossing]] entry
   FAIL  routing      5 of 6 items passed
     fail top_layer: 48 nets above Metal5: core_clk on TopMetal2 at 988.000 105.000 um,
          line_a_data[0] on TopMetal2 at 1255.000 1815.000 um, ...
   FAIL  drc          density: M2Fil.h and M3Fil.h, Metal2 23.2% and Metal3 24.1%
          in the two 800 um windows over the logic channel between the north
          and middle macro rows (at least 25%)
   ERROR record       runs/signoff.csv has no row for craterlet
   FAIL  gatesim      16 of 18 items passed
     fail synth/test=requests: fails from seed1, seed2, seed3, ones: BIST_STATUS reset
          value: register 0x15 reads 0x3f00, expected 0x0000

The crossing entries were added to the configuration after this run started,
and ``signoff run --only crossings`` on the same database then passed 9 of 9.
The setup miss is a commit-controller path into the lookup's bank address,
2 endpoints by 64 ps after extraction, where global-route timing had shown
+0.08 ns. The shift-mode hold miss is an SPI held-data path that is a crossing
in functional mode and a plain core-clock path in shift. The next run raises
the setup margin of the repair after global routing, repairs capacitance with
a larger margin, and raises the shift hold margin. The clock slew miss is two
line-output registers hung on a bus-clock branch net of 241 fF. The density
miss is in the channel where the kit's fill steps its squares too far apart
for the narrow gaps between signal wires.

The gate-level miss is a real fault of the RTL. The BIST collars' fail flags
are cleared only when a test starts, so from a random or all-ones power-up
state ``BIST_STATUS`` showed them before any test. The RTL now shows them only
once a test is done, and the bench passes on it. Gate-level simulation has
not been repeated since. The routing miss counts the chip's ports, whose pins
lie on the bond pads in TopMetal2, as signal nets above Metal5. Each of these
misses is listed in signoff/pending.

.. image:: craterlet_routed.png
