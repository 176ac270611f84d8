Release 1.1 run
===============

Release 1.1 was built from a clean checkout of 1b53e1a with an empty build
folder. ``make signoff`` rebuilt release 1.0 stage by stage (62 minutes,
19:18 to 20:20), ran its sign-off (26 minutes) and own checks beside the 1.1
ECO (13 minutes for the ECO, 4 for its stream), and then signed off 1.1 at its
own level, ``craterlet_eco1`` (29 minutes), with its own checks. ``make
views``, ``make merge-base``, ``make views-eco1`` and ``make merge-base-eco1``
followed in the same checkout. Both levels ended in SIGNOFF OPEN with the
routing check's tool item as the only open row, and every own check passed.

The 1.0 rebuild is the release. Its synthesized netlist, final database and
final netlist are byte for byte those of the 1.0 release run (f6ba9c1), and
every figure of its sign-off report is the same but the bench's wall time.

The metal change
----------------

Every gate comes from a spare cluster of the 1.0 layout. The ECO takes, for
each item, the nearest cluster that holds every cell the item needs, measured
from the centre of the cells whose nets it joins. The distance is from the
spare cell to the farthest of those cells, centre to centre.

.. list-table::
   :header-rows: 1

   * - Item
     - Spare cell
     - Cluster
     - Joins (1.0 nets)
     - Farthest logic (um)
   * - ``INGRESS_OVERFLOWS`` bit 0
     - ``spare_21_4`` (``sg13g2_mux2_1``)
     - 21
     - next state ``_00340_``, clearing write ``_06061_``, event ``_06074_``
     - 101.1
   * - ``EGRESS_UNDERRUNS`` bit 0
     - ``spare_22_4`` (``sg13g2_mux2_1``)
     - 22
     - next state ``_00355_``, clearing write ``_06120_``, event ``_06145_``
     - 128.6
   * - ``REALIGNS`` bit 0
     - ``spare_29_2`` (``sg13g2_inv_4``), ``spare_29_4`` (``sg13g2_mux2_1``)
     - 29
     - next state ``_00370_``, clearing write ``_06183_``, inverted event
       ``_02795_``
     - 186.9, 189.8
   * - ``VERSION`` bit 0
     - ``spare_21_6`` (``sg13g2_and2_1``), ``spare_21_5``
       (``sg13g2_a21oi_1``), ``spare_21_2`` (``sg13g2_inv_4``)
     - 21
     - next state ``_00385_``, decode halves ``net9690`` and ``_02851_``, read
       strobe ``_06252_``
     - 95.7, 106.3, 99.6

The ECO routed 36 nets again: the 20 whose pins changed and the 16 tie-cell
nets whose spare input left them. The router's passes left 88, 54, 57 and
then no violations where the new wires met the old ones, and moved 20 more
nets on the way, so sign-off counts 56 nets rerouted. No antenna violation
was found. The ECO stage took 13 minutes, nearly all of it in detailed
routing.

The metal change against 1.0, by ``scripts/frozen_layers.py`` on the two
GDS files (differing area, both ways):

.. list-table::
   :header-rows: 1

   * - Layer
     - Drawn
     - Fill
   * - Metal1
     - 0.5 um2 (pin-access patches)
     - none
   * - Metal2
     - 196.0 um2
     - 186.0 um2
   * - Metal3
     - 247.7 um2
     - 184.0 um2
   * - Metal4
     - 121.2 um2
     - 192.0 um2
   * - Metal5
     - 0.1 um2
     - none
   * - Via1, Via2, Via3, Via4
     - 2.6, 5.4, 1.5 and 0.1 um2
     - 
   * - TopMetal1, TopMetal2
     - none
     - none

The fill changed only within the box of the new routes, (697, 856) to
(1,308, 1,387) um, and every one of the 20 layers below the metal stack
(Activ and GatPoly with their fill, contacts, wells, implants, seal ring)
is equal to 1.0's.

Two ECOs that failed
--------------------

The first ECO took each counter's clearing write from the output of the
fanout buffer that carries it to the 16 bits. Sign-off's electrical check
failed in every mode and corner:

.. code-block:: text

   fail fanout/func/slow_1p08V_125C: 2 pins over; worst fanout7919/X 9 (at most 8), fanout7921/X 9 (at most 8)

Those buffers already drove eight loads. The ECO now takes the clearing
writes ahead of them, from the ``sg13g2_nor2_1`` that decodes each write, and
stops on any fanout violation after its edits (it stops on the first ECO's
database).

The first and second ECOs also destroyed the net of each tie cell whose
spare input they took. The netlist then held 16 tie cells without a
connection, and sign-off's goal failed:

.. code-block:: text

   fail cells_removed: 16 (at most 0)

The instance lists that sign-off wrote for the two databases were equal,
tie cells included, and its netlist of the ECO database gave each of the 16
an empty pin list, so the figure evidently counts a cell without a connection
as removed. The ECO now only disconnects the spare input and keeps the tie
cell's net, which has no load, and ``cells_removed`` is 0.

