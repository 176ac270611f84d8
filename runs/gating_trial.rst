Gating trial at placement
=========================

Release 1.2 adds register clock gating to release 1.1's function: 81
``sg13g2_slgcp_1`` cells in the ``clock_gate`` wrapper, one for each FIFO
storage word, the register file's registers and the BIST sequencer and
collars. The trial measures the gated design (1.2 RTL) against the ungated one
(1.1 function at d0cbe28, without gates) through the same flow, at detailed
placement and after the clock-tree stage, both before routing and with
placement-estimated parasitics. The flow is that of 6770cfc with the
ungated-leaf balancing step in ``flow/cts.tcl``, ``flow/eco.tcl`` and
``flow/settings.tcl``. Every figure below comes from that flow and the
``gating-trial`` target in ``scripts/gating_trial.mk``, run by hand step by
step as described under Runs.

Method
------

Each design's tree-stage netlist (``write_verilog`` of ``5_5_cts.odb``) is
simulated with the locked testbench, ``+test=workload``, in Verilator with
the kit's standard-cell and SRAM models. The models get a clock-to-Q delay of
0.1 ns as in the project's other kit simulations, and their ``delayed_*``
inputs are tied to the pins because Verilator drops the specify blocks that
drive them. The pads have plain models of their own (``scripts/gating_trial_cells.sv``).
The run stops at the end of the power check's peak window and dumps a VCD
over that window only, 1,389,195.835 to 1,393,217.965 ns. The bench reported
no error up to that time in either design. The run is not carried to the end,
so the bench's closing checks are not made.

