=============================================
tfe Tile Front End: Interface Specification
=============================================

--------------
1 Interfaces
--------------

The block meets its neighbours through the eight interfaces listed below. The
decode pipes lie to the south, the NoC's AXI4 port to the north, and clocks,
resets, test and the register ring to the west. The budget of an interface is
its input and output delay, the part of the clock period that lies outside the
block. In shift mode all ports are timed with 4 ns on ``scan_clk``.

.. list-table::
   :header-rows: 1
   :widths: 22 10 18 22 28

   * - Interface
     - Edge
     - Clock
     - Budget
     - Section
   * - Clocks and resets
     - West
     - none
     - Resets asynchronous
     - 2.1
   * - Test
     - West
     - ``scan_clk``
     - 4 ns
     - 2.2
   * - Register ring
     - West
     - ``ring_clk``
     - 5 ns
     - 2.3, 3, 4
   * - AXI4 read
     - North
     - ``fab_clk``
     - 550 ps
     - 2.4, 7
   * - AXI4 write
     - North
     - ``fab_clk``
     - 550 ps
     - 2.5, 7
   * - Token link
     - South
     - ``core_clk``
     - 470 ps
     - 2.6, 6.1
   * - Payload link
     - South
     - ``core_clk``
     - 470 ps
     - 2.7, 6.2
   * - Pixel link
     - South
     - ``core_clk``
     - 470 ps
     - 2.8, 6.3

--------
2 Ports
--------

Buses repeated per pipe are packed with pipe 0 in the lowest bits. Pipe p owns
bit p of a one-bit field, bits [8p+7:8p] of an 8-bit field, bits [64p+63:64p]
of the data buses and bits [3p+2:3p] of ``pipe_pay_bytes``.

2.1 Clocks and resets
~~~~~~~~~~~~~~~~~~~~~

The clock and reset pins below lie at mid-height of the west edge. The clock
periods and modes are given in the Specification, section 4.

.. list-table::
   :header-rows: 1
   :widths: 24 8 8 60

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``core_clk``
     - in
     - 1
     - Core clock
   * - ``fab_clk``
     - in
     - 1
     - Fabric clock
   * - ``ring_clk``
     - in
     - 1
     - Register ring clock
   * - ``scan_clk``
     - in
     - 1
     - Tester clock. Shift clock and capture trigger
   * - ``core_rst_n``
     - in
     - 1
     - Core reset, asynchronous, active low
   * - ``fab_rst_n``
     - in
     - 1
     - Fabric reset and AXI ARESETn, asynchronous, active low
   * - ``ring_rst_n``
     - in
     - 1
     - Ring reset, asynchronous, active low

2.2 Test
~~~~~~~~

The test ports below are timed with 4 ns on ``scan_clk``. ``scan_mode`` is
static within a mode.

.. list-table::
   :header-rows: 1
   :widths: 24 8 8 60

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``scan_mode``
     - in
     - 1
     - 1 in shift and capture, 0 in functional mode
   * - ``scan_en``
     - in
     - 1
     - 1 in shift
   * - ``scan_in``
     - in
     - 32
     - Chain inputs, bit i to chain i
   * - ``scan_out``
     - out
     - 32
     - Chain outputs, bit i from chain i. Tied low in the RTL and connected
       when the chains are stitched

From release 1.3 each macro clock pin has its own clock gate, and nothing
changes at the ports. In shift every ``scan_clk`` edge reaches the macros, as
in release 1.2. In capture the functional enables decide, so a macro is
clocked in a capture pulse only if its enable is set in that cycle (the
Specification, section 15.3).

2.3 Register ring
~~~~~~~~~~~~~~~~~

The ring ports below are timed with 5 ns on ``ring_clk``.

