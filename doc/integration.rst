Craterlet-VCAT integration notes
================================

These notes are for the board and for the team that merges the process
monitor. The ports and registers are specified in Craterlet-VCAT interface,
and the design in Craterlet-VCAT specification.

Hand-off views
--------------

``make views`` writes the hand-off views from the final database into
``build/craterlet/views/``, after ``make gds``. Each view is read back by the
tool that consumes it, and only then does ``manifest.tsv`` list it with its
source, the script that made it and its SHA-256. A copied view must still
match its source exactly.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Made by
     - Read back
   * - GDS with seal ring and density fill
     - ``craterlet.gds``
     - Copy of ``6_final.gds`` (``flow/gds.py``)
     - Checksum against the file that sign-off read
   * - LEF abstract
     - ``craterlet.lef``
     - ``write_abstract_lef``
     - Loads into OpenROAD with the kit's technology LEF, and a board netlist
       with the chip as its only instance links on it
   * - Liberty models of the ports, functional mode
     - ``craterlet_slow_1p08V_125C.lib``, ``craterlet_typ_1p20V_25C.lib``,
       ``craterlet_fast_1p32V_m40C.lib``
     - ``write_timing_model``, one OpenROAD session for each corner
     - Each loads into OpenROAD with the same pins as the LEF abstract, and
       the first clock-to-output delay falls from slow to typical to fast
   * - Netlist for simulation
     - ``craterlet.v``
     - Copy of ``6_final.v``
     - Links on the cells' Liberty and LEF
   * - Netlist with physical cells, for LVS
     - ``craterlet_lvs.v``
     - Copy of ``6_final_lvs.v``
     - Links on the cells' LEF
   * - Parasitics at nominal, max and min RC
     - ``craterlet.spef``, ``craterlet_max.spef``, ``craterlet_min.spef``
     - Copies of ``6_final.spef``, ``6_final_max.spef``, ``6_final_min.spef``
     - Each reads onto ``craterlet.v``, and every driven net with a load
       inside the chip is annotated
   * - Constraints by mode
     - ``constraints/func.sdc``, ``shift.sdc``, ``bist.sdc``
     - Copies of the committed files, which sign-off reads
     - Each reads on ``craterlet.v``
   * - Pad map
     - ``pad_map.tsv``
     - ``scripts/views_pad_map.py``
     - Compared with ``flow/pad_map.tsv`` site by site

Every warning or error of a reader fails the read-back, except the missing
Liberty cells of the physical cells when the LVS netlist is linked on LEF
alone. Drivers without parasitics are allowed only where the driver has no
load (spare cells, clock-tree dummy loads) or joins a port to its pad cell on
the bond pad, where there is no wire. ``make views-bad`` gives the read-back a
truncated LEF, the model as ``write_timing_model`` leaves it, a fast model with
the slow delays, an SDC that names a missing port, a SPEF that names a missing
net and a pad map with two pads swapped, and fails unless each is rejected with
the expected message.

The timing models describe the ports in functional mode (``func.sdc``) with
propagated clocks: setup and hold of each input against its clock, and the
delay from each clock to each output in tables from 2 to 30 pF. ``test_mode``,
``scan_en``, ``scan_in`` and ``scan_out`` carry no arcs, because functional
mode holds the scan controls by case analysis. Each corner is written in an
OpenROAD session of its own, because with several corners loaded the fast
model is written with the slow delays. The slow model reads the max RC
parasitics, the typical model the nominal ones and the fast model the min RC
parasitics, which the flow derives from the one nominal extraction by scaling
every capacitance. The SRAM's fast view is characterized at -55 °C,
so fast-corner figures of paths through the SRAM are estimates. The models are
written without the SDC's board driving cell, because ``write_timing_model``
would add that driver's delay to every arc, and the board's own driver is
added again where the models are used.

``write_timing_model`` relates ``line_clk``, which carries a generated clock,
to itself, and Liberty readers drop such arcs (STA-1212).
``scripts/views_liberty.py`` replaces them with one positive-unate arc from
``sys_clk``, made of the rise tables of the rising-edge arc and the fall tables
of the falling-edge arc. These tables are taken as written, not characterized
again. The line bus outputs are also timed from ``sys_clk`` in the models.