``scripts/gating_trial_activity.py`` counts each cell pin's transitions and
time high in the window and fails on a dump that does not cover the window or
on too small a share of annotated pins. ``scripts/gating_trial_power.tcl``
reads both databases at the typical corner (platform
``sg13g2_stdcell_typ_1p20V_25C``, the kit's typical IO and SRAM Liberty),
loads the constraints and layer RC as the flow does, runs
``estimate_parasitics -placement`` and sets the activity of every pin the run
saw. Logic power is the total less pads and macros. The same activity file
serves both stages of a design, so the placement database takes the activity
that its cells had in the tree-stage netlist.

At placement the clock tree does not exist, so the clock group holds only
the clock gates and the few cells already on clock nets, and the register clock pins'
own power is in the sequential group. The tree-stage figure includes the tree.

Timing and area come from the flow's own reports: setup at placement from
``detail_place_slack.tsv``, and at the tree stage setup at the slow corner
(``cts_slack_slow.tsv``) and hold at the fast corner (``cts_hold_fast.tsv``).
The flow writes no hold report at placement. Cells and area count the
standard cells only (core masters, without pads, macros and bond pads).

Results
-------

.. list-table:: Ungated against gated, typical corner, peak window (mW, ns, um2)
   :header-rows: 1

   * - Figure
     - Ungated, placement
     - Gated, placement
     - Ungated, tree
     - Gated, tree
   * - Clock network
     - 0.237
     - 0.226
     - 8.981
     - 6.483
   * - Sequential
     - 12.976
     - 9.372
     - 12.800
     - 9.288
   * - Combinational
     - 3.267
     - 3.088
     - 3.348
     - 3.194
   * - Logic total
     - 16.481
     - 12.686
     - 25.130
     - 18.966
   * - Macros (excluded)
     - 12.937
     - 12.936
     - 12.937
     - 12.936
   * - Pads (excluded)
     - 46.030
     - 45.664
     - 44.980
     - 44.985
   * - Setup WNS core_clk
     - 0.016
     - 0.001
     - 0.071
     - 0.066
   * - Setup WNS bus_clk
     - 1.159
     - 3.885
     - 0.503
     - 3.045
   * - Setup WNS spi_clk
     - 3.328
     - 3.421
     - 4.469
     - 4.517
   * - Hold WNS core_clk / bus_clk / spi_clk
     - not reported
     - not reported
     - 0.100 / 0.101 / 0.105
     - 0.101 / 0.103 / 0.141
   * - Standard cells
     - 15,123
     - 12,505
     - 16,244
     - 13,792
   * - Standard-cell area
     - 267,450
     - 251,445
     - 286,862
     - 283,484
   * - Pins with simulated activity
     - 42.5%
     - 51.4%
     - 44.9%
     - 54.1%

Setup TNS is 0.000 ns in every clock group at both stages, and line_clk has
no constrained path at the tree stage. At the tree stage the gates take
6.164 mW (24.5%) off logic power: 2.498 mW in the clock network, whose gated
branches stand still for most of the window, and 3.511 mW in the registers,
which lose their clock pin power while gated. The gated design also has 2,452
fewer standard cells at the tree stage, since every gated group loses its
load-enable multiplexer. Setup and hold are met in both designs.

Lines from the gated design's tree-stage power report::

    Sequential           8.731987e-03 5.545743e-04 1.857265e-06 9.288419e-03  12.1%
    Combinational        8.227185e-04 2.370145e-03 1.019383e-06 3.193883e-03   4.2%
    Clock                3.564261e-03 2.918154e-03 9.881832e-07 6.483404e-03   8.4%
    Total                4.282860e-02 3.405299e-02 4.792091e-06 7.688638e-02 100.0%

and from the gated design's activity step::

    24961 of 44591 netlist pins (56.0%) have activity, 12690 of them toggle

Approximations
--------------

Verilator leaves signals whose names begin with an underscore out of its
trace unless ``--trace-underscore`` is given, and the trial's build did not
give it. The cells that synthesis named (``_07912_`` and the like, nearly all
combinational) and their nets are therefore missing from the dump. Every
register, clock gate, clock-tree buffer and named net is in it (2,694 clock
pins annotated in the gated design and 2,589 in the ungated one), so the clock
and sequential groups are simulated, while most combinational pins take the
activity that OpenSTA propagates from the annotated pins through the cell
functions. The combinational figures are an estimate for that reason. The
annotated share is 42.5% to 54.1%, under the 95% that the activity step
requires by default, and the figures above were made with
``GATING_TRIAL_MIN_SHARE=0.40``.

The simulation has no cell delays beyond the 0.1 ns clock-to-Q, so glitch
power is left out. The placement figures use the tree-stage netlist's
activity. Pad power is the Liberty's at the chip's port loads and is not part
of the logic figure.

Runs
----

.. list-table::
   :header-rows: 1

   * - Step
     - Time
   * - Ungated design, synthesis to tree stage (``make cts``)
     - 270 s
   * - Netlist simulation model, Verilator with 4 jobs, each design
     - 1,601 s ungated, 1,772 s gated (1,962 s in an earlier build)
   * - Workload to the end of the window, each design
     - 562 s ungated, 540 s gated
   * - Activity from the dump
     - 2 s
   * - Power, each database
     - about 15 s

The target's ungated rebuild (``gating-trial-ungated``) was run once in a
clone of the repository and reached the tree stage in 156 s after synthesis
to scan stitching had been reused. Its clock-tree stage already had the later
flow of a7a0a19 (a buffer at each clock gate with far loads), so its slack
reports differ from the first ungated build's (tree-stage bus_clk setup
1.037 ns against 0.503 ns) and the table does not use it. Every figure in the
table is from the flow of 6770cfc with the ungated-leaf balancing step as it
stood before a7a0a19, the flow that made the gated databases.

What failed or went unchecked
-----------------------------

The first simulation build left the models' ``delayed_*`` inputs undriven and
read 0x0000 on every SPI access. The runs above are from the second build,
which ties them. The whole ``make gating-trial`` was not run end to end: its
steps were run one by one with the same scripts and arguments. The check
that the activity step fails on bad input (``make gating-trial-bad``) was run
by hand: a dump cut 1 us after the window opens stops with ``FAIL window``, a
foreign scope with ``FAIL activity``, and the default share stops this trial's
dump with ``FAIL activity: 56.0% of the pins, below 95%``. A build with
``--trace-underscore`` and a run at the default share are still to be made.
The power figures are at the typical corner and are not comparable with
sign-off's power check, which uses extracted parasitics on the final
database.
