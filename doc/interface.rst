Craterlet-VCAT interface
========================

This document gives everything that can be seen at the ports and registers of
Craterlet-VCAT, in enough detail to verify the chip against it. The reasoning
behind the numbers is in the specification.

It covers revisions 1.0 and 1.1, which share the base layers and differ in
metal only. They differ in two places, both in the core registers: the value
of ``VERSION``, and what an error counter holds after a clearing write that
meets one of its events. Everything else is the same in both.

Ports
-----

Every signal port sits on a pad of the IHP SG13G2 I/O library. Inputs use
``sg13g2_IOPadIn`` and outputs ``sg13g2_IOPadOut30mA``.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Clock
     - Function
   * - ``sys_clk``
     - in
     - (77.76 MHz)
     - System bus clock, forwarded by the GFP framer with the bus
   * - ``sys_fp``
     - in
     - ``sys_clk``
     - Frame pulse, high for one cycle with the first byte of a frame on both lanes
   * - ``sys_a_data[7:0]``, ``sys_b_data[7:0]``
     - in
     - ``sys_clk``
     - System bus bytes of lane A and lane B
   * - ``line_clk``
     - out
     - (77.76 MHz)
     - Line bus clock, ``sys_clk`` forwarded, held low while ``test_mode`` is high
   * - ``line_fp``
     - out
     - ``line_clk``
     - Frame pulse, high for one cycle with the first byte of a line frame
   * - ``line_a_data[7:0]``, ``line_b_data[7:0]``
     - out
     - ``line_clk``
     - Line bus bytes of lane A and lane B
   * - ``core_clk``
     - in
     - (133 MHz)
     - Core clock, 25 MHz during scan shift
   * - ``rst_n``
     - in
     - async
     - Chip reset, active low
   * - ``spi_sck``, ``spi_csn``, ``spi_mosi``
     - in
     - ``spi_sck``
     - SPI mode 0 slave, up to 20 MHz
   * - ``spi_miso``
     - out
     - ``spi_sck``
     - SPI read data, launched on the rising edge of ``spi_sck``, low while ``spi_csn`` is high
   * - ``test_mode``
     - in
     - static
     - Low in functional use. High selects ``core_clk`` for every domain and bypasses the reset synchronizers
   * - ``scan_en``
     - in
     - ``core_clk``
     - Scan shift enable, used only while ``test_mode`` is high
   * - ``scan_in[1:0]``, ``scan_out[1:0]``
     - in, out
     - ``core_clk``
     - Scan chains. ``scan_in`` is held low and ``scan_out`` is low while
       ``test_mode`` is low

The bus ports are timed at the pins against their own clock pin: system bus
input delay 1.0 ns minimum and 5.8 ns maximum after ``sys_clk``, line bus
output delay 5.1 ns maximum and -1.0 ns minimum against ``line_clk``, SPI input
delay 22 ns and output delay 24 ns against ``spi_sck``, each output loaded with
8 pF.

Frame format
------------

Both buses carry STM-4 frames of 9 rows by 1,080 columns, one byte per lane
per cycle, row by row. The four AU-4s are byte interleaved: column ``c``
(0 to 1079) belongs to AU-4 ``a = c mod 4`` and is column ``k = c div 4`` of
that AU-4. Columns with ``k < 9`` (columns 0 to 35) are transport overhead.
The buses run in locked mode with fixed pointers, so every member occupies
fixed columns:

.. list-table::
   :header-rows: 1

   * - Pointer
     - Value
     - Effect
   * - AU-4
     - 522
     - The VC-4 starts in row 0, so VC-4 row equals frame row
   * - TU-3
     - 595
     - The VC-3 starts in row 0 of its TUG-3
   * - TU-12
     - 105
     - V5 follows V1 in row 0, so K4 is the second byte of the fourth TU-12 frame

Within AU-4 ``a``, VC-4 column ``v = k - 9`` (0 to 260) is:

* ``v = 0``: VC-4 path overhead (J1 row 0, H4 row 5).
* ``v = 1, 2``: fixed stuff when the VC-4 carries TUG-3s.
* ``v >= 3``: column ``u = (v - 3) div 3`` (0 to 85) of TUG-3 ``t = (v - 3) mod 3``.