The LEF abstract has the die outline, one pin for every port and supply net on
the 70 by 70 um TopMetal2 bond pad of each of its pads, and obstructions on
Metal1 to TopMetal2 that follow the layout. The keep-out is blocked on every
layer.

Pad map
-------

The die is 1,920 by 1,920 um with 16 pad sites of 80 um on each side. Sites
are counted from the west end on the north and south sides and from the south
end on the east and west sides. The core supply pads (``sg13g2_IOPadVdd``,
``sg13g2_IOPadVss``) sit near the middle of each side, and the I/O supply pads
on the west, north and east sides. South sites 14 and 15 are left empty for the
process monitor, and site 16 takes ``test_mode``, a static test pin.

``scripts/views_pad_map.py`` reads the pad ring from the database. The row of
each side between its two corner cells is cut into 16 equal sites, each pad
cell is given the site that holds its centre, and its bond pad is the nearest
one. The net is the port on the pad's ``pad`` pin, or for a supply pad the net
of its bond pad. ``make views`` writes the table as ``pad_map.tsv`` and
``pad_map.rst`` and fails if it differs from ``flow/pad_map.tsv`` at any site.
The table below was written by ``make views`` from the final database of the
sixth sign-off run (runs/sixth_signoff.rst), and the 1.2 clock balance run's
database gives the same table. Coordinates are bond-pad centres from the
die's lower-left corner.

