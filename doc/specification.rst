Craterlet-VCAT specification
============================

Craterlet-VCAT maps the members of virtually concatenated groups from a GFP
framer onto two STM-4 lanes for a line framer. It handles the add direction
only. Each lane moves every byte from its place in the system calendar to the
line time slot of its VC-4, VC-3 or VC-12 member, and writes the member's
multiframe indicator and sequence number into its H4 byte (VC-4, VC-3) or K4
byte (VC-12). The line framer adds the other path overhead and the transport
overhead.

The chip is built in IHP SG13G2 as one flat level, ``craterlet``, with a
133 MHz core clock, six 256 x 48 single-port SRAMs and 62 pads on 64 pad
sites. What is seen at the ports and registers is specified in the document
Craterlet-VCAT interface, which this document does not repeat.

Function
--------

Both lanes share ``sys_clk`` and ``sys_fp`` and run in locked mode with fixed
pointers, so every member occupies fixed columns of every row and the mapping
is a permutation of columns within each row. A row has 1,080 columns: 36
columns of transport overhead and four byte-interleaved AU-4s of 261 columns.
An AU-4 holds 63 TU-12 positions (three TUG-3s of seven TUG-2s of three
TU-12s), so a lane has 252 slots. A VC-4 takes the 63 slots of its AU-4 and a
VC-3 the 21 slots of its TUG-3.

The connection memory holds one 48-bit word per line slot with the source
slot, group, sequence number and order of both lanes. Groups stay within a
lane. Two banks are kept, active and standby. The lookup reads the active bank
and software writes the standby bank, then commits it. A commit switches the
slots of one order at that order's next multiframe boundary, so no member is
torn inside a multiframe, and a change that touches both orders waits for the
16 ms boundary.

Throughput is one byte per lane per bus cycle, sustained through commits and
bank copies.

Units and data path
-------------------

.. list-table::
   :header-rows: 1

   * - Unit
     - Clock
     - Function
   * - ``bus_in``
     - bus
     - Registers the system bus at the pads, keeps the frame count from
       ``sys_fp``, detects a displaced pulse, and writes both lanes' bytes with
       row-start and frame-start flags into the ingress FIFO
   * - ``async_fifo``
     - bus and core
     - Rate-adapting FIFO with Gray pointers, one for ingress and one for
       egress, ``FIFO_DEPTH`` entries each
   * - ``tsi_write``
     - core
     - One per lane. Writes each payload byte of a row into that row's buffer,
       six bytes to a 48-bit word, 180 words a row
   * - ``cm_lookup``
     - core
     - Walks the line columns, decodes each into its slot and byte position,
       reads the active bank and fans the word out to both lanes
   * - ``tsi_read``
     - core
     - One per lane. Turns the source slot and byte position into a source
       column and reads that byte from the other row buffer
   * - ``poh_insert``
     - core
     - One per lane. Writes H4 or K4 and zeroes every byte that the line
       framer fills
   * - ``line_out``
     - bus
     - Reads the egress FIFO at a fixed count after ``sys_fp``, drives the line
       bus and forwards ``line_clk``
   * - ``mf_count``
     - core
     - The 12-bit frame count that gives both multiframe counters
   * - ``commit_ctrl``
     - core
     - Bank pointer, commit compare, swap and copy, bank clear after reset
   * - ``core_regs``
     - core
     - Register file
   * - ``spi_port``
     - SPI and core
     - SPI slave and the handshake into the core
   * - ``mbist_ctrl``, ``mbist_collar``
     - core
     - March sequencer and one collar per macro

Each lane takes the ingress FIFO byte with its flags, and its half of the
lookup word with the column's flags, through one arrival register at the east
end of its channel before they reach ``tsi_write`` and ``tsi_read``. The
egress FIFO is therefore written 11 core edges after ``cm_lookup`` issues a
column.

Each lane ping-pongs two row buffers: row ``r`` is written into buffer
``r mod 2`` while row ``r - 1`` is read from the other. The read side may not
read a payload column of a row until the write side has completed that row.
Because a line row can only start once its system row is complete, the line
bus runs one row plus K cycles behind the system bus, 1,080 + K bus cycles
from pin to pin, with K = 16.

The read of row ``r`` and the write of row ``r + 2`` share a buffer. The line
side finishes row ``r`` at most K cycles after the system side finishes row
``r + 1``, and the first byte of row ``r + 2`` that is stored arrives in column
36, so the two cannot meet while K is below 36.