.. list-table::
   :header-rows: 1
   :widths: 24 8 8 60

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``ring_in_valid``
     - in
     - 1
     - A packet from the upstream node is offered
   * - ``ring_in_write``
     - in
     - 1
     - Packet field ``write``
   * - ``ring_in_resp``
     - in
     - 1
     - Packet field ``resp``
   * - ``ring_in_addr``
     - in
     - 16
     - Packet field ``addr``
   * - ``ring_in_data``
     - in
     - 32
     - Packet field ``data``
   * - ``ring_in_ready``
     - out
     - 1
     - The node can take a packet. Low while the ring domain is held in reset
   * - ``ring_out_valid``
     - out
     - 1
     - A packet to the downstream node is offered
   * - ``ring_out_write``
     - out
     - 1
     - Packet field ``write``
   * - ``ring_out_resp``
     - out
     - 1
     - Packet field ``resp``
   * - ``ring_out_addr``
     - out
     - 16
     - Packet field ``addr``
   * - ``ring_out_data``
     - out
     - 32
     - Packet field ``data``
   * - ``ring_out_ready``
     - in
     - 1
     - The downstream node can take a packet
   * - ``ring_irq``
     - out
     - 1
     - Level interrupt (section 4.2)

2.4 AXI4 read
~~~~~~~~~~~~~

The read channels below are timed with 550 ps on ``fab_clk``.

.. list-table::
   :header-rows: 1
   :widths: 24 8 8 60

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``axi_arvalid``
     - out
     - 1
     - Read address valid
   * - ``axi_arready``
     - in
     - 1
     - Read address ready
   * - ``axi_araddr``
     - out
     - 40
     - Burst address, 16-byte aligned
   * - ``axi_arlen``
     - out
     - 8
     - Beats minus 1, 0 to 15
   * - ``axi_rvalid``
     - in
     - 1
     - Read data valid
   * - ``axi_rready``
     - out
     - 1
     - Read data ready
   * - ``axi_rdata``
     - in
     - 128
     - Read data
   * - ``axi_rresp``
     - in
     - 2
     - Read response
   * - ``axi_rlast``
     - in
     - 1
     - Last beat of a burst

2.5 AXI4 write
~~~~~~~~~~~~~~

The write channels below are timed with 550 ps on ``fab_clk``.

.. list-table::
   :header-rows: 1
   :widths: 24 8 8 60

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``axi_awvalid``
     - out
     - 1
     - Write address valid
   * - ``axi_awready``
     - in
     - 1
     - Write address ready
   * - ``axi_awaddr``
     - out
     - 40
     - Address of the burst's first beat, 16-byte aligned
   * - ``axi_awlen``
     - out
     - 8
     - Beats of the burst less one, 0 to 7
   * - ``axi_wvalid``
     - out
     - 1
     - Write data valid
   * - ``axi_wready``
     - in
     - 1
     - Write data ready
   * - ``axi_wdata``
     - out
     - 128
     - Write data
   * - ``axi_wlast``
     - out
     - 1
     - Last beat of a burst
   * - ``axi_bvalid``
     - in
     - 1
     - Write response valid
   * - ``axi_bready``
     - out
     - 1
     - Write response ready
   * - ``axi_bresp``
     - in
     - 2
     - Write response

2.6 Token link
~~~~~~~~~~~~~~

The token link below is timed with 470 ps on ``core_clk``.

.. list-table::
   :header-rows: 1
   :widths: 24 8 8 60

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``pipe_tok_valid``
     - out
     - 8
     - A token is offered to pipe p
   * - ``pipe_tok_ready``
     - in
     - 8
     - Pipe p takes the token
   * - ``pipe_tok_cdf_reset``
     - out
     - 8
     - CDF reset flag of the tile
   * - ``pipe_tok_anchor``
     - out
     - 64
     - Anchor frame, 8 bits per pipe
   * - ``pipe_tok_row``
     - out
     - 64
     - Tile row in the anchor frame, 8 bits per pipe
   * - ``pipe_tok_col``
     - out
     - 64
     - Tile column in the anchor frame, 8 bits per pipe

2.7 Payload link
~~~~~~~~~~~~~~~~

The payload link below is timed with 470 ps on ``core_clk``.

.. list-table::
   :header-rows: 1
   :widths: 24 8 8 60

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``pipe_pay_valid``
     - out
     - 8
     - A payload beat is offered to pipe p
   * - ``pipe_pay_ready``
     - in
     - 8
     - Pipe p takes the beat
   * - ``pipe_pay_last``
     - out
     - 8
     - Last beat of the tile's payload
   * - ``pipe_pay_data``
     - out
     - 512
     - 8 bytes per pipe, byte 0 in bits [7:0]
   * - ``pipe_pay_bytes``
     - out
     - 24
     - Valid bytes in the beat minus 1, 3 bits per pipe. Lanes 0 to n are valid

2.8 Pixel link
~~~~~~~~~~~~~~