=====  ====  ================================  ===================  ===============  ===============  ==============
Side   Site  Pad cell instance                 Cell                 Bond pad x (um)  Bond pad y (um)  Net
=====  ====  ================================  ===================  ===============  ===============  ==============
west   1     g_sys_data[0].u_pad_sys_b_data    sg13g2_IOPadIn       105.00           360.00           sys_b_data[0]
west   2     g_sys_data[1].u_pad_sys_b_data    sg13g2_IOPadIn       105.00           440.00           sys_b_data[1]
west   3     g_sys_data[2].u_pad_sys_b_data    sg13g2_IOPadIn       105.00           520.00           sys_b_data[2]
west   4     g_sys_data[3].u_pad_sys_b_data    sg13g2_IOPadIn       105.00           600.00           sys_b_data[3]
west   5     g_sys_data[4].u_pad_sys_b_data    sg13g2_IOPadIn       105.00           680.00           sys_b_data[4]
west   6     g_sys_data[5].u_pad_sys_b_data    sg13g2_IOPadIn       105.00           760.00           sys_b_data[5]
west   7     g_sys_data[6].u_pad_sys_b_data    sg13g2_IOPadIn       105.00           840.00           sys_b_data[6]
west   8     g_sys_data[7].u_pad_sys_b_data    sg13g2_IOPadIn       105.00           920.00           sys_b_data[7]
west   9     u_pad_iovss_west                  sg13g2_IOPadIOVss    105.00           1000.00          IOVSS
west   10    u_pad_vss_west                    sg13g2_IOPadVss      105.00           1080.00          VSS
west   11    u_pad_sys_clk                     sg13g2_IOPadIn       105.00           1160.00          sys_clk
west   12    u_pad_sys_fp                      sg13g2_IOPadIn       105.00           1240.00          sys_fp
west   13    u_pad_vdd_west                    sg13g2_IOPadVdd      105.00           1320.00          VDD
west   14    g_sys_data[0].u_pad_sys_a_data    sg13g2_IOPadIn       105.00           1400.00          sys_a_data[0]
west   15    g_sys_data[1].u_pad_sys_a_data    sg13g2_IOPadIn       105.00           1480.00          sys_a_data[1]
west   16    u_pad_iovdd_west                  sg13g2_IOPadIOVdd    105.00           1560.00          IOVDD
north  1     g_sys_data[2].u_pad_sys_a_data    sg13g2_IOPadIn       360.00           1815.00          sys_a_data[2]
north  2     g_sys_data[3].u_pad_sys_a_data    sg13g2_IOPadIn       440.00           1815.00          sys_a_data[3]
north  3     g_sys_data[4].u_pad_sys_a_data    sg13g2_IOPadIn       520.00           1815.00          sys_a_data[4]
north  4     g_sys_data[5].u_pad_sys_a_data    sg13g2_IOPadIn       600.00           1815.00          sys_a_data[5]
north  5     g_sys_data[6].u_pad_sys_a_data    sg13g2_IOPadIn       680.00           1815.00          sys_a_data[6]
north  6     g_sys_data[7].u_pad_sys_a_data    sg13g2_IOPadIn       760.00           1815.00          sys_a_data[7]
north  7     u_pad_iovss_north                 sg13g2_IOPadIOVss    840.00           1815.00          IOVSS
north  8     u_pad_vdd_north                   sg13g2_IOPadVdd      920.00           1815.00          VDD
north  9     u_pad_vss_north                   sg13g2_IOPadVss      1000.00          1815.00          VSS
north  10    u_pad_iovdd_north                 sg13g2_IOPadIOVdd    1080.00          1815.00          IOVDD
north  11    g_line_data[0].u_pad_line_a_data  sg13g2_IOPadOut30mA  1160.00          1815.00          line_a_data[0]
north  12    g_line_data[1].u_pad_line_a_data  sg13g2_IOPadOut30mA  1240.00          1815.00          line_a_data[1]
north  13    g_line_data[2].u_pad_line_a_data  sg13g2_IOPadOut30mA  1320.00          1815.00          line_a_data[2]
north  14    g_line_data[3].u_pad_line_a_data  sg13g2_IOPadOut30mA  1400.00          1815.00          line_a_data[3]
north  15    g_line_data[4].u_pad_line_a_data  sg13g2_IOPadOut30mA  1480.00          1815.00          line_a_data[4]
north  16    g_line_data[5].u_pad_line_a_data  sg13g2_IOPadOut30mA  1560.00          1815.00          line_a_data[5]
east   1     u_pad_iovss_east                  sg13g2_IOPadIOVss    1815.00          360.00           IOVSS
east   2     u_pad_iovdd_east                  sg13g2_IOPadIOVdd    1815.00          440.00           IOVDD
east   3     g_line_data[0].u_pad_line_b_data  sg13g2_IOPadOut30mA  1815.00          520.00           line_b_data[0]
east   4     g_line_data[1].u_pad_line_b_data  sg13g2_IOPadOut30mA  1815.00          600.00           line_b_data[1]
east   5     g_line_data[2].u_pad_line_b_data  sg13g2_IOPadOut30mA  1815.00          680.00           line_b_data[2]
east   6     g_line_data[3].u_pad_line_b_data  sg13g2_IOPadOut30mA  1815.00          760.00           line_b_data[3]
east   7     g_line_data[4].u_pad_line_b_data  sg13g2_IOPadOut30mA  1815.00          840.00           line_b_data[4]
east   8     g_line_data[5].u_pad_line_b_data  sg13g2_IOPadOut30mA  1815.00          920.00           line_b_data[5]
east   9     u_pad_vss_east                    sg13g2_IOPadVss      1815.00          1000.00          VSS
east   10    u_pad_vdd_east                    sg13g2_IOPadVdd      1815.00          1080.00          VDD
east   11    g_line_data[6].u_pad_line_b_data  sg13g2_IOPadOut30mA  1815.00          1160.00          line_b_data[6]
east   12    g_line_data[7].u_pad_line_b_data  sg13g2_IOPadOut30mA  1815.00          1240.00          line_b_data[7]
east   13    u_pad_line_fp                     sg13g2_IOPadOut30mA  1815.00          1320.00          line_fp
east   14    u_pad_line_clk                    sg13g2_IOPadOut30mA  1815.00          1400.00          line_clk
east   15    g_line_data[7].u_pad_line_a_data  sg13g2_IOPadOut30mA  1815.00          1480.00          line_a_data[7]
east   16    g_line_data[6].u_pad_line_a_data  sg13g2_IOPadOut30mA  1815.00          1560.00          line_a_data[6]
south  1     u_pad_rst_n                       sg13g2_IOPadIn       360.00           105.00           rst_n
south  2     u_pad_scan_en                     sg13g2_IOPadIn       440.00           105.00           scan_en
south  3     g_scan[0].u_pad_scan_in           sg13g2_IOPadIn       520.00           105.00           scan_in[0]
south  4     g_scan[1].u_pad_scan_in           sg13g2_IOPadIn       600.00           105.00           scan_in[1]
south  5     g_scan[0].u_pad_scan_out          sg13g2_IOPadOut30mA  680.00           105.00           scan_out[0]
south  6     g_scan[1].u_pad_scan_out          sg13g2_IOPadOut30mA  760.00           105.00           scan_out[1]
south  7     u_pad_vdd_south                   sg13g2_IOPadVdd      840.00           105.00           VDD
south  8     u_pad_core_clk                    sg13g2_IOPadIn       920.00           105.00           core_clk
south  9     u_pad_vss_south                   sg13g2_IOPadVss      1000.00          105.00           VSS
south  10    u_pad_spi_sck                     sg13g2_IOPadIn       1080.00          105.00           spi_sck
south  11    u_pad_spi_csn                     sg13g2_IOPadIn       1160.00          105.00           spi_csn
south  12    u_pad_spi_mosi                    sg13g2_IOPadIn       1240.00          105.00           spi_mosi
south  13    u_pad_spi_miso                    sg13g2_IOPadOut30mA  1320.00          105.00           spi_miso
south  14    \-                                \-                   \-               \-               \-
south  15    \-                                \-                   \-               \-               \-
south  16    u_pad_test_mode                   sg13g2_IOPadIn       1560.00          105.00           test_mode
=====  ====  ================================  ===================  ===============  ===============  ==============