The read side produces up to one column per core cycle, 1.71 times the line
rate, so it catches up after the wait at column 36 of each row. Lookups use
77.76/133 = 58% of the core cycles, which leaves about 40% for the commit
compare and copy. The egress FIFO must hold more than the credit round trip of
a freed entry (the read-pointer synchronizer, the read pipeline and the
write-pointer synchronizer, about 11 bus cycles), so ``FIFO_DEPTH`` is 16 or
32. The choice follows trial synthesis and is recorded in the run records.

Connection memory and commits
-----------------------------

The banks are ``u_cm_bank0`` and ``u_cm_bank1``. The lookup address is the
finest slot of the column: its TU-12 position, or the first slot of its AU-4
or TUG-3 for a column that no TU-12 uses. A VC-4 word is repeated in all 63
slots of its AU-4 and a VC-3 word in all 21 slots of its TUG-3, so one read per
column serves both lanes even where their structures differ.

A commit runs in four steps. The compare reads both banks in the cycles that
lookups leave free and classifies the change by family (high order for VC-4
and VC-3, low order for VC-12), taking the family of the other bank for an
unused slot. The controller then waits for the boundary of that family (2 ms
for high order, 16 ms for low order or mixed), swaps the active bank at the
first column of that line frame, and copies the new active bank over the new
standby bank. Unchanged words are equal in both banks, so one bank pointer
serves every slot. A commit that changes no family neither waits nor swaps,
and only copies. The bank pointer and the commit and copy state are reset by
``rst_n`` alone, so an interrupted copy always finishes.

After ``rst_n`` both banks are cleared to unused words before lookups or bank
accesses are served, because SRAM contents are random at power-up.

The 256 compare reads take about 640 core cycles at 40% of the cycles, within
the 1,000 cycles that the interface allows.

Multiframe count
----------------

``mf_count`` is one 12-bit frame count, so every 16 ms boundary is also a 2 ms
boundary. Bits 3:0 are MFI1 and bits 11:4 MFI2 of the high-order overhead.
Bits 1:0 are the TU-12 multiframe phase, bits 6:2 the position in the 32-bit
K4 strings and bits 11:7 the K4 MFI. The count steps at each line frame start
of the read side, and a load takes effect at a frame start. A load is refused
while a commit is pending, so a swap always lands on a frame with MFI1 equal
to zero, and on a frame with bits 6:0 equal to zero for a low-order or mixed
commit.

Clocking
--------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source port
     - Period
     - Domain
   * - ``core_clk``
     - ``core_clk``
     - 7.5188 ns (133 MHz), 40 ns (25 MHz) in scan shift
     - Row buffers, lookup, overhead insertion, commit, registers, BIST
   * - ``bus_clk``
     - ``sys_clk``
     - 12.8601 ns (77.76 MHz)
     - System bus capture, FIFO bus sides, line bus launch
   * - ``line_clk``
     - ``line_clk``
     - Generated from ``bus_clk``
     - Reference of the line bus
   * - ``spi_clk``
     - ``spi_sck``
     - 50 ns (20 MHz)
     - SPI shift register

The three sources are asynchronous to each other. Setup uncertainty is 3% of
each period and hold uncertainty 50 ps, with 5% on-chip variation derates on
cells and nets. Every crossing uses one of four structures: a two-flop
synchronizer (``sync_2ff``), a reset synchronizer (``reset_sync``), a
Gray-pointer FIFO (``async_fifo``) or a toggle handshake with held data. Each
crossing path is bounded by one core period with clock latency ignored.

``line_clk`` is ``sys_clk`` passed through the clock gate ``u_line_clk_gate``,
which holds it low while ``test_mode`` is high. The line bus is launched by
``bus_clk`` registers and timed at the pins against ``line_clk``, so the
output budget covers the launch register, the output pad and the clock's own
path through the gate and its pad.

Resets
------

``rst_n`` is asserted asynchronously and released through a reset synchronizer
in the core and the bus domain. The SPI shift register and bit counter have no
synchronizer, because ``spi_sck`` runs only during an access. They are held in
reset while ``spi_csn`` is high or the port is not armed. The port is armed
by an asynchronous set while ``spi_csn`` is high and ``rst_n`` is high, and
disarmed by ``rst_n``. It therefore always leaves reset on a falling
``spi_csn``, and a reset released in mid-access leaves the rest of that access
ignored. The arming flip-flop has both an asynchronous set and reset, and the
set is gated by ``rst_n`` so that the two are never active together.