Sign-off's ``frozen`` check compares databases. Run on the first ECO's
database with its GDS replaced by one in which an Activ fill shape was moved
by 1 um, it passed, so it does not read the GDS fill. ``scripts/frozen_layers.py``
compares every layer below the metal stack of the two GDS files, fill
included, and fails on such a GDS (``make frozen-layers-bad``, in the
development build on the first ECO's GDS and again in this run's checkout on
its own):

.. code-block:: text

   FAIL layer 1/22: 2 differing polygons within (1820,1765;1824.4,1768.4)

Results
-------

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 136 s
   PASS  equiv        6 of 6 items passed, 99 s
   PASS  bench        17 of 17 items passed, 291 s
   PASS  electrical   28 of 28 items passed, 319 s
   PASS  slack        63 of 63 items passed, 321 s
   PASS  coverage     3 of 3 items passed, 388 s
   PASS  ir           2 of 2 items passed, 597 s
   PASS  gatesim      24 of 24 items passed, 649 s
   PASS  lvs          20 of 20 items passed, 649 s
   OPEN  routing      5 of 6 items passed, 652 s
           fail top_layer: 48 nets above Metal5: core_clk on TopMetal2 at 920.000 105.000 um, ...
   PASS  rtl          6 of 6 items passed, 763 s
   PASS  mutants      2 of 2 items passed, 890 s
   PASS  drc          3 of 3 items passed, 1916 s
   PASS  goals        9 of 9 items passed, 0 s
   SIGNOFF OPEN craterlet_eco1 (not signed off): 29 passed; open: routing; not applicable: rebuilt, levels, faults, record

The frozen items (ports, pins, pin order, outline, placement, base layers,
clock tree) each report 0 changes, and the goals give ``cells_added``,
``cells_removed``, ``cells_moved`` and ``cells_resized`` as 0 and
``nets_rerouted`` as 56. ``equiv`` proves the ECO netlist against the
synthesis of the patched RTL (10,741 cells), and ``rtl`` against the patched
RTL itself. Both are compared with ``scan_en`` at 0, and the scan outputs are
left out as in 1.0.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (release run, and again in this run)
     - Release 1.1
   * - Setup slack, worst of every mode (slow, func and bist)
     - +0.135316 ns
     - +0.135466 ns
   * - Hold slack, worst of every mode (fast)
     - +0.106136 ns
     - +0.106106 ns
   * - Static drop, VDD and VSS (limit 1.6% each)
     - 0.506% and 0.614%
     - 0.506% and 0.614%
   * - Power of the peak workload, slow corner
     - 57.536 mW
     - 57.537 mW
   * - DRC (sign-off, density included)
     - 0
     - 0
   * - LVS
     - 20 of 20
     - 20 of 20
   * - Antenna
     - 0 nets
     - 0 nets
   * - Spare cells (own check)
     - 405 free, 2.23%, farthest 139.3 um
     - 398 free and 7 in use, 2.20%, farthest 139.3 um
   * - Wire length
     - 1,016,426 um
     - 1,018,011 um
   * - Gate-level runs, coverage, mutants
     - 24 of 24; 99.6% and 99.0%; 26 of 30 and 18 of 20
     - 24 of 24; 99.6% and 99.0%; 26 of 30 and 18 of 20

The worst setup path is the same in both, lane B's read buffer to the egress
FIFO, and moves by 0.15 ps with the coupling of the new wires. The own checks
on 1.1 (``make own-checks-eco1``) passed: scan shift through chains of 1,293
and 1,294 flops on the 1.1 netlist, the four-state reset simulation on the
patched RTL and both 1.1 netlists, the spare, decap, keep-out, pad-side and
signal-layer targets on the 1.1 database, and the base-layer compare. The
floorplan check reads the globally placed database, which is 1.0's, and was
not run again on 1.1, whose placement sign-off's frozen check holds equal.

Views and merge base
--------------------

``make views-eco1`` wrote and read back the 14 views of 1.1 in
``build/eco1/views``, as ``make views`` did for 1.0: the LEF abstract with the
three Liberty models (first clock-to-output 9.14570, 5.67598 and 3.92153 ns,
against 9.14532, 5.67571 and 3.92139 ns for 1.0), the netlist (18,974
instances, as 1.0), the LVS netlist (72,706 instances), the three SPEF files,
the three mode SDC files and the pad map, with a manifest. The SPEF check
finds 723 drivers without a load, 9 more than in 1.0: the 16 tie cells whose
spare input was taken, less the 7 spares that now drive a net. ``make
merge-base-eco1`` found only fill in the keep-out and removed 27,670 fill
shapes, as for 1.0.

``make views-bad BUILD_DIR=build/eco1``, run after the sign-off in the same
checkout, saw every read-back check fail on its broken 1.1 view (6 of 6).
Not run on 1.1: the kit's flat DRC deck on the merge base (``make
merge-base-drc``, whose last part took 9,844 s on 1.0's).

Open after this run: the routing check's tool item at both levels. The
output pad figures and the monitor square's metal in the integration notes
come from the 1.0 release run and the sixth run's merge base, and were not
recomputed for 1.1, whose metal in the density window differs from 1.0's by
less than 250 um2 on each layer. The same six mutants survive at both
levels (``mutants.csv`` of each run), 26 of 30 and 18 of 20 being caught.