Process monitor
---------------

The monitor is merged after hand-off into the 300 by 300 um square at the
core's south-east corner, beside the two empty south pad sites. ``make
merge-base`` reads the square, the sites and the supply rings from the final
database into ``build/craterlet/merge_base/keepout.json`` and
``keepout.rst``, and writes the merge base, which is the GDS with the fill
inside the square removed. The tables below were written by ``make
merge-base`` from the final database of the sixth sign-off run, and the 1.2
clock balance run's database gives the same tables. Coordinates are from the
die's lower-left corner, and a pad site reaches from the outer edge of the bond pads to the
core side of the pad cells.

=================  ================  ================
Area               Lower left (um)   Upper right (um)
=================  ================  ================
Keep-out           1,254.72, 366.66  1,554.72, 666.66
Pad site south 14  1,360.00, 70.00   1,440.00, 320.00
Pad site south 15  1,440.00, 70.00   1,520.00, 320.00
=================  ================  ================

The square is a placement blockage with routing obstructions on Metal1 to
Metal5, TopMetal1 and TopMetal2, so it holds no rows, cells, signal wires or
power straps. The core ring runs past its south and east edges. VSS is the
inner ring and VDD the outer one, each 5 um wide, on TopMetal2 along the
south edge and on TopMetal1 along the east edge. The monitor can take its
supply from either ring anywhere beside the square. A VDD tap crosses the VSS
ring on the other top metal, which is TopMetal1 under the south ring and
TopMetal2 over the east ring.

===  =========  ==========  ================  ==================  ==========  ==================
Net  Layer      Direction   Lower left (um)   Upper right (um)    Width (um)  Gap to square (um)
===  =========  ==========  ================  ==================  ==========  ==================
VDD  TopMetal1  vertical    1,566.22, 350.16  1,571.22, 1,570.08  5           11.5
VDD  TopMetal2  horizontal  348.78, 350.16    1,571.22, 355.16    5           11.5
VSS  TopMetal1  vertical    1,559.22, 357.16  1,564.22, 1,563.08  5           4.5
VSS  TopMetal2  horizontal  355.78, 357.16    1,564.22, 362.16    5           4.5
===  =========  ==========  ================  ==================  ==========  ==================

Fill in the square
~~~~~~~~~~~~~~~~~~

Only density fill is expected inside the square. The fill is drawn on
datatype 22:

.. list-table::
   :header-rows: 1

   * - Layer
     - GDS layer
     - Drawn by
   * - Activ
     - 1/22
     - ``flow/fill_activ.py``
   * - GatPoly
     - 5/22
     - ``flow/fill_activ.py``
   * - Metal1
     - 8/22
     - Kit filler (``filler.py``, metal pass)
   * - Metal2
     - 10/22
     - Kit filler and ``flow/fill_metal.py``
   * - Metal3
     - 30/22
     - Kit filler and ``flow/fill_metal.py``
   * - Metal4
     - 50/22
     - Kit filler and ``flow/fill_metal.py``
   * - Metal5
     - 67/22
     - Kit filler
   * - TopMetal1, TopMetal2
     - 126/22, 134/22
     - Kit filler (top-metal pass)

