Release 1.2, antenna run
========================

This run lays out the antenna diodes at the macros (specification, Antenna
diodes at the macros) and signs them off with the stricter antenna check on
the GDS (README, Checks outside the sign-off command). It is ``make signoff``
at 48f630a in the main tree, one uninterrupted run in which every stage ran
again from synthesis, since the flow's common files changed. The commits after
48f630a change only documents and records.

Fault
-----

On the layout of de368b6, rebuilt here by ``make gds`` in a clean clone,
``scripts/antenna_strict.py`` (the check that ``make antenna-strict`` runs)
fails on gates inside one macro, near its address pins::

    Ant.b_Metal3 craterlet 708.940 853.842 234.7 200 u_core.u_cm_bank0.u_macro (RM_IHPSG13_1P_256x48_c2_bm_bist) fails
    FAIL antenna ratios: 8 gates flagged (40 items), 2 fail, 6 over the limit stand within 220, worst metal ratio 234.7

Sign-off's antenna item and OpenROAD's ``check_antennas`` passed that layout:
OpenROAD counts none of the metal inside a macro, and the kit's deck counts a
driver that only a higher metal joins. The macro's ``A_ADDR`` nets had
drivers 80 to 190 um from their pins.

Layouts
-------

Two layouts were made. The first, at e1d2fea, put a diode beside every macro
input pin and every gate that a macro drives, 1,264 at global routing and
146 more in the ECO rounds, each legalized with the logic, which took some up
to 59 um from where it started. Its GDS passed the strict check with no gate
flagged, but sign-off failed the slew limit on seven ``A_BM`` pins of
``u_tsi_a.u_ram0`` (0.655 ns against 0.595 at the slow corner): the last ECO
round had hung them on a new ``sg13g2_buf_1`` whose net reached a diode that
the legalization had put 66 um from its start, and after the first
functional round 30 macro inputs were over the flow's 0.45 ns target, none on
the layout without diodes.

This run, at 48f630a, gives each diode the nearest free site to its start and
holds it there while the logic is legalized around it, counts a macro pin as
covered by its driving cell's own output where that stands within reach,
since the strict check counts a driver's diffusion as it counts a diode's,
and lowers the reach from 60 to 20 um. Global routing added 878 diodes in
three rounds, all on free sites within reach, and the ECO rounds 107 more.
Of the 1,596 targets, 1,037 have a diode and 559 their driver as the nearest
diffusion; five stand 21 to 33 um from their start, the rest within 20 um
(the final stage's ``final_macro_diodes.tsv`` report).

Results
-------

``make signoff`` ended in SIGNOFF OPEN: every check passed but routing (the
tool item) and clocks, whose four missing items stand in signoff/pending,
with this run's figures written there after the run. Electrical passed 28 of
28 items. The own checks passed, among them::

    PASS antenna ratios: 0 gates flagged (0 items), 0 fail, 0 over the limit stand within 220, worst metal ratio 0.0

which took 334 s on the final GDS.

.. list-table::
   :header-rows: 1

   * - Figure
     - Reset mend run (27556aa)
     - First layout with diodes (e1d2fea)
     - This run (48f630a)
   * - Strict antenna check on the GDS
     - not run (de368b6 rebuilt: 2 gates fail, worst 234.7)
     - 0 gates flagged
     - 0 gates flagged
   * - Setup (ns)
     - +0.199
     - +0.205
     - +0.133
   * - Hold (ns)
     - +0.050
     - +0.050
     - +0.057
   * - Clock slew at typical (ps)
     - 168.5
     - 181.9
     - 248.7
   * - Port skew, core_clk shift slow (ns)
     - 1.268
     - 1.274
     - 1.224
   * - Macro input slew, slow (ns, limit 0.595)
     - met
     - 0.655 on 7 pins
     - met
   * - Logic power on the peak window (mW)
     - 16.812
     - 16.919
     - 16.899 (goal at most 20.49)
   * - Total power (mW)
     - 71.445
     - 71.563
     - 71.543
   * - Static drop, worst rail (%)
     - 0.546
     - 
     - 0.53 (VDD), 0.46 (VSS)
   * - Cell area (um2)
     - 332,505
     - 341,390
     - 338,863
   * - Antenna diodes
     - not counted
     - 1,463
     - 1,034 (985 at the macros)
   * - Wire length (um)
     - 1,238,918
     - 1,266,800 (rounded)
     - 1,266,940
   * - Mutants, all and control (%)
     - 93.3, 95.0
     - 93.3, 95.0
     - 93.3, 95.0
   * - Clock balance, core_clk and bus_clk (ns, own report)
     - 0.966, 1.470
     - 
     - 0.988, 1.539

The blank cells were not read from the first layout's run. Spares are 2.45%
of instances, farthest 138.9 um; decap covers 76.6% of the empty row area.

The worst clock slew moved to ``u_core.u_tsi_a.u_ram0.dout[24]_reg``, which
hangs on a branch buffer's net beside three leaf buffers, 310 um away across
the lane A macro. The tree is the same as on the layout without diodes; the
routes around the lane A channel grew, that net's wire from 0.185 to
0.214 pF (the layout of de368b6 rebuilt here against this run, slow
extraction). The tree stage's leaf split takes only nets whose loads are all
registers, so it leaves this register alone.

Setup at global routing read -0.215 ns on four endpoints, against +0.236 ns
on the layout without diodes: the global route of one net on the path from
``u_ingress_fifo.rd_binary`` to the lane B channel grew from 0.186 to
0.366 pF, while its extracted wire after detailed routing was 0.211 pF against 0.189. The
ECO rounds closed it.

The picture is runs/craterlet_1_2_antenna_run.png.

Tree-stage trial
----------------

A change to the tree stage was tried in a clone of fbe9854, from this run's
placed database: every register on a branch or long-wire buffer's net with
other loads, farther than 150 um from the driver, got a buffer of the
driver's size beside it (34 buffers, ``u_tsi_a.u_ram0.dout[24]`` among them,
and also clock gates of the SRAM collars). Its ``make signoff`` passed the
clock slew at the typical corner and the shift-mode port skew of
``core_clk``, so that the four pending clock rows found nothing under them,
but failed setup by 0.347 ns on one endpoint,
``u_core.u_ingress_fifo.rd_binary[0]_reg`` to
``u_core.u_tsi_b.arrival_byte[4]_reg``, through an ``sg13g2_and2_2`` that
drives 0.41 pF towards the lane B channel, which the ECO rounds did not
mend. Hold was +0.051 ns and logic power 16.959 mW. The change is not in the
flow.

Not checked
-----------

The hand-off views, merge base, board outputs, the kit's full DRC deck,
``make own-checks-bad`` and ``make release-1.1`` were not run on this layout.
``make antenna-strict-bad`` ran in ``.ci/run`` on a clean clone of 48f630a.
The pads' pins have no diodes; the strict check covers their gates on the
GDS. The clock slew, the shift-mode skew and the clock balance stand in
signoff/pending.
