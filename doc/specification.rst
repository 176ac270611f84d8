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
datasheet requires, and the wrapper asserts this in simulation. March C- ends
with a read of zeros, so both banks hold unused words afterwards.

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

The core is a rectangle. The six macros (596.48 by 118.78 um each, pins on one
long edge, Metal1 to Metal4 blocked) lie in three rows of two with a channel of
at least 60 um between the two of a row for vertical routing and the clock
trunk.

.. list-table::
   :header-rows: 1

   * - Row
     - Macros
     - Orientation
     - Pins face
   * - North, 50 um below the core edge
     - Lane A row buffers (``u_tsi_a``)
     - R0
     - South, channel A
   * - Middle
     - ``u_cm_bank0``, ``u_cm_bank1``
     - MX
     - North, channel A
   * - South, above the keep-out
     - Lane B row buffers (``u_tsi_b``)
     - MX
     - North, channel B

Channel A holds lane A's write and read sides and the connection memory
readout. Channel B holds lane B and receives the connection memory word through
the middle gap. Data enters from the west pads and leaves through the east
pads. The band below the south row holds the SPI port, BIST sequencer, commit
controller, multiframe count, clock muxes and reset synchronizers, beside the
south pads.

Utilization is the standard-cell area, with every flip-flop counted as its
scan version, plus the macro area, over the core area less the keep-out,
because the keep-out is the process monitor's area added to the digital core.
The starting utilization is 52%, or lower only where the 64 pad sites need a
larger die.

The sizes follow from the pad ring and the macros. Each side has 16 pad
sites of 80 um, and the ring is 320 um deep (a 180 um pad cell, a 70 um bond
pad and a 70 um seal-ring offset), so the die is at least
2 x 320 + 16 x 80 = 1,920 um a side. The core is as wide as two macros, the
60 um channel between them and a 40 um margin on each side, 1,333.44 um. Its
height is what the pad-limited die leaves after a 45 um gap to the pads,
1,186.92 um on the row grid, so the die is 2,064 by 1,920 um. Trial synthesis
gave far fewer cells than the estimate of 31,000, so the core at this size
is below the 52% target (45% after global placement) and the die is
pad-limited. A smaller core would not make the die smaller.

The keep-out is 300 by 300 um at the core's south-east corner. It has no rows,
cells, signal wires or power straps, and receives the same fill as the rest of
the die. Its two pad sites are the two easternmost of the south edge.

RTL freeze
~~~~~~~~~~

The RTL is frozen from the commit that shows the BIST fail flags only once a
test is done (d3aaa4f). The outline is fixed with it:

.. list-table::
   :header-rows: 1

   * - Outline
     - Lower left (um)
     - Upper right (um)
     - Size (um)
   * - Die
     - 0, 0
     - 2,064, 1,920
     - 2,064 x 1,920
   * - Core
     - 365.28, 366.66
     - 1,698.72, 1,553.58
     - 1,333.44 x 1,186.92
   * - Keep-out
     - 1,398.72, 366.66
     - 1,698.72, 666.66
     - 300 x 300

A later RTL change needs a reason from a report, a design review finding or a
failing test, and the design review lists it with that reason.

Pinout
------

There are 16 pad sites on each side: 48 signal pads, four ``VDD`` and four
``VSS`` pads (one pair per side, near the middle), three ``IOVDD`` and
``IOVSS`` pairs on the west, north and east sides, and two empty sites for the
monitor. The system bus is on the west side and the west end of the north
side, the line bus on the east side and the east end of the north side, and
SPI, clocks, reset and test on the south side. The order is in the pad map of
the floorplan.

Power
-----

The core ring and grid are on TopMetal1 (vertical) and TopMetal2
(horizontal). Metal1 carries the follow-pin rails, and horizontal Metal5
straps cross each macro's vertical Metal4 supply pins. No strap crosses the
keep-out. Signals route on Metal1 to Metal5.

The static drop must stay within 2% of the supply on each rail at 1.25 times
the power of the peak workload, which is 1.6% at the workload's own power. The
peak workload runs both lanes full with every slot remapped during a
mixed-order commit and the bank copy after it, so all six macros cycle
together.

Spare-cell clusters total 2% of the instances, on a grid of at most 200 um so
that every cell lies within 150 um of one. Decap covers at least 70% of the
empty row area and goes in before detailed routing, with plain filler cells
after it. The seal ring and the density fill are added to the GDS.