The pixel link below is timed with 470 ps on ``core_clk``.

.. list-table::
   :header-rows: 1
   :widths: 24 8 8 60

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``pipe_pix_valid``
     - in
     - 8
     - Pipe p offers a pixel beat
   * - ``pipe_pix_ready``
     - out
     - 8
     - The block takes the beat
   * - ``pipe_pix_last``
     - in
     - 8
     - Last beat of the tile's pixels
   * - ``pipe_pix_data``
     - in
     - 512
     - 8 pixel bytes per pipe, the first in bits [7:0]

2.9 Port rules
~~~~~~~~~~~~~~

The rules below hold for all valid/ready interfaces, the ring included.

* A transfer takes place on a rising edge of the interface's clock at which
  valid and ready are both high.
* Outputs come from flops and inputs land in flops, with one exception:
  ``fab_rst_n`` gates ``axi_arvalid``, ``axi_awvalid`` and ``axi_wvalid``,
  so each of them is low while the pin is low, whatever the length of the
  pulse. These are the only combinational paths from an input port to an
  output port.
* Once an output valid is high, it stays high with the same payload until the
  transfer, unless the domain behind it enters reset. The block expects the same
  of its inputs. A ready output may fall without a transfer.
* While a domain is held in reset, every port behind it holds valid and ready
  low. The ring ports are behind the ring domain, the AXI ports behind the
  fabric and the pipe links behind the core.
* While the core is held, the fabric offers no new AR or AW and keeps
  ``axi_rready`` and ``axi_bready`` high until every owed R beat and B response
  has arrived. An AR or AW already offered stays offered until it is taken,
  and the W beats of every AW offered are sent. The write master takes no
  canvas burst from its queue once it sees the core's flush, so an AW can rise
  only in the few fabric cycles that the flush request takes to cross.
* After a domain leaves reset, any cycle in which one of its ready outputs is
  high is a transfer cycle, the first one included.

-----------------
3 Register Ring
-----------------

3.1 Packet format
~~~~~~~~~~~~~~~~~

A packet has the four fields below and moves on one transfer.

.. list-table::
   :header-rows: 1
   :widths: 14 10 76

   * - Field
     - Bits
     - Meaning
   * - ``write``
     - 1
     - 1 for a write, 0 for a read
   * - ``resp``
     - 1
     - 0 for a request, 1 for a response
   * - ``addr``
     - 16
     - Bits [15:8] are the node ID, bits [7:0] the register's byte offset
   * - ``data``
     - 32
     - Write data of a write request, read data of a read response, the
       request's data in a write response

3.2 Node behaviour
~~~~~~~~~~~~~~~~~~

The node's ID is 8'h54, the default of the ring node's parameter
``RING_NODE``. The top module does not pass that parameter, so the ID is fixed
in the netlist and the layout, and another ID needs a new build. A request
(``resp`` = 0) whose ``addr[15:8]`` equals the ID is executed and leaves
downstream as a response, with ``resp`` = 1 and ``write`` and ``addr``
unchanged. Its ``data`` is the register's value for a read and the request's
data for a write, whatever the register took. All other packets pass unchanged,
responses that carry this node's ID included.

Packets leave in the order in which they came. Requests are executed in that
order. A read that follows a write to a read-write register therefore returns
the written value. The register offset is ``addr[7:0]`` with ``addr[1:0]``
ignored. An unmapped offset reads 0 and ignores writes, and still answers.

The node moves one packet per ring cycle while ``ring_out_ready`` is high.
``ring_in_ready`` falls when the node's two-entry skid buffer is full and while
the ring domain is held in reset.

-------------
4 Registers
-------------

4.1 Register map
~~~~~~~~~~~~~~~~

The registers below are 32 bits wide. Reserved bits read 0 and ignore writes,
and writes to read-only registers are ignored.

