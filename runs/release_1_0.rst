Release 1.0 run
===============

Release 1.0 was built from a clean checkout of f6ba9c1 with an empty build
folder. ``make signoff`` ran every stage, the sign-off command and the
project's own checks, then ``make views`` built and read back the hand-off
views and ``make merge-base`` wrote the monitor's merge base. The stages took
72 minutes (synthesis at 13:16, the GDS at 14:28) and sign-off
30 minutes. The verdict was SIGNOFF OPEN, the same as the sixth run's, with the
routing check's tool item as the only open row, and every own check passed.

Since the sixth run, the commits up to f6ba9c1 added the bench run
``test=ingress_overflow``, wrote the port timing models without the board's
driving cell, and changed documents. No flow input changed. Every database
and netlist of this run is byte for byte the same as the sixth run's except
the global-route and decap databases, which have the same size and differ in
a few bytes, and from which detailed routing wrote the same database. The
SPEF differs only in its date line, and the GDS only in its header (KLayout's
layout compare finds the two equal), so the sixth run's merge-base DRC holds
for this GDS.

Results
-------

.. code-block:: text

   PASS  antenna      1 of 1 items passed, 41 s
   PASS  bench        17 of 17 items passed, 156 s
   PASS  electrical   28 of 28 items passed, 194 s
   PASS  slack        63 of 63 items passed, 195 s
   PASS  clocks       21 of 21 items passed, 312 s
   PASS  coverage     3 of 3 items passed, 364 s
   PASS  ir           2 of 2 items passed, 544 s
   PASS  lvs          20 of 20 items passed, 694 s
   PASS  gatesim      24 of 24 items passed, 704 s
   OPEN  routing      5 of 6 items passed, 719 s
           fail top_layer: 48 nets above Metal5: core_clk on TopMetal2 at 920.000 105.000 um, ...
   PASS  mutants      2 of 2 items passed, 931 s
   PASS  drc          3 of 3 items passed, 1776 s
   PASS  goals        5 of 5 items passed, 0 s
   SIGNOFF OPEN craterlet (not signed off): 28 passed; open: routing; not applicable: frozen, rebuilt, levels, faults, record

Every figure of the sixth run's sign-off report came out the same but four,
which the new bench run explains.

.. list-table::
   :header-rows: 1

   * - Figure
     - Sixth run
     - Release run
   * - Setup and hold slack, worst of every mode
     - +0.135 ns, +0.106 ns
     - +0.135 ns, +0.106 ns
   * - Static drop, VDD and VSS (limit 1.6% each)
     - 0.506% and 0.614%
     - 0.506% and 0.614%
   * - Power of the peak workload, slow corner
     - 57.5 mW
     - 57.5 mW
   * - Bench and gate-level runs
     - 16 of 16, 22 of 22
     - 17 of 17, 24 of 24 (``test=ingress_overflow`` added)
   * - Line and branch coverage
     - 96.9% and 95.8%
     - 99.6% and 99.0%
   * - Mutants caught, drawn and control
     - 26 of 30, 17 of 20
     - 26 of 30, 18 of 20 (``overflow_seen`` stuck at 0 now caught)

The own checks passed as in the sixth run: floorplan (51.24% utilization),
scan shift through 1,293 and 1,294 flops with no wrong bit, the four-state
check on the RTL and both netlists, spares (2.23%, farthest 139.3 um), decap
(78.0%), keep-out, pad sides, signal layers and port pins.

Hand-off views
--------------

``make views`` wrote 14 views under ``build/craterlet/views`` and read each
one back before the manifest listed it.

.. list-table::
   :header-rows: 1

   * - View
     - Read back
   * - ``craterlet.gds``
     - Copied from the sign-off GDS. The sign-off DRC and LVS ran on it
   * - ``craterlet.lef``
     - Loads into OpenROAD with the three Liberty models: 1,920 by 1,920 um,
       52 pins
   * - ``craterlet_slow_1p08V_125C.lib``, ``_typ_1p20V_25C.lib``,
       ``_fast_1p32V_m40C.lib``
     - Load with the LEF, first clock-to-output delay 9.145, 5.676 and
       3.921 ns, falling from slow to fast
   * - ``craterlet.v``
     - Links, 18,974 instances
   * - ``craterlet_lvs.v``
     - Links on the LEF, 72,706 instances
   * - ``craterlet.spef``, ``_max.spef``, ``_min.spef``
     - Each annotates ``craterlet.v``. 762 drivers have no parasitics (714
       without a load, 48 between a port and its pad)
   * - ``constraints/func.sdc``, ``shift.sdc``, ``bist.sdc``
     - Each reads on ``craterlet.v`` with no unmatched object (4, 1 and 4
       clocks)
   * - ``pad_map.tsv``
     - Agrees with ``flow/pad_map.tsv`` at all 64 sites
   * - ``manifest.tsv``
     - Lists the 14 views with source, generator and SHA-256

``make views-bad`` then gave the read-back a truncated LEF, the raw model
with its self-timed ``line_clk`` arc, a fast model with the slow delays, an
SDC naming a missing port, a SPEF naming a missing net and a pad map with two
pads swapped, and each was rejected. ``make merge-base`` found only fill in
the square and removed 27,670 shapes, the same merge base as the sixth
run's by KLayout's layout compare, and ``make merge-base-bad`` failed on a
Metal2 shape placed in the square.

What failed or was not checked
------------------------------

- The routing check's item on ports above Metal5 stays open with its
  ``tool:`` reason, and the own check stands in for it.
- ``make merge-base-drc`` was not run again on this GDS, since it is the
  sixth run's layout. On the sixth run's merge base the kit's deck finished
  every part (the last, ``sg13g2_maximal``, after 9,844 s) and marks only the
  kit's own cells (metal1_pin_Offgrid 4,860, Pad.fR 797, Pad.kR 576, Pad.d1R
  4) and one density window that the emptied square leaves short (sixth run's
  record, Merge base DRC).
- The two read-pointer synchronizer mutants of the ingress FIFO survive
  ``test=ingress_overflow``, because the interface defines neither the line
  bus before the realignment nor an exact overflow count (verification
  record, Mutants).
- ``signoff run --release`` was not run. It allows nothing open, and the
  routing item is.