The datapath reset holds ``bus_in``, both FIFOs, both lanes' row buffer write
and read, the lookup, overhead insertion and ``line_out``. It is requested by
either soft reset bit, by BIST and by a realignment, from one core register
that asserts the datapath reset of both domains at once. Each domain releases
it through its own synchronizer. A FIFO reads as empty until both of its sides
are out of reset, because assertion reaches both sides together. Frame
alignment is rebuilt from the next ``sys_fp``.

The assertion is not synchronized. It reaches the bus side at any phase of
``bus_clk``, and it reaches the datapath flops of either domain at different
times, because the reset net is buffered for slew and not balanced. While it
spreads, only flops of the datapath reset may sample datapath flops through
logic. The event toggles of ``bus_in`` and ``line_out`` must survive the
reset, so each toggles on a flop of the datapath reset that registers its
event, and that flop is cleared well before the next edge. In the core domain
the clear reaches the lookup's flops up to a core cycle after the edge that
asserts it. The lookup's busy flag and frame start therefore reach the commit
controller, the bank controls and ``mf_count`` through a mask, a kept copy of
the hold register that rises on the same edge and holds both at their reset
value. The FIFO storage words, their clock gates and the row buffers can load
while the reset spreads, but every word is written again before it is read.

A realignment is requested by ``bus_in`` for a displaced ``sys_fp`` and by
``line_out`` when the head of the egress FIFO lacks the frame-start flag at the
frame start count. Both are born in the bus domain and reach the core as a
toggle.

SPI register port
-----------------

``spi_port`` is an SPI mode 0 slave. ``spi_miso`` is launched on the rising
edge of ``spi_sck``, after the master has sampled, because the output budget
of 24 ns in a 50 ns period leaves no room for a falling-edge launch. Read data
therefore follows one status byte. A completed write, or the address of a
read, crosses to the core through a toggle handshake with held address and
data. Read data crosses back as held data, which is stable for at least seven
``spi_sck`` periods before it is loaded.

Memory BIST
-----------

``mbist_ctrl`` is one March C- sequencer on ``core_clk`` at 133 MHz. It
broadcasts address, operation and data polarity to the collar beside each
macro, which drives the macro's BIST port with ``A_BIST_EN`` high and compares
the registered read data two cycles after the read. Each collar keeps its own
fail flag, and all six macros are tested together. Every memory enable is low
in the cycle before and after each change of ``A_BIST_EN``, as the macro's
datasheet requires, and the wrapper asserts this in simulation. The one
exception is ``rst_n``, which clears the sequencer and drops ``A_BIST_EN``
together with the BIST enables. The access that it cuts does no harm, because
both banks are cleared after ``rst_n`` and every row buffer word is written
before it is read, so the wrapper's check leaves that change out. March C-
ends with a read of zeros, so both banks hold unused words afterwards.

Test
----

``test_mode`` selects ``core_clk`` for every domain, bypasses the reset
synchronizers so that ``rst_n`` drives the resets directly, and holds
``line_clk`` low. ``scan_en`` shifts two chains from ``scan_in[1:0]`` to
``scan_out[1:0]``, balanced to within 5% in length and stitched by location
after placement. A lock-up latch is placed wherever a chain passes between
registers of different functional domains, and no chain ends on the first
stage of a synchronizer. ``scan_out`` is gated by ``test_mode``, so it is
constant in functional use.

Timing budgets
--------------

The SRAM's clock-to-output is 5.26 to 5.55 ns at the slow corner, which
leaves under 1.5 ns of a 7.52 ns period after uncertainty and derates. Every
``A_DOUT`` therefore goes straight into a register beside the macro, and the
macro clocks are balanced early rather than late against those registers.
Every other path is a register-to-register stage.

.. list-table::
   :header-rows: 1

   * - Interface
     - Budget at the pins
     - Reference
   * - System bus in
     - input delay 1.0 ns minimum, 5.8 ns maximum
     - ``sys_clk`` at its pin
   * - Line bus out
     - output delay 5.1 ns maximum, -1.0 ns minimum, 8 pF
     - ``line_clk`` at its pin
   * - SPI
     - input delay 22 ns maximum, 0 minimum. Output delay 24 ns maximum, 0
       minimum, 8 pF
     - ``spi_sck`` at its pin
   * - Scan shift
     - input and output delay 30% of 40 ns, 0 minimum, 8 pF
     - ``core_clk`` at its pin