.. list-table::
   :header-rows: 1
   :widths: 10 24 16 16 34

   * - Offset
     - Name
     - Access
     - Reset
     - Content
   * - 0x00
     - ID
     - RO
     - 0x7FE0_0100
     - Design identifier
   * - 0x04
     - CONTROL
     - WO, reads 0
     - 0
     - Start bits
   * - 0x08
     - STATUS
     - RO and W1C
     - 0
     - Job state, events
   * - 0x0C
     - IRQ_ENABLE
     - RW
     - 0
     - Interrupt enables
   * - 0x10
     - LIST_ADDR_LO
     - RW
     - 0
     - Tile list address, low
   * - 0x14
     - LIST_ADDR_HI
     - RW
     - 0
     - Tile list address, high
   * - 0x18
     - TABLE_ADDR_LO
     - RW
     - 0
     - Tile-size table address, low
   * - 0x1C
     - TABLE_ADDR_HI
     - RW
     - 0
     - Tile-size table address, high
   * - 0x20
     - TABLE_FIRST
     - RW
     - 0
     - First stored tile of a table load
   * - 0x24
     - TABLE_COUNT
     - RW
     - 0
     - Number of sizes in a table load
   * - 0x28
     - TABLE_OFFSET
     - RW
     - 0
     - Offset of the first stored tile
   * - 0x2C
     - PAYLOAD_BASE_LO
     - RW
     - 0
     - Payload base address, low
   * - 0x30
     - PAYLOAD_BASE_HI
     - RW
     - 0
     - Payload base address, high
   * - 0x34
     - CANVAS_BASE_LO
     - RW
     - 0
     - Canvas base address, low
   * - 0x38
     - CANVAS_BASE_HI
     - RW
     - 0
     - Canvas base address, high
   * - 0x3C
     - CANVAS_PITCH
     - RW
     - 0
     - Bytes from one canvas row to the next
   * - 0x40
     - TILE_SIZE
     - RW
     - 0
     - Tile width and height
   * - 0x44
     - CANVAS_COLUMNS
     - RW
     - 0
     - Tiles per canvas row
   * - 0x48
     - DONE_COUNT
     - RO
     - 0
     - Tiles of the current viewport written and acknowledged
   * - 0x4C
     - TILE_COUNT
     - RO
     - 0
     - Tile count of the current list

4.2 Control, status and interrupt fields
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

CONTROL, STATUS and IRQ_ENABLE hold the fields below. Bits not listed are
reserved.

.. list-table::
   :header-rows: 1
   :widths: 16 8 22 10 44

   * - Register
     - Bits
     - Field
     - Access
     - Meaning
   * - CONTROL
     - 0
     - START_VIEWPORT
     - WO
     - Write 1 to start a viewport
   * - CONTROL
     - 1
     - START_TABLE_LOAD
     - WO
     - Write 1 to start a table load
   * - STATUS
     - 0
     - VIEWPORT_BUSY
     - RO
     - A viewport is accepted and has not yet completed or aborted
   * - STATUS
     - 1
     - TABLE_BUSY
     - RO
     - A table load is accepted and has not yet completed or aborted
   * - STATUS
     - 2
     - CANVAS_COMPLETE
     - RO
     - All tiles of the last viewport are written and acknowledged. Cleared
       when the next viewport start is accepted
   * - STATUS
     - 3
     - TABLE_DONE
     - RO
     - All offsets of the last table load are written. Cleared when the next
       table load start is accepted
   * - STATUS
     - 4
     - ABORTED
     - W1C
     - A fabric or core reset aborted a busy job, or a core reset dropped a
       pending start
   * - STATUS
     - 5
     - READ_ERROR
     - W1C
     - An R beat returned SLVERR or DECERR
   * - STATUS
     - 6
     - WRITE_ERROR
     - W1C
     - A B response returned SLVERR or DECERR
   * - STATUS
     - 7
     - START_REFUSED
     - W1C
     - A start was refused
   * - IRQ_ENABLE
     - 7:2
     - enables
     - RW
     - Bit i enables STATUS bit i onto ``ring_irq``

``ring_irq`` is high while any of STATUS bits 2 to 7 is set together with its
IRQ_ENABLE bit. It
is a level, driven from a flop, and follows a change of either register in the
next ring cycle. CANVAS_COMPLETE and TABLE_DONE are levels. Their interrupt
therefore stays until software disables it or starts the next job.

4.3 Configuration fields
~~~~~~~~~~~~~~~~~~~~~~~~

The configuration registers hold the fields below. A job reads only the
registers of its kind.

