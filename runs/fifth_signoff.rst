Fifth full sign-off run: the pad-limited floorplan
===================================================

This run rebuilt the design on the pad-limited die from a clean checkout of
c757bf0 with an empty build folder: ``make signoff`` ran every stage, the
sign-off command (``signoff run signoff/craterlet.toml -j 12 --record``) and
the project's own checks. Every stage was run by ``make``. The stages took 66
minutes (synthesis at 08:33, the GDS at 09:39) and sign-off 32 minutes, most of
it the DRC deck. The verdict was SIGNOFF OPEN, with the routing check's tool
item as the only open row, and every own check passed. The kit's DRC deck run
flat on its GDS afterwards found markers in pad cells that sign-off's DRC does
not read (What was not checked).

Changes since the fourth run
----------------------------

Die and macros. Two 596.48 um macros side by side need 1,193 um before any
channel, more than the 1,189.44 um that the pad ring leaves, so three rows of
two had set a die of 2,064 by 1,920 um. The six macros now stand in one
column against the west core edge as three facing pairs, and the die is the
pad ring's 1,920 by 1,920 um (3,686,400 um2, against the sign-off goal of at
most 3,686,400). The channel height, 123.14 um, comes from the row grid. The
floorplan stage gave 51.24% utilization of the core less the keep-out
(47.97% of the whole core).

Arrival registers. With no signal layer crossing the column vertically, the
ingress FIFO's byte and the lookup word reach the lanes only around the
column's east end. Each lane now takes both through one arrival register
(RTL 860be0a), and the frame pulse latency stays 1,096 bus cycles. The worst
path of the run is still the ingress FIFO's read byte to lane B's arrival
register, which crosses from the FIFO to channel B.

Monitor sites. On the 1,920 um die the keep-out spans x = 1,254.72 to
1,554.72 um, so the monitor takes south sites 14 and 15 and site 16 takes the
static ``test_mode`` pin.

Supply feed. The stock connection to pads joined the core ring to the pad
ring's TopMetal1 rails only on the west and east. Each of the eight core
supply pads now has its own link to its ring on its own side, and the
static-drop analysis takes one source at each link.

ECO timing. The ECO stages read nominal RC at both corners, while sign-off
times the slow corner at 1.12 times the capacitance and the fast corner at
0.88 times. That made the ECO about 0.44 ns optimistic on the worst setup
paths. The kit's standard-cell Liberty, which the flow read, is about 0.1 ns
slower on them than the platform's, which sign-off reads. The flow now writes
a max and a min SPEF beside the nominal one and reads the platform's
standard-cell Liberty in every stage. On the fourth run's database the ECO
then read every setup and hold slack as sign-off had (worst setup +0.187 ns
in both, where the ECO had read +0.525 ns), so its margins are now 0.1 ns for
setup and 0.05 ns for hold.

.. list-table:: Fourth run's final database, func, slow corner, setup (ns)
   :header-rows: 1

   * - Endpoint (under ``u_core``)
     - Flow, nominal RC, kit Liberty
     - Flow, max RC, platform Liberty
     - Sign-off
   * - ``u_tsi_b.u_write.entry_byte[3]_reg``
     - +0.525
     - +0.187
     - +0.187
   * - ``u_tsi_b.u_write.entry_byte[6]_reg``
     - +0.568
     - +0.222
     - +0.222
   * - ``u_regs.reg_rdata[13]_reg``
     - +0.488
     - +0.231
     - +0.231
   * - ``u_lookup.bank_address1[7]_reg``
     - +0.531
     - +0.275
     - +0.275

Antenna. The ECO stage puts a diode beside each gate that still breaks the
antenna rule after its routing, moves only that diode, and routes only that
net again, for at most three rounds. ECO repair starts with ``repair_design``
at the flow's slew and capacitance margins, so that such a diode does not take
a long net over its slew limit.

Bench. ``test=bist_fault`` sticks one read data bit of each macro in turn,
through a wrapper of the kit's SRAM model that sign-off uses for every run,
and expects exactly that macro's fail flag.

Clean-ups. One extraction procedure serves the ECO and final stages, the ECO
collects its decap list once, and one recipe serves both ECO stages.

Trial run
---------