``scripts/views_merge_base.py`` lists every shape that overlaps the inside of
the square by layer, datatype and the cell that holds it (``inside.txt``),
removes each fill shape that overlaps the square, whole so that no sliver is
left at the edge, and writes ``craterlet_merge_base.gds``. The die-area and
seal-ring boundary shapes (189/4 and 39/4) enclose the whole die and are not
counted. Any other shape inside the square fails the step, and ``make
merge-base-bad`` shows it failing on a Metal2 drawing shape placed in the
square.

The rows stop one site (0.48 um) short of the square's west edge, because the
filler and decap cells at a row's end draw NWell and pSD up to 0.24 and
0.07 um past their outline. On the sixth sign-off run's GDS the step found
only fill inside the square and removed 27,670 fill shapes, and on the 1.2
clock balance run's GDS 27,691.

Merge base DRC
~~~~~~~~~~~~~~

``make merge-base-drc`` runs the kit's KLayout deck (``run_drc.py`` with its
default rules, density included, in four parallel parts) on the merge base
and writes the markers by rule to ``build/craterlet/merge_base/drc.txt``,
with the number of each that lie within 20 um of the square, and lists the
density rules and each layer's density apart. It runs even
when the merge check has failed, so that the shapes it found can be judged
together with the DRC result, and it fails only when the deck did not finish.

On the sixth sign-off run's merge base every part of the deck finished, the
last being ``sg13g2_maximal``, which holds the rules outside the deck's
tables, runs in one thread and took 9,844 s. The deck marks only the
following.

.. list-table::
   :header-rows: 1

   * - Rule
     - Markers
     - Where
   * - metal1_pin_Offgrid
     - 4,860
     - Inside the kit's cells: 768 in each SRAM macro and 252 in the 30 mA
       output pads
   * - Pad.fR (Metal2 to TopMetal2), recommended
     - 797
     - Inside the kit's pad cells, where each bond pad meets its I/O cell
   * - Pad.kR, recommended
     - 576
     - The TopVia2 cuts under the pad opening in the kit's bond pad cell,
       once for each of its four orientations
   * - Pad.d1R, recommended
     - 4
     - The kit's bond pad cell against the Activ of the I/O cell that it
       abuts, once for each orientation
   * - M2Fil.h, M3Fil.h
     - 1 each
     - The 800 um window from (800, 400) to (1,600, 1,200) um, which holds
       most of the square: Metal2 22.9% and Metal3 23.9% against 25%

The density window passes with the square's fill in place. ``make
monitor-density`` (``scripts/monitor_density.py``) measures the merge base in
KLayout on the deck's own terms, with the window size, step and placement of
MFil.h and its 25% minimum, and with the chip-wide minimums M1.j, Mn.j, TM1.c
and TM2.c, each read from the kit's deck. On the sixth sign-off run's merge
base, four windows of the 400 um stepping overlap the square, and the script
gives the same metal area as the deck in the short window (146,744.6 um2 of
Metal2 and 152,677.7 um2 of Metal3). The monitor's own metal, or fill added
with it, must cover at least the following share of the square on each
layer.

=======  ==============================  ===========  ===============  =================
Layer    Worst window (um)               Density now  Area in square   Share of square
=======  ==============================  ===========  ===============  =================
Metal1   (800, 400) to (1,600, 1,200)    34.17%       0                0%
Metal2   (800, 400) to (1,600, 1,200)    22.93%       14,913 um2       16.6%
Metal3   (800, 400) to (1,600, 1,200)    23.86%       8,238 um2        9.2%
Metal4   (800, 400) to (1,600, 1,200)    26.82%       0                0%
Metal5   (800, 400) to (1,600, 1,200)    27.29%       0                0%
=======  ==============================  ===========  ===============  =================