The 8 pF board load is above the ``max_capacitance`` of the output pad's
``pad`` pin at the slow and typical corners (2.6 and 4.5 pF), while the pad's
delay tables reach 30 pF. Each output pad's ``pad`` pin is therefore held to
its tables' range instead, and the outputs are timed at 8 pF.

Floorplan
---------

The die is set by the pad ring. Each side has 16 abutting pad sites of 80 um,
and each end of a side is taken by a corner 320 um deep, which is the 180 um
pad cell, the 70 um bond pad and the 70 um seal-ring offset. The die is
therefore 2 x 320 + 16 x 80 = 1,920 um a side (3,686,400 um2). The core keeps
a 45 um gap to the pad cells and is snapped inward to the site grid (0.48 um)
and the row grid (3.78 um), which gives 1,189.44 by 1,186.92 um, or 314 rows.

Utilization is the standard-cell area, with every flip-flop counted as its
scan version, plus the macro area, over the core area less the keep-out,
because the keep-out is the process monitor's area added to the digital core.
The starting utilization is 52%, or lower only where the pad sites need a
larger die. The floorplan script stops if the logic and macros at 52%, plus
the keep-out, need more core than the pad ring leaves. The floorplan stage of
the fifth sign-off run gave these figures:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Standard cells, including tie cells
     - 12,596
   * - Flip-flops
     - 2,587
   * - Standard-cell area with scan flip-flops
     - 252,142 um2
   * - Macro area
     - 425,099 um2
   * - Core area needed at 52%, with the keep-out
     - 1,392,387 um2
   * - Core area
     - 1,411,770 um2
   * - Utilization of the core less the keep-out
     - 51.24%
   * - Utilization of the whole core
     - 47.97%

Trial synthesis gave far fewer cells than the first estimate, so the die is
pad-limited and utilization comes out just under the 52% start.

Macro column
~~~~~~~~~~~~

Two macros side by side need 2 x 596.48 = 1,193 um before any channel, which
is more than the core width. The six macros (596.48 by 118.78 um, pins on one
long edge, Metal1 to Metal4 blocked) therefore stand in one column against the
west core edge, from x = 405.60 to 1,002.08 um. The column is 40 um from the
core edge (40.32 um on the site grid), and the strip west of it carries
vertical routing from the north-west pads.

The macros form three facing pairs. In each pair the lower macro is MX with
its pins north and the upper one is R0 with its pins south, so both face one
shared channel. No macro is rotated, so the vertical Metal4 supply pins stay
under the horizontal Metal5 straps.

.. list-table::
   :header-rows: 1

   * - Pair
     - Macros
     - Lower and upper macro, bottom edge y (um)
     - Channel
   * - North
     - Lane A row buffers (``u_tsi_a``)
     - 1,160.46 and 1,402.38
     - A
   * - Middle
     - ``u_cm_bank0`` and ``u_cm_bank1``
     - 778.68 and 1,020.60
     - M
   * - South
     - Lane B row buffers (``u_tsi_b``)
     - 396.90 and 638.82
     - B

Every macro sits on the row grid. The core height less 30 um margins at the
north and south edges, two 20 um gaps between the backs of adjacent pairs and
the six macros leaves 374.24 um. A third of this is added to the macro height
and rounded down to whole rows, so the pair pitch is 64 rows (241.92 um) and
each channel is 123.14 um high. The back-to-back pitch, the macro height plus
20 um, is rounded up to 37 rows (139.86 um), which leaves a 21.08 um gap. The
stack is 1,124.26 um high and is centred on whole rows, 30.24 um above the
south core edge and 32.42 um below the north one. Channels of 125 um would make
the stack 1,187.68 um, 0.76 um taller than the core, which is why the channel
height is derived from the grid and not set.

No signal layer crosses the column vertically, because the macros block Metal1
to Metal4, Metal5 runs horizontally and TopMetal1 and TopMetal2 carry the
grid. A net between two channels therefore leaves by the column's east end and
runs along its east edge. Channels A and B hold their lane's write side, read
side and registered macro outputs. Channel M holds the bank read registers,
the lookup pipeline and the write side of the ingress FIFO. The fan-out
register of the lookup word and the read side of the ingress FIFO sit at the
column's east edge level with channel M, and each lane's arrival register sits
at the east end of its channel. The channels open to the west strip on Metal1
to Metal4, so system-bus bits from the west pads reach their channel without
crossing a macro. The system-bus input registers stay at the pads.