A first clean run (commit 4608a1b, before the bench's fault run) showed four
faults, each mended before this run. A fifth came from the merge-base check
of the hand-off views on the fourth run's GDS: the rows ended exactly at the
keep-out's west edge, where the row-end cells draw NWell and pSD 0.24 um into
the monitor's square. The rows now stop one site short, and on this run's GDS
the merge-base check found only fill inside the square.

.. code-block:: text

   FAIL  electrical   16 of 28 items passed
     fail slew/func/slow_1p08V_125C: 4 pins over; worst
          u_core.u_tsi_b.arrival_byte[7]_reg/D 2.631 ns (at most 2.507), ANTENNA_2/A
     fail fanout/func/slow_1p08V_125C: 1 pins over; worst clkbuf_0_u_core.spi_clk/X 16 (at most 8)
   FAIL  drc          3 of 6 items passed
     fail rule/M4Fil.h: 1 of '5.18. M4Fil.h: Min. Metal4 and Metal4:filler coverage
          ratio for any 800.0 x 800.0 um2 chip area [%]: 25.00' at (1200.00, 1200.00)
     fail rule/TV2.a: 6 of '5.24. TV2.a : Min. and max. TopVia2 width: 0.9 um'
     fail rule/TV2.b: 10 of '5.24. TV2.b : Min. TopVia2 space: 1.06 um' at (357.30, 1084.39)

- The diode that the antenna step put on lane B's arrival byte took that long
  net's slew over the limit. The ECO now runs ``repair_design`` first.
- The SPI clock's 74 sinks lie within 160 by 100 um, so the tree builder put
  no branch buffers between its root and its 16 leaf buffers. The clock tree
  stage now splits any clock buffer's loads above the kit's fanout of eight
  behind buffers of the same size.
- The supply links' TopVia2 arrays overlapped the vias that the grid puts
  where its straps cross the ring. A link's cut is now left out within the
  cut spacing of a grid via.
- The second metal fill pass covered Metal2 and Metal3 only, and the logic
  east of the column left one 800 um window under 25% of Metal4. The pass now
  covers Metal4 too.

That trial passed antenna (0 nets, so its pending row was removed), setup at
+0.070 ns and hold at +0.115 ns, LVS, IR (0.549% on VDD and 0.458% on VSS),
gate-level simulation and the own checks.

A placement trial with an inclusive region for the ingress FIFO at the
column's east edge, level with channel M, was not taken into the flow. The
FIFO went there, but lane B's read side moved north and the worst path (lane
B's read side to the egress FIFO) read -0.026 ns at detailed placement,
against +0.013 ns without the region.

Results
-------

.. code-block:: text

   PASS  antenna      1 of 1 items passed
   PASS  electrical   28 of 28 items passed
   PASS  slack        63 of 63 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed, 1937 s
   PASS  lvs          20 of 20 items passed
   PASS  gatesim      22 of 22 items passed
   PASS  mutants      2 of 2 items passed
   OPEN  routing      5 of 6 items passed (top_layer, the 48 ports on their bond pads)
   PASS  goals        5 of 5 items passed
   SIGNOFF OPEN craterlet (not signed off): 28 passed; open: routing

.. list-table::
   :header-rows: 1

   * - Figure
     - Fourth run
     - This run
   * - Die
     - 2,064 x 1,920 um (3,962,880 um2)
     - 1,920 x 1,920 um (3,686,400 um2)
   * - Utilization of the core less the keep-out, after global placement
     - 44.96%
     - 51.24%
   * - Setup slack, slow corner, worst of func and bist
     - +0.187 ns
     - +0.035 ns (ingress FIFO read pointer to lane B's arrival register)
   * - Hold slack, fast corner, worst of all modes
     - +0.123 ns
     - +0.104 ns (shift and func)
   * - Port skew, bus_clk, slow (limit 0.5 ns)
     - 0.328 ns
     - 0.202 ns
   * - Port skew, core_clk in shift mode, slow (limit 1.2 ns)
     - 0.723 ns
     - 0.620 ns
   * - Clock slew at the registers, typical (limit 150 ps)
     - 78.9 ps
     - 91.6 ps
   * - Static drop, VDD and VSS (limit 1.6% each)
     - 0.52% and 0.65%, fed at the west and east stubs
     - 0.545% and 0.511%, fed at one link a pad on every side
   * - Power of the peak workload, slow corner
     - 56.7 mW
     - 57.5 mW
   * - Antenna
     - 1 net (ratio 249.94 against 200)
     - 0 nets
   * - DRC with seal ring and density fill
     - 0
     - 0
   * - LVS
     - 23 of 23 items
     - 20 of 20 items
   * - Gate-level runs
     - 20 of 20
     - 22 of 22 (``test=bist_fault`` added)
   * - Mutants caught, drawn and control
     - 25 of 30, 16 of 20
     - 26 of 30, 17 of 20
   * - Line and branch coverage
     - 96.5% and 95.4%
     - 96.9% and 95.8%
   * - Placed cells, standard-cell area
     - 19,149, 348,294 um2
     - 18,904, 347,851 um2
   * - Wire length
     - not recorded
     - 1,024,807 um

The ECO stages changed little. The shift-mode stage found no hold endpoint
under its margin. The functional stage read the worst setup path at -0.305 ns
(5 endpoints, lane B's arrival bytes), resized 4 cells and swapped the pins
of 3, and read +0.146 ns before routing them. Both stages routed their nets
with 0 router violations and left no antenna violation, so no diode was added.
Routing the changed nets took the worst path to +0.035 ns in both the flow's
view and sign-off's.

The own checks all passed on this build: the floorplan check on the placed
database (51.24% utilization, die 3,686,400 um2, the column, the monitor
sites), scan shift through chains of 1,293 and 1,294 flops (0 wrong bits), the four-state check on the
RTL, synthesized and final netlists, spares (405 cells in 45 clusters, 2.24%
of instances, farthest 136.7 um), decap (78.0% of the empty row area), the
keep-out, the pad sides, the signal layers and the port pins.

ECO and sign-off timing
-----------------------

``make slack-compare`` times the final database as the ECO does (max RC at
the slow corner, min RC at the fast corner, the platform's Liberty) and
lists sign-off's worst endpoints beside it. The target came in at 690f5fe,
after this run had started, and was run on this run's build.

.. list-table:: func, slow_1p08V_125C, setup
   :header-rows: 1

   * - Endpoint
     - Startpoint
     - Flow (ns)
     - Sign-off (ns)
   * - u_core.u_tsi_b.arrival_byte[5]_reg/D
     - u_core.u_ingress_fifo.rd_binary[2]_reg/Q
     - +0.035
     - +0.035
   * - u_core.u_lookup.bank_address1[0]_reg/D
     - u_core.u_commit.spi_issued[3]_reg/Q
     - +0.288
     - +0.288
   * - u_core.u_lookup.bank_address0[7]_reg/D
     - u_core.u_commit.spi_issued[3]_reg/Q
     - +0.296
     - +0.296
   * - u_core.u_tsi_b.arrival_byte[7]_reg/D
     - u_core.u_ingress_fifo.rd_binary[0]_reg/Q
     - +0.338
     - +0.338
   * - u_core.u_egress_fifo.memory[2][8]_reg/D
     - u_core.u_tsi_b.u_read.buffer_d[0][1]_reg/Q
     - +0.399
     - +0.399

6671 endpoints in both, flow minus sign-off from -3.0927 to +0.0001 ns.

.. list-table:: func, fast_1p32V_m40C, hold
   :header-rows: 1

   * - Endpoint
     - Startpoint
     - Flow (ns)
     - Sign-off (ns)
   * - u_core.u_lookup.mappings[2]_reg/SCD
     - u_core.u_lookup.mappings[33]_reg/Q
     - +0.104
     - +0.104
   * - u_core.u_lookup.mappings[25]_reg/D
     - u_core.u_cm_bank0.dout[31]_reg/Q
     - +0.126
     - +0.126
   * - u_core.u_tsi_a.u_write.kq[1]_reg/SCD
     - u_core.u_tsi_a.u_ram1.dout[21]_reg/Q
     - +0.130
     - +0.130
   * - u_core.u_tsi_a.u_ram1.u_macro/A_DIN[40]
     - u_core.u_tsi_a.u_write.ram_data[0]_reg/Q
     - +0.137
     - +0.137
   * - u_core.u_lookup.bank_write[1]_reg/D
     - u_core.u_commit.spi_write_pending_reg/Q
     - +0.138
     - +0.138

6598 endpoints in both, flow minus sign-off from -3.3602 to +0.0001 ns.

.. list-table:: shift, fast_1p32V_m40C, hold
   :header-rows: 1

   * - Endpoint
     - Startpoint
     - Flow (ns)
     - Sign-off (ns)
   * - u_core.u_lookup.mappings[2]_reg/SCD
     - u_core.u_lookup.mappings[33]_reg/Q
     - +0.104
     - +0.104
   * - u_core.u_lookup.mappings[25]_reg/D
     - u_core.u_cm_bank0.dout[31]_reg/Q
     - +0.126
     - +0.126
   * - u_core.u_tsi_a.u_write.kq[1]_reg/SCD
     - u_core.u_tsi_a.u_ram1.dout[21]_reg/Q
     - +0.130
     - +0.130
   * - u_core.u_tsi_a.u_ram1.u_macro/A_DIN[40]
     - u_core.u_tsi_a.u_write.ram_data[0]_reg/Q
     - +0.137
     - +0.137
   * - u_core.u_lookup.bank_write[1]_reg/D
     - u_core.u_commit.spi_write_pending_reg/Q
     - +0.138
     - +0.138

6669 endpoints in both, flow minus sign-off from -0.0001 to +0.0001 ns.


The endpoints where the two differ by up to 3 ns are the line-bus outputs.
With both corners in one session the forwarded ``line_clk`` mixes their
latencies, so the ECO leaves the line bus out of its repair and the
``line_hold`` stage balances it by hand at one corner.

What was not checked
--------------------

- The ECO's ``repair_design`` times with wire-load models on the routed
  database (EST-0027), so it found 7 slew and 1 capacitance endpoints under
  the flow's margins and changed no cell. The slew limit held at sign-off, but
  this step does not yet protect a net against the load of a diode.
- The worst setup path is still the ingress FIFO's read byte into lane B's
  arrival register (+0.035 ns), which the placer puts far from the FIFO. The
  placement region tried for the FIFO made lane B's read side worse and was
  not taken.
- A bench run that fills the ingress FIFO is not in the bench: with
  ``core_clk`` held the outcome on the line bus before the next realignment
  is not specified exactly enough to check, so two read-pointer synchronizer
  mutants survive (verification record, Mutants).
- The routing check's item on ports above Metal5 stays open with its
  ``tool:`` reason. The own check stands in for it.
- The kit's DRC deck, run flat on this run's GDS with the monitor square's
  fill removed (``make merge-base-drc``, 36 of its parts finished), marks
  what sign-off's DRC does not read, because that check reads no cut inside a
  pad cell:

  .. code-block:: text

     TV2.a  520   TV2.b  2124   at the four VDD pads (all but 44 of them)
     Cnt.b  207   north IOVDD pad against the VDD pad (83), west IOVDD pad
                  against sys_a_data[0] (41), the rest inside IOVDD cells
     metal1_pin_Offgrid 4860, Pad.fR 797, inside the kit's pad cells

  The TopVia2 markers come from the supply links: at a VDD pad the link put
  its cuts over the pad's rail, among the pad's own 228 TopVia2 cuts that join
  its rail to its TopMetal2 pin. The link now only overlaps that pin there
  (flow/pdn.tcl, the commit after this record), which has not been rebuilt.
  The Cnt.b markers at the abutments need I/O filler or another order of the
  supply pads, which abut on the 1,920 um die; the west one was already in
  the fourth run's GDS. The kit's contact rules, run on pairs of the kit's
  pad cells side by side, mark the IOVDD cell's own right edge against every
  pad tried (IOVDD 111, VDD 83, IOVSS, VSS and the input pad 41 each) except
  the 30 mA output pad, and mark no pad against the IOVDD cell's left edge.
  The east IOVDD pad, whose right edge meets an output pad, has no marker. Both stay in signoff/pending under merge_base_drc.
  Without the square's fill, one 800 um window at (800, 400) is under the
  Metal2 and Metal3 density limits (M2Fil.h, M3Fil.h), which is expected of
  the merge base.