The areas assume metal spread evenly over the square. The short window starts
at y = 400 um and holds only the upper 266.66 um of the square, so metal
placed there counts in full, and 13,255 um2 of Metal2 and 7,322 um2 of Metal3
above that line are enough. Every layer's chip-wide density stays above its
minimum without the square (Metal2 is lowest at 40.28% against 35%, and the
top metals are at 49.98% and 43.43% against 25%), and no window over the
square would exceed the 75% maximum of MFil.k even with the square fully
covered. The script fails on a layer without shapes and when its window
figures or chip-wide densities differ from the deck's report and log.

The supply links and the pad order no longer give TopVia2 or contact
markers at the pads.

Revisions and metal changes
---------------------------

Releases 1.0 and 1.1 share every base layer, fill included, and differ only in
metal and via layers. A mask set made for 1.0 below Metal1 serves 1.1. Their
views are built from their release commits (``make release-1.0`` and ``make
release-1.1`` rebuild them in ``build/release_1.0`` and ``build/release_1.1``,
where ``make views`` writes them).

Release 1.2 is a new layout of 1.1's function with register clock gating, so
its base layers are new and no 1.0 or 1.1 mask serves it. Its ports, pad map,
die, core, keep-out, monitor sites 14 and 15, macro column and placements,
supply pads and grid are 1.0's, and ``make own-checks`` compares its macro
placements and pad map with 1.0's. ``ID``, ``VERSION`` (0x0101) and every
register of 1.2 behave as in 1.1, so a board or a test program tells the two
apart by part number. The one difference that software can see is that in
1.0 and 1.1 a soft reset, BIST or a realignment can step
``INGRESS_OVERFLOWS``, ``EGRESS_UNDERRUNS`` or ``REALIGNS`` with no event, on
a die where the datapath reset reaches the FIFOs before the bus input and line
output. The clear of that reset can also reach the commit controller, the
bank controls and the multiframe count later than the next core edge. Release
1.2 mends both (specification, Resets), and since the 1.0 and 1.1 spare mix
holds no flip-flop, neither can be mended there in metal. Software on 1.0 or
1.1 clears the three counters after each soft reset or BIST.

Later metal changes on 1.0 or 1.1 can use only the spare cells that both
layouts carry, 45 clusters of nine cells, 405 in all: 90 ``sg13g2_nand2_2``
and 45 each of ``sg13g2_nor2_2``, ``sg13g2_inv_4``, ``sg13g2_buf_4``,
``sg13g2_mux2_1``, ``sg13g2_a21oi_1``, ``sg13g2_and2_1`` and
``sg13g2_xor2_1``, each input tied low. Release 1.1 uses seven of them. That
mix holds no flip-flop or latch, so a fix there that needs new state (a
register bit, a pipeline stage, a delayed copy of a signal) needs a new
base-layer release. Release 1.2's clusters hold one ``sg13g2_dfrbp_1`` each
as well, with clock, data and reset tied low, so a metal change on 1.2 can add
state.

Power
-----

The static drop is judged at 1.25 times the peak workload's power, and the
peak is the bank copy after a mixed-order commit, when all six macros cycle.
From release 1.2 the power check reads only that window of ``test=workload``
(535 core cycles). The check prices each macro as if its enables were
independent pins, which puts the macros below their Liberty's access energy,
so each macro's reads and writes in the window are counted in simulation
(``make macro-energy``) and the shortfall is added to each instance. Release
1.1 measured on that basis draws 81.955 mW, of which 35.929 mW are in the pads
at the 8 pF board load, 18.706 mW in the macros and 27.320 mW in the logic
(runs/power_baseline.rst). Its earlier figure of 57.5 mW averaged the whole
run. Release 1.2 draws 71.109 mW on the same window, with 35.935 mW in the
pads, 18.705 mW in the macros and 16.470 mW in the logic, whose clock network
falls from 14.028 to 5.640 mW (clock balance run, 6ead350). The static drop
at that power is 0.553% on VDD and 0.470% on VSS. Memory BIST reads and writes all six macros in every core cycle, 31.8
mW in the macros, and the drop during BIST is measured beside the functional
one.

Board
-----

* Every output is timed into 8 pF. The output pads' own ``max_capacitance``
  is lower (2.6 pF at the slow corner), so the pads are used within their
  delay tables' range and not within that limit.