.. list-table::
   :header-rows: 1
   :widths: 20 8 40 14 18

   * - Register
     - Bits
     - Field
     - Job
     - Range
   * - LIST_ADDR_LO
     - 31:4
     - Tile list address bits 31:4 (bits 3:0 read 0)
     - viewport
     -
   * - LIST_ADDR_HI
     - 7:0
     - Tile list address bits 39:32
     - viewport
     -
   * - TABLE_ADDR_LO
     - 31:4
     - Tile-size table address bits 31:4 (bits 3:0 read 0)
     - table load
     -
   * - TABLE_ADDR_HI
     - 7:0
     - Tile-size table address bits 39:32
     - table load
     -
   * - TABLE_FIRST
     - 9:0
     - Index of the first stored tile written
     - table load
     - 0 to 1023
   * - TABLE_COUNT
     - 10:0
     - Number of sizes read
     - table load
     - 1 to 1024
   * - TABLE_OFFSET
     - 31:0
     - Offset given to the first stored tile
     - table load
     -
   * - PAYLOAD_BASE_LO
     - 31:0
     - Payload base byte address bits 31:0
     - viewport
     -
   * - PAYLOAD_BASE_HI
     - 7:0
     - Payload base byte address bits 39:32
     - viewport
     -
   * - CANVAS_BASE_LO
     - 31:4
     - Canvas base address bits 31:4 (bits 3:0 read 0)
     - viewport
     -
   * - CANVAS_BASE_HI
     - 7:0
     - Canvas base address bits 39:32
     - viewport
     -
   * - CANVAS_PITCH
     - 23:4
     - Canvas pitch in bytes (bits 3:0 read 0)
     - viewport
     -
   * - TILE_SIZE
     - 15:4
     - TILE_WIDTH in bytes (bits 3:0 read 0)
     - viewport
     - 16 or more
   * - TILE_SIZE
     - 27:16
     - TILE_HEIGHT in rows
     - viewport
     - 1 or more
   * - CANVAS_COLUMNS
     - 10:0
     - Tiles per canvas row
     - viewport
     - 1 to 1024

Values outside the ranges given, and a list header count outside 1 to 1024,
are not supported.

4.4 Identification and counts
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The read-only registers hold the fields below.

.. list-table::
   :header-rows: 1
   :widths: 18 10 72

   * - Register
     - Bits
     - Meaning
   * - ID
     - 31:0
     - Design identifier, always its reset value
   * - DONE_COUNT
     - 10:0
     - Tiles of the current viewport whose canvas writes have all had their B
       response. 0 from the acceptance of a viewport start
   * - TILE_COUNT
     - 10:0
     - Tile count N from the current list's header. 0 from the acceptance of a
       viewport start until the header has been read

4.5 Jobs
~~~~~~~~

A table load is started by programming the TABLE registers and writing
START_TABLE_LOAD, and has finished when TABLE_DONE reads 1. A viewport is
started by programming the viewport's registers and writing START_VIEWPORT, and
has finished when CANVAS_COMPLETE or ABORTED reads 1. When CANVAS_COMPLETE is 1,
all canvas writes of the viewport have had their B responses.

A start is accepted unless ``core_rst_n`` holds the core in reset or in its
flush, or a viewport or table load is busy or pending. A fabric reset refuses
no start (section 8). The times around a core reset at which a start is refused
are given in the Specification, section 5.3. A start is pending from its
acceptance by the node until the core acknowledges it. A refused start sets
START_REFUSED and starts nothing.

On accepting START_VIEWPORT the node sets VIEWPORT_BUSY and clears
CANVAS_COMPLETE, DONE_COUNT and TILE_COUNT before the next packet is executed.
Until the core has acknowledged that start, the node ignores the core's busy
and complete levels and its counts. A table load start sets TABLE_BUSY and
clears TABLE_DONE in the same way.

The core captures all configuration registers at the start that it takes. A
change inside the core or fabric shows in STATUS within 100 ns and in DONE_COUNT
and TILE_COUNT within 200 ns. VIEWPORT_BUSY and CANVAS_COMPLETE can disagree
for up to 100 ns, as can TABLE_BUSY and TABLE_DONE. Software therefore waits for
CANVAS_COMPLETE, TABLE_DONE or ABORTED, or for the interrupt, rather than for a
busy bit to fall. A core reset clears the done bits of a job that has ended, and
a ring reset clears ABORTED, so after either reset software takes a busy bit
that reads 0 as the end of the job.