The logic region east of the column is 552.64 um wide above the keep-out and
252.64 um wide beside it. Overhead insertion, the egress FIFOs and
``line_out`` sit there beside the east and north-east pads. The part between
the column and the keep-out, above the south pads, holds the SPI port, BIST
sequencer, commit controller, multiframe count, clock muxes and reset
synchronizers. The flow sets no placement regions, so these positions are left
to global placement.

Antenna diodes at the macros
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

OpenROAD's antenna check reads a macro from its LEF and counts none of the
metal inside it, which the kit's LEF gives as up to 70 times a pin's gate
area (``A_ADDR[5]``), 35% of the limit of 200. The metal between a macro and
the top's gates also joins a diffusion only through whatever layers its route
takes, so a gate can carry the lower layers alone while the chip is
processed. Every input pin of the six macros and every gate that a macro
output drives therefore has a diffusion beside it: an ``sg13g2_antennanp``,
or for a pin the output of the cell that drives it. A target counts as
covered where one lies within 20 um of its diode's start, which for a pin is
just outside the macro halo, where the rows begin, and for a gate at its
east edge.

The flow adds the diodes after the repairs at global routing. Each takes
the nearest free site to its start and is held there while the logic is
legalized around it, and up to two further rounds cover the targets that the
legalization moved out of reach. The logic that the diodes push aside is
routed again, often around a macro, so setup is repaired once more and the
targets that this repair moved get their diodes in the same way. Each ECO
round adds a diode where its repair moved a pin or a gate to a new net with
no diffusion beside it.

The pads' pins get none, because they face the core edge, where for the
south-east pads the keep-out begins, so a diode would land tens of um away on
nets of the line bus that are balanced by hand; the pads' gates are judged
with the rest on the GDS (README, Checks outside the sign-off command).

Keep-out
~~~~~~~~

The keep-out is 300 by 300 um at the core's south-east corner. It has no rows,
cells, signal wires or power straps, and receives the same fill as the rest of
the die. The south pad sites run from x = 320 to 1,600 um. The monitor takes
south sites 14 and 15 (x = 1,360 to 1,520 um), which lie wholly beside the
keep-out. Site 16 reaches only 34.72 um into the keep-out's span and takes the
static ``test_mode`` pin.

RTL freeze
~~~~~~~~~~

The RTL is frozen from the commit that shows the BIST fail flags only once a
test is done (d3aaa4f). The outline of the pad-limited die replaced the first
outline after the freeze (design review, DR-12), and the sign-off goal
``die_area_um2`` holds the die to at most 3,686,400 um2.

.. list-table::
   :header-rows: 1

   * - Outline
     - Lower left (um)
     - Upper right (um)
     - Size (um)
   * - Die
     - 0, 0
     - 1,920, 1,920
     - 1,920 x 1,920
   * - Core
     - 365.28, 366.66
     - 1,554.72, 1,553.58
     - 1,189.44 x 1,186.92
   * - Keep-out
     - 1,254.72, 366.66
     - 1,554.72, 666.66
     - 300 x 300
   * - Macro column
     - 405.60, 396.90
     - 1,002.08, 1,521.16
     - 596.48 x 1,124.26
   * - Channel A
     - 405.60, 1,279.24
     - 1,002.08, 1,402.38
     - 596.48 x 123.14
   * - Channel M
     - 405.60, 897.46
     - 1,002.08, 1,020.60
     - 596.48 x 123.14
   * - Channel B
     - 405.60, 515.68
     - 1,002.08, 638.82
     - 596.48 x 123.14
   * - Monitor pad sites (south 14 and 15)
     - 1,360, 70
     - 1,520, 320
     - 160 x 250

A later RTL change needs a reason from a report, a design review finding or a
failing test, and the design review lists it with that reason. The changes
made since the freeze are:

.. list-table::
   :header-rows: 1
   :widths: 12 18 35 35

   * - Commit
     - Files
     - Change
     - Reason
   * - 860be0a
     - ``rtl/tsi_lane.sv``, ``rtl/cm_lookup.sv``
     - Each lane takes the ingress FIFO byte (with its valid, row-start and
       frame-start flags) and its half of the lookup word (with column valid
       and the column's kq, kr, TU-12 index, row 0, row 5 and buffer flags)
       through one arrival register at the east end of its channel, before
       its write and read sides. The egress FIFO is written 11 core edges
       after a column is issued instead of 10.
     - In the macro column the lookup word and the FIFO byte reach lanes A and
       B only around the column's east end, 680 to 1,000 um from a bank output
       register or the FIFO read mux to lane A's address pins or lane B's far
       data-in pin. The earlier floorplan had 300 to 500 um there, and its
       FIFO-to-lane-B path had only +0.187 ns of setup slack (design review,
       DR-13).

``line_out`` still reads the egress FIFO at the same count after ``sys_fp``,
so the frame pulse latency stays 1,096 bus cycles. The bench passes on the
changed RTL in all ten runs with that latency.

Pinout
------

There are 16 pad sites on each side: 48 signal pads, four ``VDD`` and four
``VSS`` pads (one pair per side, near the middle), three ``IOVDD`` and
``IOVSS`` pairs on the west, north and east sides, and two empty sites for the
monitor. The system bus is on the west side and the west end of the north
side, the line bus on the east side and the east end of the north side, and
SPI, clocks, reset and test on the south side. The order is in the pad map of
the floorplan.

The ``IOVDD`` pad cell breaks the kit's contact spacing (Cnt.b) along the
right edge of its own frame against every pad cell except the 30 mA output
pad. The sites abut on this die, so no I/O filler fits between two pads, and
every ``IOVDD`` pad has an output pad or a corner on that side instead (north
site 10 beside ``line_a_data[0]``, west site 16 at the north-west corner, east
site 2 beside ``line_b_data[0]``).

Power
-----

The core ring and grid are on TopMetal1 (vertical) and TopMetal2
(horizontal). The ring has VSS inside and VDD outside, each 5 um wide. Metal1
carries the follow-pin rails, and horizontal Metal5 straps cross each macro's
vertical Metal4 supply pins. No strap crosses the keep-out. Signals route on
Metal1 to Metal5.

Each of the four ``VDD`` and four ``VSS`` pads has its own 30 um wide link from
its TopMetal1 supply rail in the pad ring to the ring segment on its own side,
so the grid is fed from all four sides. VDD links are on TopMetal2, because
they cross the pad ring's VSS rail. VSS links cross the VDD ring, so they are
on TopMetal1 on the north and south sides, where that ring is TopMetal2, and on
TopMetal2 on the west and east sides. TopVia2 arrays join a link to a rail or
ring on the other layer. The ring generator's own pad connection is not used,
because it joins the ring to the pad ring's TopMetal1 rails only on the west
and east sides, where those rails run in TopMetal1's direction, and there at
every I/O cell.

The static-drop analysis takes the eight link centres as its sources, one for
each net on each side. The power-grid stage writes them to
``build/craterlet/reports/supply_links.tsv``.

The static drop must stay within 2% of the supply on each rail at 1.25 times
the power of the peak workload, which is 1.6% at the workload's own power. The
peak workload runs both lanes full with every slot remapped during a
mixed-order commit and the bank copy after it, so all six macros cycle
together.

Spare-cell clusters total 2% of the instances, on a grid of at most 200 um so
that every cell lies within 150 um of one. Decap covers at least 70% of the
empty row area and goes in before detailed routing, with plain filler cells
after it. The seal ring and the density fill are added to the GDS.

Spare cells
~~~~~~~~~~~

The spare stage places one cluster of nine cells at each point of a 180 um
grid over the core, outside the keep-out, and adds clusters where a cell would
otherwise lie more than 150 um from one. The release 1.0 layout holds 45
clusters and 405 spare cells:

.. list-table::
   :header-rows: 1

   * - Cell
     - In each cluster
     - In the layout
   * - ``sg13g2_nand2_2``
     - 2
     - 90
   * - ``sg13g2_nor2_2``, ``sg13g2_inv_4``, ``sg13g2_buf_4``, ``sg13g2_mux2_1``,
       ``sg13g2_a21oi_1``, ``sg13g2_and2_1``, ``sg13g2_xor2_1``
     - 1 each
     - 45 each

Every spare input is tied low by a ``sg13g2_tielo`` of its own (810 in all),
and every spare output is left open. A metal change can therefore invert,
gate, select, compare and buffer signals that the layout already has, and a
constant 1 comes from an inverter on a tie cell. The mix holds no flip-flop or
latch, so a change that needs new state, such as another register bit, a
pipeline stage or a delayed copy of a signal, cannot be made in metal and
needs new base layers. A spare counts as used once its output drives a net,
and the spare-cell target is then measured on the free ones.

Revision 1.1
~~~~~~~~~~~~

Revision 1.1 is a metal-only change to the 1.0 layout. It keeps every cell,
placement, port, pin and clock-tree element of 1.0 and every layer below
Metal1, fill included, and changes only metal and via layers. In its release
commit the RTL is release 1.0's with the patch ``eco/eco1.patch``, which the
build applies to a copy, and the main tree now holds the patched RTL. The
interface gives the two behaviours that change.

Each error counter's bit 0 gets a ``sg13g2_mux2_1`` in front of its data
input. In 1.0 that bit's next state is forced to 0 while the clearing write
is decoded. The mux selects the counter's event instead on the same decoded
write, so the other bits still clear and bit 0 takes the event. The event of
``REALIGNS`` is present in the 1.0 netlist only inverted, so an
``sg13g2_inv_4`` restores it.

Bit 0 of the read data register loads 0 on a read of ``VERSION`` in 1.0. An
``sg13g2_and2_1`` combines the two halves of the address decode that the 1.0
netlist already has for bit 8 of ``VERSION``, and an ``sg13g2_a21oi_1`` with
an ``sg13g2_inv_4`` ORs that term, gated by the read strobe, onto the bit's
next-state net.

The ECO (``eco/eco1.tcl``) picks, for each change, the nearest cluster that
holds free spares of every cell it needs, names the 1.0 nets it joins and
checks their drivers before it changes anything. The two clearing writes are
taken ahead of the buffers that carry them to the counters' 16 bits, because
those buffers already drive the eight loads that the library allows. A used
spare's inputs leave their tie cells, which keep their nets without a load.
The ECO stops if a cell of the 1.0 layout was added, removed, moved, turned
or changed, if a net of 1.0 was removed, or if a net breaks the fanout limit. Only nets whose pins
changed are routed again, and an antenna violation stops it, because a diode
would add a cell.

Releases 1.0 and 1.1 lack the event flops and the mask described under
Resets. On a die where the datapath reset reaches the FIFOs' synchronizers
before ``bus_in`` or ``line_out``, a soft reset, BIST or a realignment can
step ``INGRESS_OVERFLOWS``, ``EGRESS_UNDERRUNS`` or ``REALIGNS`` with no
event, and in the core domain the clear can reach the commit controller's job
registers, the bank controls and ``mf_count`` later than the next edge.
Their spare mix holds no flip-flop, so neither release can be mended in
metal.

Revision 1.2
~~~~~~~~~~~~

Revision 1.2 is a new layout of release 1.1's function with register clock
gating, for lower core power at the same clocks. Ports, pad map, die, core,
keep-out, monitor sites, macro column and placements, supply pads and grid
are those of 1.0. ``ID``, ``VERSION`` (0x0101) and every register behave as
in 1.1, except that a datapath reset never steps an error counter, because
1.2 adds the event flops and the mask described under Resets.

A group of flops that loads rarely is clocked through its own
``clock_gate`` (``sg13g2_slgcp_1``), and the gate is the group's only load
control, so the group loads on every edge of its gated clock and has no
load-enable multiplexer. A fault in an enable therefore changes the function.
The gate's test enable is ``scan_en``, so every flop shifts in scan shift and
the functional enable applies at capture. Each enable is decoded from flops
of the gate's own clock domain and is timed against the gate's clock pin as a
full-cycle path. No gate sits in the clock path of a macro, a synchronizer or
a reset synchronizer, and the error counters, pointers and counters stay
ungated.

.. list-table::
   :header-rows: 1

   * - Group
     - Gates
     - Flops
     - Enable
     - Enabled in the peak window
   * - Ingress FIFO storage words (``bus_clk``)
     - 32
     - 576
     - write strobe and the word's write-address decode
     - about 3.1% each (strobe in 312 of 312 bus cycles)
   * - Egress FIFO storage words (``core_clk``)
     - 32
     - 576
     - write strobe and the word's write-address decode
     - about 1.8% each (strobe in 314 of 536 core cycles)
   * - Register file: ``cm_address``, ``cm_data0`` to ``cm_data2``,
       the multiframe load value, the K4 label, the refusal flags and the
       read data register
     - 8
     - 102
     - the decoded SPI write and every hardware load of that register
       (bank write and read done, a refusal, a register read)
     - 0%
   * - SPI request in the core domain (``reg_addr``, ``reg_write``,
       ``reg_wdata``)
     - 1
     - 24
     - the synchronized request toggle while the core is ready
     - 0%
   * - BIST sequencer
     - 1
     - 38
     - start request, BIST running, and the cycle after it ends
     - 0%
   * - BIST fail flag of each collar
     - 6
     - 6
     - as the sequencer
     - 0%

The running flag of the BIST sequencer and its one-cycle delayed copy are
ungated flops, because the sequencer's enable is made from them. The SPI
request is taken into the core domain on the edge that raises ``reg_valid``,
so that the register file's enables start from core flops only. This adds 24
flops and no cycle to a register access as the interface states it.

Groups that were measured and left ungated: the commit controller's job
addresses (their one common enable is high in 99.4% of the window, each
stage's in 47.8%), the lookup's mapping and information pipeline and each
lane's arrival mapping (58.4% to 100%), the lookup's bank addresses (47.8%
for the standby bank, 99.6% for the active one) and the overhead pipelines,
which load on every cycle. Shares were counted in ``test=workload`` between the
bank swap of the mixed-order commit and the end of the copy. In all, 80 gates
hold 1,322 of the 2,613 flops, and the line clock gate stays as in 1.0.

The clock trees are built to the gates' clock pins and on from each gate to
its flops. Each gate is placed with its group, and the insertion delay of
gated and ungated sinks of one domain is balanced within that domain's skew
target. A gated branch that arrives early gets delay buffers between its gate
and its flops, where they switch only while the gate is open. A gate whose
loads lie more than 30 um away gets an ``sg13g2_buf_8`` at its output, because
a FIFO word's 18 flops spread over up to 500 um and the root buffer of its
branch can be legalized hundreds of microns from the gate, which is the
weakest driver in the tree. In ``bus_clk`` 84% of the flops sit behind gates
and reach them late, so the ungated flops on each leaf net get
``sg13g2_buf_4`` delay buffers of their own until they arrive 0.35 ns after
the domain's mean at the tree stage's estimate. That offset is about what
extraction adds to the domain's mean beyond that estimate, and it keeps the
port registers within sign-off's 0.5 ns of the mean arrival. The roots of the
trees and of the gated branches, and one branch level below each gate, are
``sg13g2_buf_16``; the other branch levels are ``sg13g2_buf_8`` and the
leaves ``sg13g2_buf_4``, each driving at most eight clock pins. The trees
have no dummy loads.

No register waits behind a long clock wire. A leaf whose flops span more than
300 um is split into parts within that span, each behind a buffer of the
leaf buffer's size. A branch buffer can also drive a register beside its
leaf buffers, and such a register farther than 150 um from the buffer gets a
buffer of its own beside it, shared with the net's other far registers
within 300 um. The clock slew limit of 150 ps at the typical corner is
otherwise broken by a register across a macro from its branch.

In scan shift ``core_clk`` reaches ``bus_clk``'s and ``spi_clk``'s registers
through the test inputs of the clock muxes, and sign-off holds the port
registers of every domain in that mode within 1.2 ns (3% of 40 ns) of the
mean arrival of all registers. The mux and ``bus_clk``'s tree below it take
about 0.6 ns longer than ``core_clk``'s tree from its root, so each mux's
test input is kept off the tree while it is built and is then joined,
through an ``sg13g2_buf_8`` at the mux, to the tree output whose estimated
arrival puts the domain's mean in shift nearest ``core_clk``'s. ``bus_clk``'s
mux takes the first buffer after the ``core_clk`` pad, and ``spi_clk``'s a
branch deeper in the tree.

The flow recovers power by downsizing cells on paths with positive slack
after the clock trees and after routing. A standard-cell output on a data net
whose edge is over 1.0 ns at the slow corner gets an ``sg13g2_buf_4`` beside
it that takes all its loads, at global routing and in each ECO round,
because the repair judges such a net from estimates that read short of
extraction where the routes crowd around the macros. The spare mix gains one
``sg13g2_dfrbp_1`` in every cluster, with its clock, data and reset tied low,
so a later metal change can add state. Because the gated netlist has fewer
cells, a cluster now holds one gate of each of the eight kinds and the flop,
360 gates and 45 flops in 45 clusters, 2.48% of the instances with the
farthest cell 136.2 um from a cluster (first 1.2 run).