* ``sys_clk`` and ``line_clk`` are at 77.76 MHz. ``line_clk`` is ``sys_clk``
  forwarded, and the line framer samples the line bus on its rising edge with
  5.1 ns setup and 1.0 ns hold at the pins.
* ``core_clk`` is an independent 133 MHz clock. Any phase and a frequency
  offset of a few thousand ppm are allowed, and the frame pulse latency does
  not depend on them.
* ``test_mode``, ``scan_en`` and ``scan_in[1:0]`` must be tied low on a
  functional board.

All outputs use the ``sg13g2_IOPadOut30mA`` pad. The table gives the
transition that the board sees at the pad pin into 8 pF, from 10 to 90% as the
pad library measures it, and the pad's delay from its ``c2p`` input to its
``pad`` pin, without the on-chip variation derate. Each entry is rise / fall
in ns, and for a bus it is the largest over its bits. The figures come from
sign-off's timing of the 1.2 clock balance run (6ead350). Release 1.0's
(commit f6ba9c1) differ only in the delays of the line data, 4.09 and 1.78 ns
rising at the slow and fast corners, and of ``spi_miso``, 4.28, 2.61 and 1.83
ns rising. ``make
board-outputs`` (``scripts/board_outputs.tcl``) reads the same netlist,
libraries, per-corner SPEF and effective SDC as sign-off, one OpenROAD session
for each corner. ``scan_out`` is constant in functional mode, so its pad is
taken from the shift mode timing.

=======================  ===========  ===========  ===========  ===========  ===========  ===========
Corner                   slow_1p08V_125C           typ_1p20V_25C             fast_1p32V_m40C
-----------------------  ------------------------  ------------------------  ------------------------
Port                     Transition   Delay        Transition   Delay        Transition   Delay
=======================  ===========  ===========  ===========  ===========  ===========  ===========
line_clk                 2.09 / 2.26  3.89 / 3.73  1.40 / 1.49  2.38 / 2.06  1.02 / 1.10  1.71 / 1.36
line_fp                  2.09 / 2.26  4.03 / 3.74  1.40 / 1.49  2.47 / 2.09  1.02 / 1.10  1.76 / 1.38
line_a_data/line_b_data  2.09 / 2.26  4.08 / 3.75  1.40 / 1.49  2.50 / 2.09  1.02 / 1.10  1.77 / 1.38
spi_miso                 2.09 / 2.26  4.31 / 3.78  1.40 / 1.49  2.62 / 2.11  1.02 / 1.10  1.84 / 1.39
scan_out                 2.09 / 2.26  4.02 / 3.74  1.40 / 1.49  2.47 / 2.08  1.02 / 1.10  1.76 / 1.38
=======================  ===========  ===========  ===========  ===========  ===========  ===========

Sign-off's timing reports show the same edges at the port on the core
library's 20 to 80% measure, which is 0.75 times the figures above, and each
pad delay together with the wire into ``c2p`` and the 1.05 late or 0.95 early
derate. The script fails unless every pad line of sign-off's setup and hold
reports and every output slack in its timing table are reproduced, and it
fails on a missing port or a SPEF that does not load.

Software
--------

After ``rst_n``, wait until ``STATUS.BANKS_READY`` is set, load the
connection map into the standby bank (three register writes a word, the
address steps by itself), set ``K4_ESL``, and load ``mf_count`` so that its
TU-12 multiframe phase matches the H4 that the line framer writes for each
carrying VC-4. Then commit. A commit that changes both families waits for the
next 16 ms boundary, so allow up to 16 ms before ``COMMIT_PENDING`` clears.

Memory BIST clears both connection-memory banks, so the map must be loaded
again after it.

A soft reset, BIST or a realignment can cut a line frame that the read side
has begun, and that frame keeps its step of ``mf_count``, so load the count
again after each of them.

Scan and test
-------------

With ``test_mode`` high, ``core_clk`` clocks every domain, the reset
synchronizers are bypassed and ``line_clk`` is held low. Two chains, balanced
to within 5%, run from ``scan_in[1:0]`` to ``scan_out[1:0]`` with a lock-up
latch where a chain passes between functional clock domains. They shift at
25 MHz with ``scan_en`` high. The scan stitch stage writes each chain's length
and order into ``build/craterlet/reports/scan_chains.txt``.