An error response does not stop a job. A read beat with an error is used as it
came, and a tile whose writes had an error still counts as done. There is no
time-out. A pipe that never takes its token or payload, or never returns its
pixels, stalls the job, and the abort of a fabric reset, until a core reset ends
it. A memory that never answers stalls the job, and the drain of a core reset,
until a fabric reset ends it. The effect of each reset on the registers is given
in the Specification, section 5.2.

-----------------
5 Memory Formats
-----------------

5.1 Tile list
~~~~~~~~~~~~~

The tile list lies at the list address, which is 16-byte aligned. Beat 0 is the
header, whose word 0 holds the tile count N (1 to 1024) in bits 10:0. Its other
bits and words are reserved and written 0. N entries of 8 bytes follow, two per
beat, entry 2k in bytes 0 to 7 of its beat and entry 2k+1 in bytes 8 to 15. The
list is 1 + ceil(N/2) beats long, and the parser reads exactly those beats, the
header first and alone. Each entry is a little-endian 64-bit word with the
fields below.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Bits
     - Field
   * - 9:0
     - Stored-tile index (offset table entry)
   * - 15:10
     - Reserved
   * - 23:16
     - Anchor frame
   * - 31:24
     - Tile row in the anchor frame
   * - 39:32
     - Tile column
   * - 40
     - CDF reset
   * - 47:41
     - Reserved
   * - 63:48
     - Payload size in bytes minus 1 (1 to 65,536 bytes)

Entries are numbered in list order, and entry n gets canvas slot n. Slot n lies
in canvas row n / CANVAS_COLUMNS and canvas column n % CANVAS_COLUMNS, and its
origin is::

  origin(n) = CANVAS_BASE + row x TILE_HEIGHT x CANVAS_PITCH
              + column x TILE_WIDTH

5.2 Tile-size table
~~~~~~~~~~~~~~~~~~~

The tile-size table lies at the table address, which is 16-byte aligned. It
holds TABLE_COUNT little-endian 32-bit words, four per beat with word 4k+j in
bytes 4j to 4j+3 of beat k. Word i is the size in bytes of stored tile
TABLE_FIRST + i (1 to 65,536). Bits 16:0 are used and the bits above are
ignored. A table load reads exactly ceil(TABLE_COUNT / 4) beats and ignores the
unused words of the last beat. It writes::

  offset[TABLE_FIRST + i] = (TABLE_OFFSET + size[0] + ... + size[i-1]) mod 2^32

Entries past 1023 are not written. The offset table is not cleared by any reset,
and an entry that no table load has written holds an unknown offset.

5.3 Payloads
~~~~~~~~~~~~

The payload of stored tile k starts at byte address PAYLOAD_BASE + offset[k],
modulo 2^40, at any byte alignment. A tile's payload is S bytes long, where S is
the entry's size field plus 1. The sizes in the tile-size table only build the
offsets. The block reads exactly the beats that hold the tile's S bytes.

---------
6 Links
---------

6.1 Token link
~~~~~~~~~~~~~~

Each tile sent to a pipe begins with one token carrying the entry's anchor
frame, tile row, tile column and CDF reset. The dispatcher offers a pipe its
next token only after the pipe has taken the last payload beat of its previous
tile. The block offers a tile's first payload beat only after the pipe has
taken the tile's token, so ``pipe_pay_ready`` may be high at any time.

Which pipe a tile goes to is free. Each tile goes to exactly one pipe, and each
pipe gets its tiles in list order. At most ``CONTEXT_DEPTH`` tiles of one pipe
have had their token taken and not yet returned all of their pixels, and no
token is offered to a pipe while it has that many.

6.2 Payload link
~~~~~~~~~~~~~~~~

A tile's payload is sent in order, 8 bytes per beat, in ceil(S/8) beats. Byte 0
of the tile is in lane 0 of the first beat. Every beat but the last carries 8
bytes (``pipe_pay_bytes`` = 7). The last carries 1 to 8 bytes, with
``pipe_pay_bytes`` = (S - 1) mod 8 and ``pipe_pay_last`` set. Lanes above the
valid ones hold no defined value. The payload latency is given in the
Specification, section 2.2.

An abort (Specification, section 5.2) ends with a last beat each payload that
has started or whose token has been taken. A payload cut short this way ends
with a beat that carries one zero byte (data 0, ``pipe_pay_bytes`` = 0,
``pipe_pay_last`` = 1). A token that is already offered stays offered until the
pipe takes it.

