Power baseline: release 1.1 on the peak window
==============================================

Release 1.1's power check averaged the whole ``test=workload`` run, bring-up
included, at 57.5 mW (release 1.1 run). Release 1.2's target is set against
the peak instead, so 1.1 was measured again on that basis. The database is
1.1's final database from the release 1.1 run (1b53e1a), read unchanged, and
the configuration is the main tree's at 7ef0cc7 (``make power-baseline`` does
the same on a database rebuilt by ``make release-1.1``).

The window
----------

``make macro-energy`` runs the bench's ``test=workload`` and ``test=bist`` on
the RTL with an access monitor bound into the bench, at the same seed and
clocks as sign-off's runs. The peak is the bank swap of the run's last
mixed-order commit to the end of the copy that follows, 1,389,195.835 to
1,393,217.965 ns (535 core cycles). The bring-up commit is mixed-order too
and just as long, and the script takes the last one. The bench's lines and
their times equal those of 1.1's sign-off runs, and the run ends at
1,694,724.990 ns, sign-off's ``workload_ns`` for the whole run.

Macro accesses
--------------

Accesses are counted at each rising ``A_CLK`` and priced at the
slow_1p08V_125C Liberty of the macro, the locked power corner: 32.05 pJ a read
(``A_MEN & !A_WEN & A_REN``), 40.65 pJ a write (``A_MEN & A_WEN & !A_REN``),
the other input pins from their own groups, and leakage. No cycle in the
window reads and writes at once. The check's figures come from its
per-instance list.

.. list-table::
   :header-rows: 1

   * - Instance
     - Reads
     - Writes
     - Estimate (mW)
     - Check (mW)
     - Short (mW)
   * - ``u_tsi_a.u_ram0``
     - 175
     - 18
     - 1.867
     - 0.858
     - 1.010
   * - ``u_tsi_a.u_ram1``
     - 4
     - 258
     - 2.929
     - 1.596
     - 1.333
   * - ``u_tsi_b.u_ram0``
     - 166
     - 18
     - 1.789
     - 0.799
     - 0.990
   * - ``u_tsi_b.u_ram1``
     - 4
     - 258
     - 2.923
     - 1.589
     - 1.334
   * - ``u_cm_bank0``
     - 533
     - 0
     - 4.431
     - 4.423
     - 0.008
   * - ``u_cm_bank1``
     - 0
     - 256
     - 2.770
     - 1.437
     - 1.333
   * - Six macros
     - 
     - 
     - 16.710
     - 10.702
     - 6.008

The check prices each macro as if ``A_MEN``, ``A_WEN`` and ``A_REN`` were
independent pins. Priced that way from the counts of the whole run, the
estimate matched every 1.1 instance figure to 0.002 mW. The check's
``macro_mw`` adds one figure to every instance of a macro, so it is set to the
largest shortfall, 1.334 mW, and no instance lies below its count. The six
are then 18.706 mW, 2.0 mW over the count. That figure only feeds the static
drop, which it makes slightly pessimistic.

In the BIST run every macro reads and writes 1,280 times each on its BIST
port between 531,376.999 and 550,638.115 ns (2,562 core cycles), 5.307 mW
each. The check gives 4.362 mW each, so the BIST configuration
(``signoff/craterlet_bist_power.toml``) adds 0.945 mW.

Note that the plan's rates assume 13 M row-buffer writes per second and lane.
The row buffers are written once per payload byte with a byte mask, about
70 M writes per second and lane over the run, so the buffers' share is higher
than planned.

Results
-------

.. code-block:: text

   PASS  power        5 of 5 items passed, 192 s
           note: activity is counted from 1.3892e+06 to 1.39322e+06 ns of the run's 1.69472e+06
   PASS  ir           2 of 2 items passed, 314 s
   drop/VDD  0.67315 % (at most 1.6), 7.27 mV at clkbuf_6_30_0_core_clk_in_regs (825.36, 1005.99)
   drop/VSS  0.73157 % (at most 1.6), 7.9 mV at clkbuf_6_6_0_core_clk_in_regs (1018.32, 767.729)

.. list-table::
   :header-rows: 1

   * - Figure (mW)
     - 1.1, whole run (release 1.1 run)
     - 1.1, peak window
     - 1.1, BIST window
   * - Total
     - 57.537
     - 81.955
     - 65.270
   * - Pads
     - 26.701
     - 35.929
     - 8.799
   * - Macros
     - 4.917
     - 18.706
     - 31.845
   * - Clock network
     - 14.057
     - 14.028
     - 14.088
   * - Sequential
     - 9.799
     - 10.719
     - 9.735
   * - Combinational
     - 2.063
     - 2.573
     - 0.802
   * - Logic (total less pads and macros)
     - 25.919
     - 27.320
     - 24.625
   * - Static drop VDD, VSS (%)
     - 0.506, 0.614
     - 0.673, 0.732
     - 0.795, 0.765

The logic power of 27.320 mW on the peak window is the baseline, and the
release 1.2 goal in ``signoff/craterlet.toml`` is 25% below it, at most
20.49 mW. The static drop at the corrected peak, 0.732% on VSS, and on the
BIST activity, 0.795% on VDD, are both within the 1.6% limit.

By unit, from the per-instance list (``scripts/power_by_unit.py``, mW; the
macros without ``macro_mw``):

.. code-block:: text

   pads                                   35.929
   clock tree                             13.473
   macros                                 10.702
   u_core.u_egress_fifo                    2.566
   hold and repair buffers                 2.144
   u_core.u_ingress_fifo                   1.481
   u_core.u_tsi_b                          1.426
   u_core.u_lookup                         1.421
   u_core.u_tsi_a                          1.293
   unnamed logic                           0.968
   u_core.u_regs                           0.770
   u_core.u_cm_bank0                       0.345
   u_core.u_commit                         0.269
   u_core.u_cm_bank1                       0.241
   u_core.u_mbist                          0.185

Synthesis flattens the logic, so only registers, clock gates and macros keep
their unit in the name. The clock tree's buffers are most of the clock
network's 14.0 mW, and the two FIFOs' registers 4.0 mW.

Not checked: the access counts come from the RTL, not the netlist, whose
cycle timing is the same. The check's activity has no glitches. Whether the
check counts the clock edge that falls exactly on ``from_ns`` was not
established (one edge in 535).