Within a TUG-3, column ``u = 0`` holds the TU-3 pointer (VC-3) or the null
pointer indication (TU-12), ``u = 1`` holds the VC-3 path overhead (VC-3) or
fixed stuff (TU-12), and every column ``u >= 2`` belongs to TUG-2
``g = (u - 2) mod 7`` and within it to TU-12 ``m = w mod 3`` at TU-12 column
``w div 3``, where ``w = (u - 2) div 7``.

Slots
~~~~~

A slot is a TU-12 position, numbered ``s = 63a + 21t + 3g + m`` (0 to 251).
A VC-3 uses the 21 slots of its TUG-3 and a VC-4 the 63 slots of its AU-4. The
first slot of a VC-3 is ``63a + 21t`` and of a VC-4 ``63a``.

Member bytes on the line bus
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each line slot carries one member or nothing, per lane, as its connection
memory word says. A member's source is a member of the same order in the same
lane of the system bus, named by its first slot. Every byte of the line frame
is defined as follows; ``row`` is the frame row (0 to 8) and ``n`` the frame
count of the line frame (``mf_count``, see Multiframe count).

.. list-table::
   :header-rows: 1

   * - Order
     - Line columns
     - Byte on the line bus
   * - VC-4
     - ``v`` from 1 to 260
     - System byte of the same row in column ``v`` of the source AU-4
   * - VC-4
     - ``v = 0``
     - H4 in row 5, zero in every other row
   * - VC-3
     - ``u`` from 2 to 85
     - System byte of the same row in column ``u`` of the source TUG-3
   * - VC-3
     - ``u = 1``
     - H4 in row 5, zero in every other row
   * - VC-12
     - TU-12 columns 0 to 3
     - System byte at the same row and TU-12 column of the source TU-12, except
       the bytes below
   * - VC-12
     - row 0, TU-12 column 0
     - Zero (V1 to V4 are the line framer's)
   * - VC-12
     - row 0, TU-12 column 1
     - K4 when ``n mod 4 = 3``, zero otherwise (V5, J2, N2)

Every other line byte is zero: transport overhead, the VC-4 overhead and fixed
stuff of a VC-4 that carries TUG-3s, TUG-3 columns 0 and 1 of TU-12 groups,
column ``u = 0`` of a VC-3, the other path overhead rows, and every column of
an unused slot. The line framer adds what the chip leaves at zero.

H4 and K4 bytes
~~~~~~~~~~~~~~~

For a VC-4 or VC-3 member with sequence number ``sq`` (8 bits) in frame ``n``,
H4 is ``{x, n[3:0]}`` where the upper nibble ``x`` is ``n[11:8]`` when
``n[3:0] = 0``, ``n[7:4]`` when ``n[3:0] = 1``, ``sq[7:4]`` when
``n[3:0] = 14``, ``sq[3:0]`` when ``n[3:0] = 15``, and zero otherwise. This is
the high-order virtual concatenation overhead with MFI1 in bits 5 to 8 and
MFI2 equal to ``n[11:4]``. The LCAS fields are sent as zero.

For a VC-12 member, K4 is sent in frames with ``n[1:0] = 3``. Its bit 1 (the
most significant bit) and bit 2 carry bit ``p = n[6:2]`` (0 to 31) of two
32-bit strings, first bit first, and its bits 3 to 8 are zero.

.. list-table::
   :header-rows: 1

   * - String bits (first is 1)
     - K4 bit 1 string
     - K4 bit 2 string
   * - 1 to 5
     - ``01111``
     - Low-order MFI, ``n[11:7]``, most significant bit first
   * - 6 to 11
     - ``111110``
     - Sequence number ``sq[5:0]``, most significant bit first
   * - 12
     - ``0``
     - ``0``
   * - 13 to 20
     - Extended signal label ``K4_ESL[7:0]``, most significant bit first
     - ``0``
   * - 21 to 32
     - ``0``
     - ``0``

Bits 1 to 11 of the K4 bit 1 string form the multiframe alignment signal
``0111 1111 110``. A VC-12 sequence number above 63 is sent modulo 64.

Multiframe count
~~~~~~~~~~~~~~~~

``mf_count`` is a 12-bit count of line frames. It becomes the value that
``MF_LOAD`` holds at the first line frame that starts after a load command is
accepted, and otherwise
steps by one (modulo 4096) at the start of every line frame. A line frame
starts, for the count, a load and a swap, when the read side begins it. That
is at most 1,096 bus cycles before its ``line_fp`` for the first frame after
an alignment, and at most ``FIFO_DEPTH`` bus cycles before it otherwise (32
at a depth of 32, 16 at a depth of 16). For a line frame
with count ``n``, ``n[1:0]`` is the TU-12 multiframe phase, ``n[3:0]`` is MFI1,
``n[6:2]`` the position in the K4 strings, and ``n[11:7]`` the K4 MFI. A 2 ms
boundary is a frame with ``n[3:0] = 0`` and a 16 ms boundary a frame with
``n[6:0] = 0``. The TU-12 multiframe phase must agree with the H4 that the
line framer writes for the carrying VC-4, which software arranges by loading
the count. A chip reset sets the count to zero, so the first line frame after
it has count 1. The soft resets leave the count unchanged, and it steps only
when the read side begins a frame. A frame that a datapath reset cuts after it
began keeps its step, its load and its swap, so software loads the count again
after a soft reset, BIST or realignment.

Latency
~~~~~~~

Each line byte leaves ``line_a_data`` and ``line_b_data`` exactly 1,096 bus
cycles (1,080 + K with K = 16) after the system byte of the same row and
column entered ``sys_a_data`` and ``sys_b_data``. ``line_fp`` follows
``sys_fp`` at the pins by the same 1,096 cycles, whatever the phase and
frequency offset of ``core_clk``.

Connection memory word
----------------------

Word ``s`` (0 to 255) of a bank describes line slot ``s`` for both lanes. Lane
A is bits 23:0 and lane B bits 47:24. Words 252 to 255 are never read by the
lookup.

.. list-table::
   :header-rows: 1

   * - Bits of a lane
     - Field
     - Meaning
   * - 7:0
     - ``source``
     - First slot of the source member on the system bus
   * - 13:8
     - ``group``
     - Group number, for software; it does not change the mapping
   * - 21:14
     - ``sequence``
     - Sequence number sent in H4 (8 bits) or K4 (low 6 bits)
   * - 23:22
     - ``order``
     - 0 unused, 1 VC-4, 2 VC-3, 3 VC-12

A VC-4 word must be written to all 63 slots of its AU-4 and a VC-3 word to all
21 slots of its TUG-3, with equal contents. A source slot that is not the
first slot of a member of that order on the system bus gives undefined line
bytes for that member.

SPI access
----------

The port is an SPI mode 0 slave. An access starts when ``spi_csn`` falls and
ends when it rises. The master drives ``spi_mosi`` and samples ``spi_miso`` on
rising edges of ``spi_sck``, most significant bit first. The chip launches
``spi_miso`` on the rising edge of ``spi_sck``, so the bit that the master
samples on rising edge ``i`` was launched on rising edge ``i - 1``.

.. list-table::
   :header-rows: 1

   * - Access
     - Bits 0 to 7 (``spi_mosi``)
     - Bits 8 to 15
     - Bits 16 to 23
     - Bits 24 to 31
   * - Write
     - ``0``, address[6:0]
     - data[15:8] on ``spi_mosi``
     - data[7:0] on ``spi_mosi``
     - not used
   * - Read
     - ``1``, address[6:0]
     - status byte on ``spi_miso``
     - data[15:8] on ``spi_miso``
     - data[7:0] on ``spi_miso``

A write takes effect at rising edge 23. A read samples the register after
rising edge 7. Both requests reach the core registers through the same
synchronizer and register stage, so that, counted in rising ``core_clk`` edges
from its request edge (7 or 23), a read samples its register on the same edge
on which a write would take effect. That register edge is the fourth rising
``core_clk`` edge after the request edge, or the fifth when the first of them
falls within the synchronizer's setup time. The status byte is ``0x01`` when the core registers are out of
reset and ``0x00`` otherwise, in which case the data bytes read as zero and a
write is dropped. Edges after bit 23 of a write or bit 31 of a read are
ignored, and an access cut short by ``spi_csn`` rising is dropped. ``spi_csn``
must stay high for at least 100 ns between accesses.

Registers
---------

Registers are 16 bits wide. Reserved bits, undefined addresses and the
write-only registers read as zero, and reserved bits and undefined addresses
ignore writes.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - ``ID``
     - RO
     - 0x5643
     - Identity
   * - 0x01
     - ``VERSION``
     - RO
     - 0x0101
     - Design revision: 0x0101 in 1.1, 0x0100 in 1.0
   * - 0x02
     - ``CONTROL``
     - RW
     - 0x0000
     - 0 ``BUS_SOFT_RESET``, 1 ``CORE_SOFT_RESET``
   * - 0x03
     - ``STATUS``
     - RO
     - 0x0000
     - 0 ``BANKS_READY``, 1 ``COMMIT_PENDING``, 2 ``COPY_RUNNING``,
       3 ``BIST_RUNNING``, 4 ``ACTIVE_BANK``, 5 ``LINE_ALIGNED``,
       6 ``DATAPATH_RESET``, 7 ``MF_LOAD_PENDING``, 9:8 ``LAST_CLASS``
   * - 0x04
     - ``REFUSED``
     - W1C
     - 0x0000
     - 0 ``BANK_WRITE``, 1 ``BANK_READ``, 2 ``COMMIT``, 3 ``MF_LOAD``,
       4 ``BIST_START``, 8 ``BY_COMMIT``, 9 ``BY_COPY``, 10 ``BY_BIST``,
       11 ``BY_CLEAR``
   * - 0x05
     - ``INGRESS_OVERFLOWS``
     - RO, clear on write
     - 0x0000
     - Ingress overflow events seen by the core domain (see below)
   * - 0x06
     - ``EGRESS_UNDERRUNS``
     - RO, clear on write
     - 0x0000
     - Egress underrun events seen by the core domain (see below)
   * - 0x07
     - ``REALIGNS``
     - RO, clear on write
     - 0x0000
     - Datapath realignments (displaced ``sys_fp`` or line side mismatch)
   * - 0x08
     - ``CM_ADDR``
     - RW
     - 0x0000
     - 7:0 word address, 8 ``BANK_SEL`` for reads (0 standby, 1 active)
   * - 0x09
     - ``CM_DATA0``
     - RW
     - 0x0000
     - Word bits 15:0
   * - 0x0A
     - ``CM_DATA1``
     - RW
     - 0x0000
     - Word bits 31:16
   * - 0x0B
     - ``CM_DATA2``
     - RW
     - 0x0000
     - Word bits 47:32. A write also writes the standby bank
   * - 0x0C
     - ``CM_READ``
     - W
     - 
     - Writing bit 0 as 1 reads a word into ``CM_DATA0`` to ``CM_DATA2``
   * - 0x0D
     - ``COMMIT``
     - W
     - 
     - Writing bit 0 as 1 requests a commit
   * - 0x10
     - ``MF_LOAD``
     - RW
     - 0x0000
     - 11:0 value for ``mf_count``
   * - 0x11
     - ``MF_CMD``
     - W
     - 
     - Writing bit 0 as 1 requests a load of ``mf_count``
   * - 0x12
     - ``MF_COUNT``
     - RO
     - 0x0000
     - 11:0 count of the line frame now being produced by the read side
   * - 0x13
     - ``K4_ESL``
     - RW
     - 0x0000
     - 7:0 extended signal label sent in the K4 bit 1 string
   * - 0x14
     - ``BIST_CMD``
     - W
     - 
     - Writing bit 0 as 1 starts memory BIST
   * - 0x15
     - ``BIST_STATUS``
     - RO
     - 0x0000
     - 0 ``DONE``, 1 ``PASS``, 13:8 ``FAIL`` per macro (8 lane A buffer 0,
       9 lane A buffer 1, 10 lane B buffer 0, 11 lane B buffer 1, 12 bank 0,
       13 bank 1). ``DONE`` and ``PASS`` clear when a test starts and
       ``FAIL`` shows only with ``DONE``, so the register reads zero while a
       test runs

``LAST_CLASS`` gives the class of the last commit: 0 no change, 1 high order,
2 low order, 3 mixed. The error counters stop at 0xFFFF. An event can meet the
clearing write of its counter in the same core cycle:

.. list-table::
   :header-rows: 1

   * - Revision
     - Counter after a clearing write that meets an event
   * - 1.0 (``VERSION`` 0x0100)
     - 0, so the event is lost
   * - 1.1 (``VERSION`` 0x0101)
     - 1, so the event is counted, whatever the count was before the write

``INGRESS_OVERFLOWS`` and ``EGRESS_UNDERRUNS`` count events of the bus
domain. The bus side toggles a flag for every byte pair dropped at a full
ingress FIFO and for every line cycle of an aligned frame with the egress FIFO
empty, and the core domain counts each change of the synchronized flag that it
samples. Because the ingress FIFO can only fill while ``core_clk`` runs
slower than the bus or is stopped, the core domain then misses changes, so
``INGRESS_OVERFLOWS`` is non-zero after any overflow but does not give the
number of dropped pairs. Within the specified ``core_clk`` frequency neither
event occurs. ``REALIGNS`` counts realignments, and a
request that arrives while one is in progress joins it. A soft reset or BIST
steps none of the three counters, and a realignment steps only ``REALIGNS``,
by one. ``LINE_ALIGNED`` is high while the line bus carries
frames, and follows the line bus within two bus cycles (three core cycles). ``DATAPATH_RESET`` is high while the datapath is held in reset for any
reason.

Connection memory access
~~~~~~~~~~~~~~~~~~~~~~~~

A write of ``CM_DATA2`` writes ``{CM_DATA2, CM_DATA1, CM_DATA0}`` into the
standby bank at ``CM_ADDR[7:0]`` and then steps ``CM_ADDR[7:0]`` by one
(255 wraps to 0), so a table is loaded with three register writes a word.
``CM_DATA2`` is stored even when the bank write is refused, and the address
then does not step. A ``CM_READ`` reads the bank that ``BANK_SEL`` names at
``CM_ADDR[7:0]``, and the word is in ``CM_DATA0`` to ``CM_DATA2`` before the
next access can start. It does not step the address.

Requests that meet
~~~~~~~~~~~~~~~~~~

A refused request changes nothing except ``REFUSED``, in which it sets its own
bit and the bit of every reason that applied. Requests from SPI reach the core
one at a time, so two requests never meet in one cycle.

.. list-table::
   :header-rows: 1

   * - Request
     - While
     - Outcome
   * - Standby bank write
     - commit pending, copy running, BIST running, or bank clear after reset
     - Refused
   * - Bank read
     - BIST running or bank clear after reset
     - Refused. A read during a commit or copy is served, and a read of the
       active bank sees the bank that is active when the read is made. A read
       of the standby bank during the copy returns the word as it was before
       or after its copy
   * - ``COMMIT``
     - commit pending, copy running, BIST running, or bank clear
     - Refused
   * - ``MF_CMD``
     - commit pending
     - Refused. ``MF_LOAD`` is read when the load takes effect, so writing it
       before then changes the value loaded
   * - ``COMMIT``
     - load of ``mf_count`` pending
     - Accepted. The boundary is judged on the loaded count
   * - ``BIST_CMD``
     - commit pending, copy running, or BIST running
     - Refused
   * - ``CONTROL`` soft reset
     - commit pending or copy running
     - Accepted. The commit and the copy carry on, and a pending swap waits for
       its boundary in the frames after the datapath restarts
   * - Any register access
     - datapath reset, commit, copy or BIST
     - Served, except as above

Commit
~~~~~~

A commit first compares all 256 words of the standby bank with the active one and
classifies the change. For each lane that differs between the two banks, the
family of each order is taken: high order for VC-4 and VC-3, low order for VC-12, and an
unused order takes the family of the other bank's order. The change is high
order when only high-order words change, low order when only low-order words
change, mixed when both change or a lane moves between families, and no change
when no word differs or the only differences lie in lanes that are unused in
both banks.

A high-order change swaps the banks at the first line frame with
``n[3:0] = 0`` that starts after the compare ends, and a low-order or mixed
change at the first line frame with ``n[6:0] = 0``. The swap takes effect from
the first byte of that frame. The compare ends within 1,000 core cycles of the
``COMMIT`` write. After the swap, the new active bank is copied into the new
standby bank. A commit with no change does not swap, copies the active bank
over the standby bank and ends. ``COMMIT_PENDING`` is high from the accepted
write until the swap, or until the compare ends for a commit with no change,
and ``COPY_RUNNING`` during the copy. ``LAST_CLASS`` changes when the compare
ends. The copy takes at most 720 core cycles (680 at a ``FIFO_DEPTH`` of 16),
so a commit with no change ends within 1,720 core cycles of its write.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Held in reset
     - Ports while held
     - After release
   * - ``rst_n`` low
     - Everything
     - Line bus zero with ``line_fp`` low and ``line_clk`` running, system
       bytes dropped, ``spi_miso`` low, SPI accesses ignored
     - Both banks are cleared to unused (``BANKS_READY`` rises within 300 core
       cycles and stays high until the next ``rst_n``, also while BIST runs),
       bank 0 is active, and the datapath aligns to the next ``sys_fp``
   * - ``BUS_SOFT_RESET`` or ``CORE_SOFT_RESET``
     - Datapath of both domains: bus input, both FIFOs, row buffer write and
       read, lookup, overhead insertion and line output
     - Line bus zero with ``line_fp`` low, system bytes dropped, registers and
       SPI served
     - The datapath aligns to the next ``sys_fp``
   * - BIST running
     - As a soft reset
     - As a soft reset
     - Both banks hold unused words, the bank pointer is unchanged, and the
       datapath aligns to the next ``sys_fp``
   * - ``spi_csn`` high
     - SPI shift register and bit counter
     - ``spi_miso`` low
     - The next access starts on the falling edge of ``spi_csn``

The two soft reset bits have the same effect. Neither one resets the register
file, the bank pointer, the commit and copy state, ``mf_count`` or BIST.

If ``rst_n`` is released while ``spi_csn`` is low, the rest of that access is
ignored and the SPI port leaves reset only at the next falling edge of
``spi_csn``. If ``rst_n`` is released while ``spi_csn`` is high, an access may
start at once, and an identity read in the first ``spi_sck`` cycle after the
release returns ``0x5643``.

Frame alignment
~~~~~~~~~~~~~~~

The ingress FIFO reads as full until its read side has left reset, and a
``sys_fp`` that meets a full FIFO is ignored. After ``rst_n`` rises, the bus
side's datapath leaves reset on the second rising ``sys_clk`` edge after the
third rising ``core_clk`` edge, and the read side starts on the sixth
``core_clk`` edge. A two-stage synchronizer, which leaves reset with the bus
side, carries the start to the bus side. At the specified clock frequencies
this makes the fourth rising ``sys_clk`` edge after the third ``core_clk``
edge the first on which a pulse is taken. A pulse that is high only on earlier
edges is ignored, and the datapath aligns to the next one.

A soft reset or ``BIST_CMD`` holds the datapath from the ``core_clk`` edge
after the register edge of its write, so the line bus is zero from the fifth
or sixth rising ``core_clk`` edge after rising edge 23 of the write, within
four bus cycles. Its release follows the same sequence as ``rst_n``, counted
from the ``core_clk`` edge on which the hold ends in place of the third
``core_clk`` edge. That edge is the one after the register edge of the write
that clears ``CONTROL``, or the one after ``DONE`` rises, and the fourth rising
``sys_clk`` edge after it is the first on which a pulse is taken.

After any reset, the datapath drops system bytes until ``sys_fp`` is seen.
``sys_fp`` is then expected every 9,720 cycles. A missing pulse is bridged by
the internal count. A pulse at any other time is a displaced frame pulse: the
datapath is reset as by a soft reset for 16 core cycles, ``REALIGNS`` steps,
and traffic restarts on the next ``sys_fp``. Counted from the rising ``sys_clk``
edge that samples the displaced pulse, a pulse is taken again from the 16th or
17th edge, depending on the phase of ``core_clk``, and a pulse on an earlier
edge joins the realignment. The line side checks that the
head of the egress FIFO carries the frame start flag at the frame start count;
if it does not, the same realignment is made. The same holds for the
row-start flag at each row start count, and for either flag at any other
count. The line bus carries zeros with
``line_fp`` low from any reset until the first full line frame.

Memory BIST
-----------

``BIST_CMD`` runs a March C- test (write 0; up read 0 write 1; up read 1
write 0; down read 0 write 1; down read 1 write 0; read 0) with all-zero and
all-one words on all six macros at once at the core clock, through the macros'
BIST ports. The datapath is held in reset during the test, every memory enable
is low for one cycle on each side of every change of ``A_BIST_EN`` that the
test makes, and both connection memory banks are cleared to unused words at
the end. ``rst_n`` ends a test at once and drops ``A_BIST_EN`` together with
the enables. No word that the cut access touched is used again, because both
banks are cleared after ``rst_n`` and every row buffer word is written before
it is read. ``DONE`` and
``PASS`` then rise, and ``FAIL`` has a bit for each macro that read a wrong
word. ``DONE`` rises on the 2,582nd rising ``core_clk`` edge after the register
edge of the ``BIST_CMD`` write, and the datapath hold ends on the next edge.