6.3 Pixel link
~~~~~~~~~~~~~~

A pipe returns one tile of pixels for each token that it takes, in the order of
its tokens. The pixels of a tile come in raster order, TILE_WIDTH bytes per row
and TILE_HEIGHT rows, 8 bytes per beat, in TILE_WIDTH x TILE_HEIGHT / 8 beats.
``pipe_pix_last`` is set on exactly the tile's last beat. A pipe returns a
tile's last pixel beat only after it has taken the tile's last payload beat.
During an abort the block takes and drops a pipe's pixels through one
``pipe_pix_last`` for each token that the pipe has taken.

6.4 Canvas writes
~~~~~~~~~~~~~~~~~

Reassembly pairs each tile's pixel beats 2k and 2k+1 into canvas beat k, with
beat 2k in bits 63:0. Canvas beat j of the tile in slot n covers row
y = 16j / TILE_WIDTH and byte x = 16j % TILE_WIDTH of the tile, and goes to::

  origin(n) + y x CANVAS_PITCH + x

Canvas addresses are taken modulo 2^40, as payload addresses are.

A tile's canvas beats are written in the order of j, in bursts. A burst holds
the consecutive beats of one tile that lie in one row and in one 128-byte-aligned
window, 1 to 8 beats. A row that starts and ends on the window grid is written
in bursts of 8 beats; any other row gives shorter bursts at its ends (a 144-byte
row at a window boundary gives bursts of 8 and 1). Beats from different pipes
are taken one per core cycle, round robin over the pipes that have a complete
pair and room for it in the block, and each pipe's bursts are written in the
order of its tiles.

Round robin starts after the pipe granted last, so a pipe with a complete pair
and room is granted before any other pipe's second beat: at most seven canvas
beats of other pipes go ahead of it. A pipe has room while its 16-entry region
of the canvas buffer has an entry free and, for a beat that ends a burst, the
16-entry descriptor queue has an entry free. A pixel beat that a pipe offers and
the block does not take means that a complete pair of that pipe waits. With
room, at most eight canvas beats are granted from the first cycle in which the
beat is not taken until ``pipe_pix_ready`` of the pipe rises. Without room the
pair waits for the pipe's oldest burst to leave its region. That burst has at
most 17 descriptors ahead of it (15 in the queue and 2 in the write master), so
at most 17 bursts of up to 8 beats, 136 canvas writes, complete at the AXI port
before its entries are freed.

--------------
7 AXI4 Usage
--------------

7.1 Reads
~~~~~~~~~

All reads are INCR bursts of 16-byte beats with ID 0. The tie values of the
constant fields are given in the Integration Notes, section 7.1.

* ``axi_araddr`` is the address of the burst's first beat and ``axi_arlen`` is
  its beats minus 1 (0 to 15). No burst crosses a 4 KiB boundary.
* A tile's payload bursts cover exactly the beats that hold its bytes, in
  ascending address order. List and size-table bursts are 1 to 4 beats long.
* Up to 64 bursts can be outstanding.
* ``axi_rready`` is high except while the read-return FIFO is full or the
  fabric is held. The block expects R beats in AR order with ``axi_rlast`` on
  the last beat of each burst.

Full rate needs the memory to return one beat per fabric cycle, within the read
latency given in the Specification, section 7.2.

7.2 Writes
~~~~~~~~~~

Canvas writes are INCR bursts of 16-byte beats with ID 0 and all strobes set,
formed as section 6.4 gives.

* ``axi_awaddr`` is the address of the burst's first beat and ``axi_awlen`` is
  its beats less one (0 to 7). No burst crosses a 128-byte-aligned window, so
  none crosses a 4 KiB boundary.
* W beats follow the AWs' order, one burst after another and never
  interleaved, with ``axi_wlast`` on the last beat of each burst. The write
  master offers an AW only once all of its beats are in the block, and can
  offer up to two AWs ahead of their W beats. The NoC may take AW and W in
  either order.
* Up to 128 bursts can be outstanding from release 1.5, and up to 64 in
  release 1.4. ``axi_bready`` is high except while the fabric is held, and the
  block expects one B response a burst, in AW order.

At one canvas beat per core cycle the port carries 0.85 W beats per fabric
cycle, and with 16-byte rows one AW per W beat. A write stall is absorbed
inside the block as the Specification, section 14.6, gives, before the pixel
links stall.

From release 1.5 the 128 outstanding bursts are a condition on the chip. The
NoC must accept them, all with ID 0, or lower ``axi_awready`` while it can
take no more writes. A B that is lost leaves the viewport unfinished and the
next core reset waiting, because the block counts every burst until its B. A
NoC that accepts N writes in flight carries about min(N, 128) bursts per B
latency, and the Specification, section 14.3.1, derives the rates.

7.3 Responses and reset
~~~~~~~~~~~~~~~~~~~~~~~

A response whose bit 1 is set (SLVERR or DECERR) sets READ_ERROR on R and
WRITE_ERROR on B. R beats and B responses that the fabric drains during a core
reset set no error bit. OKAY and EXOKAY are taken as success. ``fab_rst_n`` is
the ARESETn of the port and resets both of its ends. While it is low,
``axi_arvalid``, ``axi_awvalid`` and ``axi_wvalid`` are low at every edge
(section 2.9).

------------------------
8 Concurrent Requests
------------------------

Where two requests can meet on one address or resource, the outcome is as
below. Where the order is free, a test must accept every order.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - A pipe-buffer write and a read of the same buffer in one cycle
     - The write is done. The read waits for the next cycle without a write,
       and the payload latency grows by one cycle.
   * - A ring write to a configuration register that a running job uses
     - No effect on the running job. The new value is used from the next start.
   * - Two tiles that finish together
     - Their completions are taken one per cycle, and DONE_COUNT counts both.
       The order is free.
   * - A slot reported done twice
     - Counted once. A list cannot give two entries one slot, because the
       parser numbers the slots.
   * - One stored-tile index in two entries
     - Legal. The payload is fetched twice and sent as two tiles.
   * - A W1C write of 1 and the same STATUS bit's event in one ring cycle
     - The bit stays set.
   * - A W1C write and an event of another STATUS bit in one ring cycle
     - Both take effect.
   * - START while a viewport or table load is busy or pending, or while
       ``core_rst_n`` holds the core in reset or in its flush
     - Refused. START_REFUSED is set and nothing starts.
   * - Both start bits in one write
     - The table load is taken (if it can be accepted) and the viewport is
       refused with START_REFUSED.
   * - A STATUS read right after an accepted start
     - CANVAS_COMPLETE (or TABLE_DONE) reads 0 and VIEWPORT_BUSY (or
       TABLE_BUSY) reads 1.
   * - A register read and a change of the same status bit or count in one
       cycle
     - The read returns the old or the new value. The order is free.
   * - An IRQ_ENABLE write and a STATUS event in one ring cycle
     - ``ring_irq`` follows both from the next ring cycle.
   * - Canvas beats of several pipes ready in one cycle
     - One is taken per cycle, round robin from the pipe after the one granted
       last among the pipes with room, within the bound of section 6.4.
   * - A pipe's region of the canvas buffer full
     - That pipe waits until the write master has read its oldest burst. The
       other pipes go on.
   * - A beat that ends a burst while the descriptor queue is full
     - That pipe waits until a descriptor has been taken. Beats of other pipes
       that do not end a burst go on.
   * - A core reset while AWs of the write port wait for their W beats
     - The fabric sends the W beats of every AW that it has offered and takes
       every B before it acknowledges the flush. Bursts still in the
       descriptor queue are dropped with the viewport.
   * - Two tiles whose canvas areas overlap
     - The order of their writes is free. The overlap holds either tile's
       pixels.
   * - Payloads of two tiles that share bytes in memory
     - Each tile reads its bytes. The order of the reads is free.
   * - A start while the core is in reset
     - Refused, or accepted and then dropped with ABORTED, as the
       Specification, section 5.3, gives.
   * - A start while the fabric is held in reset
     - The job either waits and runs once the fabric has left reset, or ends
       at once with ABORTED. Which one is free, and the job never hangs. A
       viewport that ends so reads TILE_COUNT 0, and a table load TABLE_DONE 0.
   * - A fabric reset while no job is busy
     - CANVAS_COMPLETE, TABLE_DONE, DONE_COUNT and TILE_COUNT keep their
       values.
   * - A packet offered while the ring domain is held
     - Not taken, because ``ring_in_ready`` is low.
