=================================
tfe Tile Front End: Specification
=================================

--------
1 Design
--------

The tile front end (tfe) is the front end of the light-field decoder's AV1
large-scale-tile path. For each viewport it reads a tile list from memory and
fetches the payloads of the stored tiles in view over a 128-bit AXI4 read port.
It hands each of eight decode pipes a tile context token followed by the tile's
payload, and writes the pixels that the pipes return to the canvas over the
AXI4 write port. A 1,024-slot scoreboard flags the canvas complete.
Configuration and status travel on a daisy-chained register ring.

The block is one flat level with top module ``tfe``, built in ASAP7 with 16 kit
SRAM macros and 54,541 standard cells at ``CONTEXT_DEPTH`` 2, the smallest
depth allowed (synthesis of release 1.6's patched RTL). Synthesis gave 54,629
cells in release 1.5, 54,320 in release 1.4, 59,135 in release 1.3, 58,771 in release 1.2, 57,395 in
release 1.1 and 71,655 in release 1.0. The requirements estimated about
50,000 cells. A flat level keeps one clock tree from each pin to every
sink, which the insertion-delay limit needs. The sustained rate is one 128-bit
gather beat and one 128-bit canvas beat per core cycle. A gather beat is any
beat that the core takes from the read-return FIFO, whether it carries payload,
tile list or size table.

The parameter ``CONTEXT_DEPTH`` sets the depth of each pipe's tile context
queue. It may be 2 to 6 (default 2), moves the cell area more than any other
choice, and changes no rate.

1.1 Units
~~~~~~~~~

The block contains the units below, one module each. Macros, clock cells and
synchronizers sit behind the wrappers ``tfe_sram_256x32``, ``tfe_sram_256x128``,
``tfe_sram_2clk_128x64``, ``tfe_clock_gate`` and ``tfe_sync``.

.. list-table::
   :header-rows: 1
   :widths: 30 18 12 40

   * - Instance
     - Module
     - Domain
     - Function
   * - ``u_core_clock``, ``u_fabric_clock``
     - ``tfe_clock_ctrl``
     - core, fabric
     - Clock select and capture pulse pair
   * - ``u_ring_clock``
     - ``tfe_clock_mux``
     - ring
     - Selects ``scan_clk`` in the test modes
   * - ``u_core_reset``, ``u_fabric_reset``, ``u_ring_reset``
     - ``tfe_reset_sync``
     - each
     - Reset synchronizer and flush handshake
   * - ``u_ring_node``
     - ``tfe_ring_node``
     - ring, core
     - Ring hop, registers, interrupt, start handshake
   * - ``u_parser``
     - ``tfe_parser``
     - core
     - Reads the tile list and numbers the canvas slots
   * - ``u_offset_table``
     - ``tfe_offset_table``
     - core
     - Builds and looks up 1,024 byte offsets
   * - ``u_gather``
     - ``tfe_gather``
     - core
     - Read bursts, room reservation, beat steering
   * - ``u_axi_read``
     - ``tfe_axi_read``
     - fabric
     - AR issue, R beats into the read-return FIFO
   * - ``u_read_fifo``
     - ``tfe_macro_fifo``
     - two
     - 128 x 128-bit two-clock FIFO on macros
   * - ``u_canvas_buffer``
     - ``tfe_canvas_buffer``
     - two
     - Eight 16-entry canvas regions on macros, descriptor queue
   * - ``u_ar_fifo``, ``u_done_fifo``
     - ``tfe_flop_fifo``
     - two
     - Descriptor and completion FIFOs in flops
   * - ``u_dispatch``
     - ``tfe_dispatch``
     - core
     - Context queues, tokens and payload streams
   * - ``pipe[p].u_buffer``
     - ``tfe_pipe_buffer``
     - core
     - Single-port 256 x 128 buffer of pipe p
   * - ``u_reassembly``
     - ``tfe_reassembly``
     - core
     - Pixel intake, canvas beats and addresses
   * - ``u_axi_write``
     - ``tfe_axi_write``
     - fabric
     - AW, W and B, tile completions
   * - ``u_scoreboard``
     - ``tfe_scoreboard``
     - core
     - Done bits, done count, canvas complete

---------------------------
2 Data Flow and Pipeline
---------------------------

2.1 Data flow
~~~~~~~~~~~~~

A viewport or table load runs as follows.

1. Software writes the configuration over the ring and starts a table load or
   a viewport. The core captures every configuration register at the start
   that it takes.
2. A table load reads the tile-size table and writes each stored tile's exact
   byte offset, the sum of the sizes before it, into the offset table. Stored
   tiles are packed, and a payload can start at any byte.
3. A viewport reads the tile list. The parser gives each entry its canvas slot
   and the slot's canvas origin.
4. The offset table turns the entry's stored-tile index into a payload address.
   The dispatcher gives the entry to the next pipe, round robin, that has a free
   context.
5. The gather issues read bursts of at most 16 beats, never across a 4 KiB
   boundary, starting at the beat that holds the tile's first byte. A burst is
   issued only when its destination has room for all of its beats, and that room
   is reserved at issue. Destinations are a pipe buffer, the parser's eight-beat
   list buffer and the offset table's size intake, and list and size bursts are
   at most four beats long. Reads use one AXI ID and data returns in order. A
   request-order queue of 64 bursts steers each beat.
6. The read master issues the descriptors on AR and pushes R beats into the
   read-return FIFO. ``axi_rready`` falls while that FIFO is full.
7. The core pops the read-return FIFO whenever it is not empty and steers the
   beat to its reserved room through a registered fan-out. The pop never waits
   on a destination.
8. For each pipe the dispatcher sends the token of the oldest context, then
   streams that tile's payload from the pipe's buffer as 64-bit beats. The
   bytes are aligned in the lane-select stage, which carries one 64-bit lane
   per pipe.
9. Reassembly pairs each pipe's 64-bit pixel beats into 128-bit canvas beats,
   computes each beat's canvas address, and grants one beat per cycle, round
   robin over the pipes, into that pipe's region of the canvas buffer. It
   groups each pipe's beats into bursts of up to eight beats inside one row and
   one 128-byte window, and pushes a burst's descriptor when its last beat is
   written (section 14).
10. The write master pops each descriptor once it has crossed, offers the
    burst's AW and sends its beats from the region as W beats. When the B
    response of a tile's last burst returns it reports the tile's slot, and the
    scoreboard marks it done. The canvas is complete when the done count
    reaches the tile count.

2.2 Pipeline
~~~~~~~~~~~~

Every core path is pipelined for 850 MHz at the slow corner, which allows about
25 to 30 cell levels between flops. Link and AXI outputs come from flops and
inputs land in flops, except that ``fab_rst_n`` gates ``axi_arvalid``,
``axi_awvalid`` and ``axi_wvalid`` (interface specification, section 2.9). A
two-entry skid buffer at each valid/ready boundary lets ready be registered at
full rate.

The payload read path has a fixed number of stages, because the pipes'
prefetch depth limits the payload latency to 5 core cycles. Its edges are
listed below.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Edge
     - Stage
   * - 1
     - ``pipe_pay_ready`` lands in a flop
   * - 2
     - The buffer macro takes the read address
   * - 3
     - The lane-select register captures the macro output
   * - 4
     - The link output flop drives ``pipe_pay_valid`` and the beat

Ready at the port reaches valid at the port in four edges, against the limit of
five, and no stage may be added to this path. The latency is counted from the
cycle in which ``pipe_pay_ready`` rises to the cycle in which the next
``pipe_pay_valid`` is high, with the beat's data already in the buffer. The
buffer has a single port and a write takes priority over a read. The figure
therefore holds with no write pending to that buffer. Each write to that buffer
inside the window adds one cycle.

A gather beat reaches its buffer two edges after the pop, through the fan-out
register in its channel and then the macro write. The other paths carry rate
rather than latency and may take stages as timing needs.

----------
3 Memories
----------

The macros are the kit's, at the sizes below. The wrapper instantiates the kit
macro as ``u_macro``, and from release 1.3 a ``tfe_clock_gate`` ahead of each
of its clock pins (section 15).

.. list-table::
   :header-rows: 1
   :widths: 22 20 8 16 18 16

   * - Wrapper
     - Kit macro
     - Count
     - Size (um)
     - Clocks
     - Use
   * - ``tfe_sram_256x32``
     - ``fakeram7_256x32``
     - 4
     - 8.36 x 42.0
     - core
     - Offset table
   * - ``tfe_sram_2clk_128x64``
     - ``fakeregfile_128x64``
     - 2
     - 8.36 x 33.6
     - write fabric, read core
     - Read-return FIFO
   * - ``tfe_sram_2clk_128x64``
     - ``fakeregfile_128x64``
     - 2
     - 8.36 x 33.6
     - write core, read fabric
     - Canvas buffer (section 14)
   * - ``tfe_sram_256x128``
     - ``fakeram_256x128``
     - 8
     - 16.72 x 84.0
     - core
     - Pipe buffers

The macros cover 13,764 um2. Sixteen macro clock pins are on the core tree and
four on the fabric tree, each behind its own clock gate. Each macro FIFO places
two 128x64 macros side by side for 128 entries of 128 bits.

Read data is valid in the cycle after a read (enable high, write low), and the
design captures it in that cycle. The project's own simulation models of the
three macros write plainly and change their output only on a read, because the
kit's models OR new data into the old word or have other ports. The kit's macro
views are typical only. Timing derates them by 10%, and figures that rest on
them, for timing or power, are estimates.

---------------------
4 Clocks and Modes
---------------------

4.1 Clocks
~~~~~~~~~~

The four clocks below enter on the west edge. ``core_clk``, ``fab_clk`` and
``ring_clk`` are asynchronous to each other.

.. list-table::
   :header-rows: 1
   :widths: 14 18 40 28

   * - Clock
     - Period
     - Sinks
     - Path
   * - ``core_clk``
     - 1.176 ns (850 MHz)
     - All core flops and the 16 core-side macro clock pins
     - ``u_core_clock``, then the core tree
   * - ``fab_clk``
     - 1.000 ns
     - All fabric flops and the fabric-side pins of the four two-clock macros
     - ``u_fabric_clock``, then the fabric tree
   * - ``ring_clk``
     - 10 ns
     - All ring flops
     - ``u_ring_clock``, then the ring tree
   * - ``scan_clk``
     - 10 ns
     - Shift clock of all domains, capture clock of the ring, trigger of
       both controllers
     - The controllers' scan gates and ``u_ring_clock``

Setup uncertainty is 35 ps on the core, ring and scan clocks and 30 ps on the
fabric clock. Hold uncertainty is 8 ps on all clocks.

4.2 Modes
~~~~~~~~~

The three modes are set by ``scan_mode`` and ``scan_en``, which are static
within a mode and set by case analysis in each mode's constraints.

.. list-table::
   :header-rows: 1
   :widths: 12 14 12 38 24

   * - Mode
     - ``scan_mode``
     - ``scan_en``
     - Core and fabric sinks
     - Ring sinks
   * - func
     - 0
     - 0
     - Their own clock through the select cell
     - ``ring_clk``
   * - shift
     - 1
     - 1
     - ``scan_clk``
     - ``scan_clk``
   * - capture
     - 1
     - 0
     - Two pulses of their own clock per trigger
     - ``scan_clk``

4.3 Clock controller
~~~~~~~~~~~~~~~~~~~~

Each controller computes ``clk_out = scan_mode ? (scan_gated | fast_gated) :
clk_in``. A kit select cell (``u_select``) passes ``clk_in`` while ``scan_mode``
is 0 and the test clock while it is 1. The test clock is the OR (``u_merge``) of
two gated clocks. ``u_scan_gate`` passes ``scan_clk`` while ``scan_en`` is 1,
and ``u_fast_gate`` passes ``clk_in`` while the pulse sequencer enables it. In
functional mode the sinks' clock passes the select cell alone, and the gates
serve only the test modes. The select does not switch while a clock runs,
because ``scan_mode`` is static. The clock cells are SLVT kit cells instantiated
in the RTL with fixed instance names, which the constraints refer to.

The sequencer runs on the free-running ``clk_in``. A toggle flop on ``scan_clk``
flips at each rising edge while ``scan_en`` is 0, and shift clears it. Its value
passes a two-flop synchronizer on ``clk_in``, and a change is a trigger. On a
trigger the sequencer enables its gate for exactly two ``clk_in`` cycles, and it
drops any trigger that arrives while the gate is open. A synchronized copy of
``scan_en`` holds the sequencer idle. The raw ``scan_en`` closes the fast gate
at once, and a shift sees no fast pulse. Both gates latch their enable while
their clock is low, which leaves no clipped pulse.

A capture cycle runs as follows.

1. ``scan_en`` falls after the last shift edge.
2. One rising edge of ``scan_clk`` with ``scan_en`` low is the trigger. The
   ring flops capture on this edge.
3. Each controller gives two pulses of its own clock. The pair ends within 8
   cycles of that clock after the trigger edge (9.4 ns on the core, 8.0 ns on
   the fabric).
4. ``scan_en`` must stay low until the pair has ended. The tester therefore
   holds ``scan_clk`` low for one period after the trigger and raises
   ``scan_en`` within that period. A rise of ``scan_en`` during a pair ends the
   pair at once, without a clipped pulse.

``scan_en`` changes at most 4 ns after a rising edge of ``scan_clk``, the scan
port budget, and must reach every scan flop's SE pin and both scan gates
before the next rising edge. This window of 6 ns holds for each change of the
cycle above. The mode constraints hold ``scan_en`` by case analysis, so the
scan-enable check (``make scan-enable``) times the window on the shift
constraints with ``scan_en`` as data at SS. In run pass2-c the latest SE pin
settled 1.73 ns after the port and the scan gates 0.97 ns after it, with
4.12 ns of slack.

``u_ring_clock`` selects ``scan_clk`` while ``scan_mode`` is 1 and ``ring_clk``
otherwise.

---------
5 Resets
---------

5.1 Synchronizers and flush handshake
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each reset pin is asynchronous and active low, and feeds one ``tfe_reset_sync``
(``u_core_reset``, ``u_fabric_reset``, ``u_ring_reset``). Two flops synchronize
the pin, and the handshake that follows drives the domain's synchronous,
active-high logic reset ``rst``. The core and the fabric are peers because
they share FIFOs. The ring is a peer of the core, because the ring node must
drop a pending start and flag an abort when the core resets. The ring does not
abort the core, and its flush request reaches the core only to be
acknowledged.

The pointers of a FIFO shared by two domains are not on either domain's logic
reset. They clear only through the handshake below, which runs when a domain A
enters reset.

1. A's synchronized pin falls. A raises ``flush_req`` (a level) to each peer,
   holds its logic in reset and keeps its shared-FIFO pointers.
2. Each peer B sees the synchronized request and freezes its side of every FIFO
   that it shares with A. B aborts what it shares with A and drains what must be
   drained, then clears its own pointers of those FIFOs and raises
   ``flush_ack``.
3. A, seeing the acknowledgement, clears its own pointers. A stays held while
   its pin is low.
4. Once the pin has risen (synchronized) and all acknowledgements have been
   seen, A drops ``flush_req``, waits for them to fall, and only then releases
   its logic reset.
5. B, seeing the request fall, waits two more cycles for A's pointers to settle
   at zero, then drops ``flush_ack`` and resumes.

A domain that is itself in reset acknowledges a peer's request at once. Resets
of two or three domains together follow from the same rules. Toggle and
request/acknowledge crossings ignore a peer while it is in reset or flushing and
reload their last-seen copy when it leaves, to keep a reset from being taken as
an event. While a domain is held, every port behind it holds valid and ready
low.

5.2 Reset of one domain alone
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The effect of each reset pin asserted alone is given below. The register and
status bits named are those of the Interface specification, section 4.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Pin
     - Effect
   * - ``fab_rst_n``
     - It is the AXI interface reset of both ends, as AXI4 defines ARESETn,
       and no AXI transaction outlives it. The pin itself gates
       ``axi_arvalid``, ``axi_awvalid`` and ``axi_wvalid``, which are low
       while it is low. The core sees the fabric flush and aborts a running
       viewport or table load. It drops its outstanding reads and their
       reservations and its queued contexts, ends every started payload with
       a ``last`` beat that carries one zero byte, and takes and drops pixels
       through one pixel ``last`` for each token already taken. ABORTED is
       set, and the busy bit falls, once the abort has ended the payloads and
       taken the pixels. Only then does it take a new start. A start that the
       core takes while the flush is still up ends at once with ABORTED, as
       the parser, the offset table and the scoreboard all see it with the
       flush, and a viewport ended so reads TILE_COUNT 0. Canvas beats that
       have not crossed are lost. CANVAS_COMPLETE, TABLE_DONE, DONE_COUNT and
       TILE_COUNT keep their values, so DONE_COUNT counts the tiles completed
       before the reset.
   * - ``core_rst_n``
     - The decode pipes are reset by the same pin (integration notes, section 5). The fabric
       takes and drops every R beat and B response still owed, then
       acknowledges. The ring node drops a pending start, sets ABORTED if a
       viewport or table load was busy or pending, and refuses starts with
       START_REFUSED while the core is held. Afterwards the busy and done bits,
       DONE_COUNT and TILE_COUNT read 0. The offset table's macros are not
       cleared, but a table load cut by the reset leaves them partly written,
       and software must reload the table.
   * - ``ring_rst_n``
     - All registers and status bits return to their reset values and
       ``ring_irq`` falls. A running viewport or table load continues on its
       captured configuration. The status handshake restarts and resends the
       core's current values. ``ring_in_ready`` stays low until the node has
       left its synchronized reset. Packets held in the node are lost, and an
       event that reaches the node while it is held is recorded once the node
       has left reset.

5.3 Minimum reset length
~~~~~~~~~~~~~~~~~~~~~~~~

A reset pin only has to be seen by its synchronizer. A low level that spans two
edges of the domain's clock is taken for certain even if the first sample goes
metastable, and the handshake latches the request from the synchronizer's
output. The minimum is therefore four cycles of the domain's clock, made of two
sampling edges, the synchronizer's second stage and one cycle of margin. A
shorter pulse is either ignored or taken as a full reset. Whatever its length,
a low level on ``fab_rst_n`` holds the three AXI valids low while it lasts
(section 5.2).

Everything that the reset must clear is covered by the handshake, which holds
the logic reset for as long as the peers need, across the slower peer clocks as
well. The bounds below take at most three cycles of the receiving clock for each
synchronized step and one cycle for each registered answer. Each logic reset
lasts at least one handshake round trip, eight or more cycles of its clock,
which is longer than any pipeline in the block.

.. list-table::
   :header-rows: 1
   :widths: 14 22 32 32

   * - Pin
     - Minimum low time
     - Logic held after a minimum pulse, at most
     - Logic held after the pin rises, at most
   * - ``core_rst_n``
     - 4 core cycles, 4.71 ns
     - 125 ns (107 core cycles), plus the fabric's drain
     - 70 ns (60 core cycles)
   * - ``fab_rst_n``
     - 4 fabric cycles, 4.0 ns
     - 26 ns (26 fabric cycles)
     - 16 ns (16 fabric cycles)
   * - ``ring_rst_n``
     - 4 ring cycles, 40 ns
     - 142 ns (15 ring cycles)
     - 90 ns (9 ring cycles)

The core's hold is set by the ring. The ring node needs up to 50 ns to see the
request, drop a pending start and acknowledge, and up to 60 ns to see the
request fall, wait its two cycles and drop the acknowledgement. On a core reset
alone the fabric's drain runs in parallel and can extend the hold. It lasts
until the last owed R beat and B response have arrived, which is at most the
memory's latency plus one fabric cycle for each owed beat. At most 64 bursts of
16 beats can be owed. From release 1.5 up to 128 write bursts can be owed,
and section 14.3.1 restates the drain and the time until a start is accepted
again for them.

A start taken at ``ring_in`` while ``core_rst_n`` has been low for 50 ns or
more is refused with START_REFUSED. One taken earlier may be accepted, and is
then dropped with ABORTED. A start is accepted again (when no job is busy or
pending) once 100 ns have passed after the later of two events: ``core_rst_n``
rising, and the fabric taking the last R beat or B response that was owed at
the reset.

------------------------
6 Clock-Domain Crossings
------------------------

The crossings below are the only ones. Each synchronizer is a ``tfe_sync`` of
two flops.

.. list-table::
   :header-rows: 1
   :widths: 12 12 40 36

   * - From
     - To
     - Carried by
     - Scheme
   * - fabric
     - core
     - Read-return FIFO ``u_read_fifo`` (macros)
     - Gray pointers through synchronizers
   * - core
     - fabric
     - Canvas buffer ``u_canvas_buffer`` (macros)
     - Written before its descriptor's Gray write pointer is synchronized
       (section 14.4)
   * - fabric
     - core
     - Canvas buffer's eight region read pointers
     - Gray pointers through synchronizers
   * - core
     - fabric
     - AR descriptor FIFO ``u_ar_fifo``, 8 x 40 bits
     - Flop storage, read qualified by the synchronized Gray pointer
   * - core
     - fabric
     - Canvas buffer's descriptor queue, 16 x 53 bits
     - Flop storage, read qualified by the synchronized Gray pointer
   * - fabric
     - core
     - Completion FIFO ``u_done_fifo``, 8 x 11 bits
     - Flop storage, read qualified by the synchronized Gray pointer
   * - fabric
     - core
     - Read and write error events
     - Toggle through a synchronizer
   * - ring
     - core
     - Start request and configuration
     - Four-phase request and acknowledge. The configuration is held from
       request to acknowledge and captured by the core (qualified).
   * - core
     - ring
     - Busy, complete and done levels, DONE_COUNT, TILE_COUNT, aborted and
       error events
     - One status word, four-phase request and acknowledge, data qualified
   * - each domain
     - its peers
     - ``flush_req`` and ``flush_ack``
     - Level handshake through synchronizers
   * - ``scan_clk``
     - core, fabric
     - Trigger toggle and ``scan_en``
     - Synchronizer in each controller
   * - pins
     - each domain
     - ``core_rst_n``, ``fab_rst_n``, ``ring_rst_n``
     - Reset synchronizer

Each crossing path, from its source flop to the first synchronizer stage or
the qualified capture flop, is bounded by
``set_max_delay -ignore_clock_latency`` of 1.0 ns with ``set_false_path
-hold``. The bound is the shortest period in the block (``fab_clk``). The bits
of a Gray pointer therefore arrive within one period of any destination clock
of each other, and a synchronizer cannot sample a code more than one step from
the truth. Qualified data is stable long before its pointer has passed two
synchronizer stages. The reset pins are bounded to 1.0 ns as well, with the
hold check cut, but that bound counts the clock latency. It serves because each
pin meets only its synchronizer, apart from the paths of ``fab_rst_n`` through
the gates of the three AXI valids, which it bounds to their ports. No
asynchronous clock groups are used, because they would cut these paths and
remove the bounds.

The core's configuration capture registers and the ring node sit side by side
in the north-west, to let the configuration bus meet the same bound.

-------------------------------
7 FIFO Depths and Read Latency
-------------------------------

7.1 FIFO depths
~~~~~~~~~~~~~~~

A two-clock FIFO frees an entry in the writer's view only after the reader's
pointer has crossed back. The write pointer needs up to three reader cycles to
be seen, the reader one cycle to pop, the read pointer up to three writer cycles
to return and the writer one more to update its room. For the core writing
toward the fabric this is 3 x 1.0 + 1.0 + 3 x 1.176 + 1.176 ns = 8.7 ns, about
7 core cycles. A FIFO that takes one entry per writer cycle needs at least as
many entries as this round trip has cycles. The depths follow from that rule.

.. list-table::
   :header-rows: 1
   :widths: 24 16 60

   * - FIFO
     - Entries x bits
     - Derivation
   * - Canvas burst descriptors
     - 16 x 53
     - One descriptor per burst. With 16-byte rows every beat is a burst, at
       one per core cycle (Design Review, finding R3). The round trip of about
       7 cycles needs 8 entries, and the next power of two is used. With full
       bursts the 16 entries cover 128 beats, every entry of the regions.
   * - AR descriptors
     - 8 x 40
     - One descriptor per burst. Payload bursts are 16 beats at full rate, but
       short tiles and list bursts can be one beat each. Eight entries keep one
       descriptor per core cycle across the round trip.
   * - Completions
     - 8 x 11
     - At most one per tile, written by the fabric and popped by the core at
       one per cycle. Eight entries cover the round trip.
   * - Read return
     - 128 x 128
     - The rate needs only the round trip, about 8 entries. The depth of a
       128x64 macro lets the memory, at one beat per fabric cycle, run ahead of
       the core's one beat per core cycle before ``axi_rready`` falls.
   * - Canvas buffer
     - 8 x 16 x 128
     - Same macros, one region of 16 entries for each pipe. A region needs
       two full bursts to let one burst wait for the fabric while the next
       fills, and the round trip of about 7 cycles is shorter than the 64
       cycles in which a pipe fills a burst. Write stalls in the NoC are
       absorbed as section 14.6 gives: at least 56 beats at the worst start
       with full bursts, 128 from an empty buffer, and 16 bursts with short
       ones.

The gather's request-order queue holds 64 bursts and sets the supported read
latency (section 7.2). The parser's list buffer holds eight beats, two bursts
of four, each pipe
buffer 256 words of 128 bits, and each pipe's context queue ``CONTEXT_DEPTH``
contexts.

7.2 Supported read latency
~~~~~~~~~~~~~~~~~~~~~~~~~~

The read latency L is counted from the AR handshake at the port to the first R
beat of that burst at the port, with ``axi_rready`` high. A burst holds its
request-order queue entry from issue until its last beat is popped. At one beat
per core cycle with bursts of b beats, an entry frees every b cycles, and a new
burst must deliver its first beat before the 63 bursts ahead of it have been
popped, that is within 63 x b core cycles of its issue.

The round trip from issue to pop is L plus a fixed part of about 12 core
cycles. The descriptor crossing takes up to three fabric cycles, the read master
and AR output flop two, the R input flop and the FIFO write two. The write
pointer's crossing takes up to three core cycles and the pop two. Full rate
therefore holds while L + 12 <= 63 x b core cycles.

With 16-beat bursts the request-order queue allows 996 core cycles (1.17 us).
For bursts averaging b beats it allows 63 x b - 12 core cycles.

Two further limits bind first. Only tiles that hold a context can be fetched,
8 x ``CONTEXT_DEPTH`` in all, so with tiles of t beats at most
8 x ``CONTEXT_DEPTH`` x t beats are in flight. The parser keeps at most 16 list
entries in flight, so it delivers 16 entries a round trip. With t = 82 beats
(tiles of about 1.3 KiB, the mean of the workload run) and depth 2 both bound
the round trip near 16 x 82 = 1,312 core cycles, less the time that a tile
spends between its list beat and its first burst.

The supported read latency is therefore stated for the workload's tiles at
depth 2: full rate holds up to L = 750 core cycles (882 ns). The testbench's
long-latency run measures it (run record *Supported read latency*): at 600
core cycles the gather rate was 1.000, at 750 it was 0.994, and at 850 it was
0.977 beats per core cycle. Smaller tiles lower the figure in proportion, and a
larger ``CONTEXT_DEPTH`` raises the context limit but not the list limit.

Above the supported latency the rate falls, and no data is lost or reordered.
The read-return FIFO cannot overflow because ``axi_rready`` falls when it is
full.

------------
8 Floorplan
------------

8.1 Outline
~~~~~~~~~~~

Utilization counts the standard-cell area of the placed scan netlist (after the
scan swap and the taps) plus the macro area, over the core area. The outline
starts at 53% utilization with an aspect ratio of 1.6:1 (east-west). The
plan's estimate of the cell area was first replaced by a trial synthesis at
``CONTEXT_DEPTH`` 2 before RTL freeze (run trial-d2, run record *Trial netlist
and placement*). The floorplan repeats the derivation from the synthesis of the
frozen RTL, and the outline so found was locked at RTL freeze. Release 1.0's
outline of record is that of run pass2-c, and releases 1.1 to 1.3 kept it.
Release 1.4 derives its own from the synthesis of its frozen RTL (run
area-trial, section 16.6). The derivation is given below for the three runs.
The tap area is the floorplan's estimate for the core's rows and width.

.. list-table::
   :header-rows: 1
   :widths: 31 23 23 23

   * - Quantity
     - trial-d2
     - pass2-c (release 1.0)
     - area-trial (release 1.4)
   * - Macro area
     - 13,764 um2
     - 13,764 um2
     - 13,764 um2
   * - Standard-cell area, plan estimate
     - 6,700 um2
     - 6,700 um2
     - none; the plan estimates the die at 46,970 um2
   * - Standard-cell area, synthesis
     - 10,075 um2
     - 10,314 um2
     - 9,037 um2
   * - Scan swap growth and taps
     - 1,231 um2 and 279 um2
     - 1,261 um2 and 281 um2
     - 1,297 um2 and 256 um2
   * - Core area at 53%
     - (11,585 + 13,764) / 0.53 = 47,828 um2
     - (11,856 + 13,764) / 0.53 = 48,339 um2
     - (10,590 + 13,764) / 0.53 = 45,951 um2
   * - Core outline at 1.6:1, on whole rows and sites
     - 277.18 x 172.53 um
     - 278.42 x 173.61 um
     - 271.78 x 169.02 um
   * - Die outline (1.08 um margin)
     - 279.34 x 174.69 um
     - 280.58 x 175.77 um
     - 273.94 x 171.18 um (46,893 um2)
   * - Standard-cell area of the placed scan netlist, at the floorplan
     - 11,501 um2
     - 11,771 um2
     - 10,532 um2

The trial synthesis gave the cell counts below for each ``CONTEXT_DEPTH``.
Depth 2 comes nearest the planned 50,000 cells and is the default. The first
synthesis of the frozen RTL (commit ``daa3c72``) gave 71,655 cells at depth 2,
17,297 of them registers. The outline below was derived from that netlist and
frozen; release 1.1 keeps it with fewer cells (section 13.7).

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Depth
     - Cells
     - Registers
   * - 2
     - 70,034
     - 16,885
   * - 3
     - 73,553
     - 18,309
   * - 4
     - 79,424
     - 19,717
   * - 5
     - 84,175
     - 21,141
   * - 6
     - 89,902
     - 22,525

8.2 Regions
~~~~~~~~~~~

The floorplan follows the data flow.

* A link strip 12.15 um high runs along the south edge. It holds the pipe-link
  flops, skid buffers and pixel intake registers, in pipe order.
* The eight pipe buffers stand on the strip in pipe order, west to east, in
  pairs that face a shared channel.
* A west column 14.04 um wide holds the clock controllers, reset synchronizers
  and scan port logic at mid-height beside their pins. The ring node and the
  core's configuration capture registers sit at its north end.
* The four two-clock macros sit at the centre of the north edge under the AXI
  pins, with a fabric band 10.80 um high between them and the edge. The four
  offset-table macros sit west of them, beside the parser and the gather.
* The read-return fan-out runs from the north centre to the four channels, with
  one register stage in each channel.
* Between the buffers and the north macros lie the context queues, reassembly's
  merge toward the centre and the scoreboard. Reassembly carries 128-bit beats
  north to the canvas buffer.

Each macro has a halo of 2.16 um kept clear of cells. The kit places a tap at
least every 25 um along a row, and the row ends at each halo take one.

8.3 Channel width
~~~~~~~~~~~~~~~~~

Across the width W of the core lie the west column, eight buffers of
16.72 um, four channels of width c and eight halos of 2.16 um (one between the
west column and buffer 0, two between the backs of each two pairs, and one east
of buffer 7). The floorplan rounds c down to the 0.054 um site.

  c = (W - 14.04 - 8 x 16.72 - 8 x 2.16) / 4

At the outline of record (run pass2-c) the floorplan gives c = 28.30 um, of
which 23.98 um between the two halos holds cells. A channel is 84 um long and
offers about 2,010 um2.

Each channel holds, for its two pipes, the buffer read control, the lane-select
register and the carried lane, and for the pair one copy of the read-return
fan-out register. That is about 550 flops, or 275 um2 (14% of the channel), at
every ``CONTEXT_DEPTH``. From release 1.4 the pair's copy is gone (section
16.5.1): the buffers take their write data from the one table register
through buffers that the layout places, and a channel holds about 420 flops. Each buffer's read data therefore reaches its
lane-select flops within about 20 um. The context queues are placed north of the
buffers. In the channels they would bring about 1,070 flops at depth 2 (27%) and
about 2,120 at depth 6 (53%, or 66% with the channel's own flops), which is
above the placement's target density of 0.60. The queues are off the payload
read path, and placing them outside the channels costs nothing.

The floorplan stage derives c in the same way from the core width and reports
it with the outline.

8.4 Macro placement
~~~~~~~~~~~~~~~~~~~

Macros keep orientation R0 or MY. At R0 the kit's macros have all their pins on
the west edge, and MY turns them east. Each pair below faces its pins into a
shared channel.

.. list-table::
   :header-rows: 1
   :widths: 30 22 48

   * - Macros
     - Orientation
     - Placement
   * - ``pipe[2k].u_buffer``, ``pipe[2k+1].u_buffer``
     - MY, R0
     - On the strip, pairs west to east in pipe order
   * - ``u_read_fifo`` macros
     - MY, R0
     - West of the north-south centre line, top edge at the fabric band,
       facing a 15.12 um channel
   * - ``u_canvas_buffer`` macros
     - MY, R0
     - East of the centre line, as the read-return pair
   * - ``u_offset_table`` macros
     - MY, R0, MY, R0
     - Two pairs west of the read-return pair, top edge at the north edge of
       the core, each pair facing a 15.12 um channel

The buffers' lower left corners lie at y = 13.25 um, and their x positions in
the layout of record (run pass2-c) are given below.

.. list-table::
   :header-rows: 1
   :widths: 20 10 10 10 10 10 10 10 10

   * - Buffer
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - x (um)
     - 17.28
     - 62.32
     - 83.32
     - 128.36
     - 149.42
     - 194.40
     - 215.46
     - 260.44

8.5 Pins
~~~~~~~~

Pins lie on the three edges below, and the east edge has none. Signals route
on M2 to M7, and M8 and M9 carry power only.

.. list-table::
   :header-rows: 1
   :widths: 10 10 10 70

   * - Edge
     - Layer
     - Pitch (um)
     - Order
   * - South
     - M5
     - 0.192
     - Pipe p in the p-th eighth of the edge, pipe 0 at the west. Within each
       eighth: token, payload and pixel link, each in the order of the
       Interface specification, section 2, with bit 0 to the west. The one
       exception is ``pipe_pay_bytes``, which lies west of ``pipe_pay_data``.
   * - North
     - M5
     - 0.192
     - Centred on the two-clock macros. AR and R over the read-return pair,
       then AW, W and B over the canvas pair, west to east.
   * - West
     - M4
     - 0.192
     - North to south: ``ring_irq``, ``ring_out_*`` and ``ring_in_*`` toward
       the north end. At mid-height, at a pitch of 1.008 um, ``ring_rst_n``,
       ``fab_rst_n``, ``ring_clk``, ``fab_clk``, ``scan_clk``, ``core_clk``,
       ``scan_mode``, ``scan_en``, ``core_rst_n``. Then ``scan_out[31:0]``
       and ``scan_in[31:0]`` toward the south.

The 1,312 pipe-link pins come to 164 for each pipe, 31.5 um at the south pitch,
inside each pipe's eighth of the edge (35.07 um in run pass2-c).

--------------
9 Power Grid
--------------

Standard cells take their supply from rails on M1 and M2 along each row. Straps
run up to M9, and each macro has a grid on M5 and M6 that ties its M4 supply
pins to the straps above. The layers below carry the grid. Pitch is that of one
VDD and VSS pair.

.. list-table::
   :header-rows: 1
   :widths: 14 46 20 20

   * - Layer
     - Use
     - Width (um)
     - Pitch (um)
   * - M1, M2
     - Rails along each row
     - kit rail
     - 0.54
   * - M5
     - Straps over standard cells
     - 0.120
     - 5.4
   * - M6
     - Straps over standard cells
     - 0.288
     - 5.4
   * - M5
     - Macro grid
     - 0.120
     - 2.7
   * - M6
     - Macro grid
     - 0.288
     - 5.4
   * - M7
     - Straps
     - 0.544
     - 5.4
   * - M8
     - Straps
     - 1.600
     - 10.0
   * - M9
     - Straps and feed
     - 1.600
     - 10.0

The supplies enter from the chip's bumps, modelled as 16 um square pads at a
50 um pitch in both directions for each rail, with the VSS pads offset from the
VDD pads by 25 um in both x and y. The pad grid and the M9 straps are aligned
to put at least one M9 strap of a pad's net under each pad. Feed points lie at
4 um steps along each such strap under its pad, and are given to sign-off as
the grid's power sources.

Static IR drop is limited to 3% of the supply on each rail at SS, which is
18.9 mV at 0.63 V. The pads stand directly on this block's M9 straps, and the
whole limit is given to the block (integration notes, section 8).

For the analysis sign-off adds a fixed power per macro to the macros' Liberty
power, which is 1.345 pJ per clock edge (about 2.3 mW per macro at 850 MHz). The
fixed powers are listed below.

.. list-table::
   :header-rows: 1
   :widths: 34 12 26 28

   * - Macro
     - Count
     - Added power each (mW)
     - Added in all (mW)
   * - ``fakeram_256x128``
     - 8
     - 3.0
     - 24
   * - ``fakeregfile_128x64``
     - 4
     - 2.0
     - 8
   * - ``fakeram7_256x32``
     - 4
     - 1.5
     - 6

With the Liberty power and ungated clock pins the 16 macros came to about
87 mW, an estimate that rests on typical-only macro views. The macro clock
gates of release 1.3 lower the Liberty part and leave the fixed part
(section 15.7). Macro power alone was about 1.8 W/mm2 over the core area of
run pass2-c. The drop is therefore run on the first placed database.
Standard-cell power comes from the workload's activity at sign-off.

--------------
10 Clock Tree
--------------

The core tree is a designed trunk from ``u_core_clock`` on M6 and M7, with
branches into each channel, the link strip and the north band, and balanced
leaves. The 16 core-side macro clock pins hang on the same tree as the flops,
each through its own clock gate from release 1.3 (section 15.4).
The fabric tree serves the north centre, the AXI logic and the fabric sides of
the two-clock macros. The controllers' clock cells and the tree buffers are
SLVT, about 1,200 cells in release 1.3, and the flops are LVT. A project script counts SLVT
cells against the limit of 35% of the logic cells.

Insertion delay is limited to 350 ps at SS from each fast clock's pin to every
flop and macro clock pin, controller included, and skew to 80 ps. The budget
below applies to both fast domains in all modes.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Item
     - Budget
     - Limit
     - Margin
   * - Controller (gate, OR and select cells)
     - 90 ps
     -
     -
   * - Tree (trunk, branches, leaves)
     - 240 ps
     -
     -
   * - Insertion delay
     - 330 ps
     - 350 ps
     - 20 ps
   * - Skew
     - 60 ps
     - 80 ps
     - 20 ps

The controller's longest path is the capture path through a gate, the OR and the
select cell. In LVT the gate and the select alone take about 112 ps, which is
why the controller's cells are SLVT. In functional mode the clock passes the
select cell alone. The farthest core sink is about 363 um of Manhattan distance
from the clock pins at mid-height of the west edge (277.2 + 172.5 / 2 um), and
the tree budget allows about 0.66 ps per um. The budget is measured on a trial
placement before the outline is locked. The flow reports insertion delay per
domain to every flop and macro clock pin, for the chip's clock owner.

The layout of run pass2-c (run record *Second pass*), release 1.0's, reads as
follows at SS with extracted wires; section 13.6 gives release 1.1's. The core's latest sink lies 28 ps inside the limit in
capture, where the controller's pulse path is longest.

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Domain
     - Func (ps)
     - Capture (ps)
     - Skew (ps)
   * - Core
     - 277.8 to 315.4
     - 284.0 to 321.6
     - 37.6
   * - Fabric
     - 254.3 to 267.0
     - 260.8 to 270.3
     - 12.7 (func), 9.5 (capture)

--------
11 Scan
--------

Every flop but the controllers' is a scan flop. Flops are swapped for scan flops
after the floorplan and stitched by location after global placement. The chains
are split by domain as below, and all chains shift on ``scan_clk``.

.. list-table::
   :header-rows: 1
   :widths: 20 20 30 30

   * - Chains
     - Domain
     - Flops per chain, at most
     - Flops in the domain, at most
   * - 0 to 27
     - core
     - 600
     - 16,800
   * - 28 to 30
     - fabric
     - 600
     - 1,800
   * - 31
     - ring
     - 600
     - 600

The plan's split of 24 core, 4 fabric and 4 ring chains could not hold the
trial synthesis's 15,070 core flops at depth 2 in chains of 600, so chains
moved to the core from the fabric (1,332 flops) and the ring (472 flops), and
the 32 ports stayed. In run pass2-c the placed chains hold 552 or 553 core
flops (15,477 in all), 444 fabric and 472 ring flops. No chain mixes domains.
No chain ends on a synchronizer's first stage. The settling time of that flop
sets the synchronizer's reliability, and the end of a chain drives the
``scan_out`` port, a far larger load than the next stage. A full load takes
553 cycles of ``scan_clk``, 5.53 us.

The controllers' flops (the trigger toggle, the two synchronizers and the
sequencer) are the only flops left off the chains. They make the test clocks,
and scanning them would let shift data change the clock that shifts it. Shift
clears the toggle and holds the sequencer idle, and they reach a known state in
the first shift cycles. The controller testbench covers them.

``scan_in`` and ``scan_out`` stand in the RTL, with ``scan_out`` tied low, and
the flow lists the stitched logic as inserted. ``scan_en`` drives the scan
enable of all scan flops through a buffer tree that the flow builds after
stitching. From release 1.1 the register clock gates that synthesis infers take
``scan_en`` on their test enable (section 13.5), and from release 1.3 so do the
20 macro clock gates, wired in the RTL (section 15.3). The controllers' gates
do not, because their enables are the test clocks themselves.

No macro is on a chain. In shift every ``scan_clk`` edge reaches the macros
while the shifting flops drive their enables, addresses and write data, so
shift writes them with random data. Their contents are unknown in capture, and
a fault whose effect goes only into a macro is not observed. The logic below is
therefore not tested by scan, and no at-speed test of it is claimed.

* The enable (``ENA``) of each of the 20 macro clock gates.
* The pipe buffers' ``write | read`` term and address multiplexer.
* The offset-table banks' ``c_write[m] | read`` terms and address multiplexer.
* The address and write-data inputs of every macro.

----------------------
12 Integration Notes
----------------------

The views that the chip takes from this block, and the rules that bind the
chip around it, are given in the integration notes. These include the tie
values of the constant AXI4 fields, the resets of the decode pipes and the NoC
port, and the share of the IR-drop limit of section 9.

---------------------------
13 Register Clock Gating
---------------------------

Release 1.1 gates the register clocks. It is a drop-in for release 1.0 at the
chip: the same outline, pins, ports, behaviour, constraints by mode and limits.
The RTL is unchanged (the RTL freeze holds): synthesis infers the gates from the
enables that the RTL already writes. The figures below come from the trial runs
named in the run record of release 1.1 (trial synthesis, trial trees A and B)
and from its release layout.

13.1 Gated and ungated registers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Synthesis turns each shared register enable into an integrated clock gate
(``ICGx4_ASAP7_75t_SL``, SLVT, a leaf buffer's drive) ahead of the bank, and
the bank's flops lose the cells that held their value. Nothing else changes in
the netlist's function.

.. list-table::
   :header-rows: 1
   :widths: 34 16 50

   * - Registers
     - Gated
     - Reason
   * - Enable-written banks of the data path and control
     - yes
     - Each gate saves the bank's clock-pin power while the enable is low.
   * - Flops with no enable, and banks whose enable synthesis did not gate
     - no
     - Nothing to gate, or the enable logic differs bit by bit, so no gate is
       shared.
   * - The flop queues' per-entry writes, the done bits and the ring node's
       banks
     - from release 1.4
     - Synthesis does not gate them in the flat build. Release 1.4 gates them
       with 325 gates in the RTL, in banks of at most 24 bits (section 16).
   * - The clock controllers' own flops
     - no
     - They make the test clocks; a gate ahead of them would let their own
       output gate their clock.
   * - Every synchronizer and the three reset synchronizers
     - no
     - A synchronizer's first stage must sample every edge, and a reset
       synchronizer must run while the domain is held.
   * - The 20 macro clock pins
     - from release 1.3
     - They are not registers, and synthesis does not gate them. Release 1.3
       gives each pin a gate of its own in its SRAM wrapper, which takes the
       place of the pin's last tree buffer, so the macros' insertion delay
       gains no stage (section 15).

The trial synthesis gave 519 gates over 9,345 of the 17,297 register bits: the
enables of 538 bits were late or untimed and 37 bits lay in sets below the
minimum width, and keep their hold cells, as do the banks of the second row.

13.2 Cells
~~~~~~~~~~

A bit without reset loses its hold cell (mostly an AO32x1 with an inverter on
its feedback; other hold forms merge the enable with the data select). A bit with a synchronous reset keeps a reset cell in front of its
flop, since the reset must act whatever the enable. Each gate adds one cell.
Trial synthesis, against release 1.0's:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Class
     - Release 1.0
     - Release 1.1
     - Change
   * - AO32x1 (hold and reset cells)
     - 15,758
     - 7,958
     - -7,800
   * - INVx1 (mostly hold-loop inverters)
     - 17,729
     - 11,825
     - -5,904
   * - Other logic
     - 38,168
     - 37,093
     - -1,075
   * - Register clock gates
     - 0
     - 519
     - +519
   * - Cells at synthesis
     - 71,655
     - 57,395
     - -14,260

Of the 9,345 gated bits, 109 have a synchronous reset and keep a reset cell;
9,236 have none and lost their hold cell.

13.3 Width and clusters
~~~~~~~~~~~~~~~~~~~~~~~

A gate counts as one bank of at least 4 and at most 24 register bits, and a
wider bank takes several gates. The bounds come from the trial trees on
release 1.0's floorplan (power on the sign-off workload at SS):

* A gate's clock pin switches every cycle and costs about 1.43 uW; a gated flop
  draws 0.19 uW against 0.95 uW for an ungated one. A gate pays from two bits;
  four leaves room for its enable logic.
* At most 24 bits, the tree's leaf cluster size, so that a gate whose bank lies
  in one cluster stands in place of that cluster's leaf buffer.

Trial tree A let the tree builder copy each gate once for each leaf cluster of
its flops (519 gates and 765 copies, 619 tree buffers). Trial tree B keeps one
gate per bank, and the tree builder puts leaf buffers behind a gate where its
bank's flops span more than one cluster (1,425 tree buffers); those buffers
switch only while the gate is open.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Trial (final layout, SS unless noted)
     - A: copies per cluster
     - B: one gate per bank
   * - Core insertion, func
     - 291.8 to 336.7 ps
     - 277.6 to 342.0 ps
   * - Core skew, func / FF
     - 44.9 / 23.3 ps
     - 64.4 / 40.9 ps
   * - Sequential + clock network power
     - 9.36 + 7.17 = 16.53 mW
     - 9.35 + 6.01 = 15.36 mW
   * - Total power
     - 107.65 mW
     - 106.44 mW

The rule is therefore one gate per bank of at most one leaf cluster's width,
not copied: the copies' clock pins cost more than the leaf buffers they
replace, and A misses release 1.1's goal for register and clock-network power
(15.7 mW, 30% below release 1.0's 22.48 mW) where B meets it. B keeps 8 ps of the insertion limit and 15.6 ps of the skew limit;
the gated flops arrive earlier than the ungated ones (277.6 against 287.1 ps
at the earliest), since the gate replaces a leaf buffer.

13.4 Reset and enables
~~~~~~~~~~~~~~~~~~~~~~

Each gate's enable includes its bank's synchronous reset term as synthesis
derives it from the RTL, so a reset reaches every register behind a gate. The
four-state reset simulation and the equivalence proof (functional mode, from
any power-up state) cover this. Each enable is timed against the gate's own
clock pin, which is earlier than its flops by the gate's delay and its leaf
net: setup at SS and hold at FF, in func and capture. The release layout meets
setup on every gate's enable by 142 ps or more, and hold by 65 ps or more
(``make gate-timing``).

13.5 Test enable
~~~~~~~~~~~~~~~~

Only the register gates that synthesis inferred take ``scan_en`` on their test
enable; the flow finds them by synthesis's list of the gates it made, not by
cell type. In shift every register gate passes ``scan_clk``. In capture the
functional enables decide, so the enable logic is tested at speed. In func the
gates work as designed. The controllers' gates keep their release 1.0
connections (the own-clock gate's test enable low, the ``scan_clk`` gate
enabled by ``scan_en``), so no own-clock edge reaches a controller's output in
shift. The scan-enable check counts every register gate's test enable against
the 6 ns window of section 4.3, and fails on a gate left tied low.

13.6 Insertion delay behind a gate
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Insertion delay to every flop, gated or not, and to every macro clock pin stays
within 350 ps at SS and skew within 80 ps, in func and capture (section 10).
The gate stands at the leaf level, so the budget behind it is the gate's delay,
and a leaf buffer where its bank spans clusters. The insertion report gives
ungated flops, gated flops and macros apart. On release 1.1's layout the
core's latest sink is an ungated flop at 342.0 ps in func at SS, 8 ps inside
the limit, and the gated flops end at 330.5 ps. The gates are SLVT and the SLVT
share of that layout is 7.83% (6,021 of 76,913 logic cells), against the limit
of 35%.

13.7 Outline
~~~~~~~~~~~~

The outline is release 1.0's frozen one, 280.584 x 175.770 um (49,318 um2),
derived in section 8.1 at 53% starting utilization from release 1.0's netlist.
It stays the target from RTL freeze on, and the pins stay as placed, so the
committed LEF and pin order of release 1.0 still match. Release 1.1's netlist
fills it to 50.66% at the floorplan; 53% would need a die of about 47,160 um2.
The difference was an open item until release 1.4, which gates the flop
queues and derives a smaller outline at 53% (section 16.6).

-----------------------------
14 Canvas Buffer and Bursts
-----------------------------

Release 1.2 changes the canvas write path for the open item of release 1.1:
each 16-byte canvas beat was its own single-beat AXI write, with one descriptor
a beat in a 16-entry flop FIFO, so a NoC write stall of more than 16 beats
(about 19 ns) stalled the pipes although the two canvas macros hold 128 beats.
Release 1.2 writes bursts. It is a drop-in for release 1.1: the same outline,
pins, ports, macros, clocks, modes, constraints by mode and limits, and the same
canvas contents. Only reassembly (``tfe_reassembly``), the write master
(``tfe_axi_write``), the canvas buffer (``tfe_canvas_buffer``, instance
``u_canvas_buffer``, which takes the place of ``u_canvas_fifo`` and
``u_aw_fifo``) and the top's wiring change. ``CONTEXT_DEPTH`` stays 2.

14.1 Regions
~~~~~~~~~~~~

The two canvas macros (``fakeregfile_128x64``, written on the core clock and
read on the fabric clock) hold 128 entries of 128 bits. The canvas buffer
divides them into eight regions of 16 entries, one for each pipe; entry
{p, i} of the macros' 7-bit address is entry i of pipe p's region. Each region
is a circular buffer with a write pointer in the core and a read pointer in the
fabric, each five bits, one wider than the index. Pipe p's canvas beats enter
region p in the order of its tiles and rows, and leave it in the same order, so
a region needs no address in its descriptors. A region's entries in use, as the
core sees them, are its write pointer less its read pointer after the crossing.

14.2 Bursts
~~~~~~~~~~~

Reassembly grants one canvas beat a cycle, round robin over the pipes as in
release 1.1 (section 2.1, item 9), and writes it into the granted pipe's
region. For each pipe it forms bursts. A burst is a run of one tile's beats in
one canvas row and inside one 128-byte-aligned window of the canvas, so it holds
1 to 8 beats of 16 bytes and never crosses a 4 KiB boundary. The beat that ends
the tile's row, the 128-byte window or the tile closes the burst; the next beat
of that pipe opens a new one.

The grant is one edge ahead of the write: a beat granted in cycle t is held in
reassembly's output register and written into its region by the edge that ends
cycle t + 1. The edge that writes a closing beat also pushes the burst's
descriptor into the descriptor queue: the burst's first beat address (bits 39:4),
its length less one (3 bits), the pipe (3 bits), the tile's last-burst flag and
the tile's slot (10 bits), 53 bits. A burst's beats are therefore all in the
buffer before its descriptor can be seen (finding C2 of the design review): the
descriptor is not pushed at the grant.

A pipe is granted only while its region has room for the beat, and a closing
beat only while the descriptor queue has room as well. Both rooms count what is
granted but not yet written or pushed:

* region room: entries in use, plus one if the beat in the output register is
  the same pipe's, are at most 15;
* descriptor room: descriptors in the queue as the core sees them, plus one if
  the beat in the output register closes a burst, are at most 15.

So two closing beats granted in successive cycles against one free descriptor
entry cannot both be pushed, and 16-byte rows, in which every beat closes a
burst, still run at one beat a cycle while the queue has two entries free.

An open burst holds at most 7 of its region's 16 entries, and the other entries
hold closed bursts, whose descriptors the write master drains, so no pipe can
wait for ever on its own open burst.

14.3 Write master
~~~~~~~~~~~~~~~~~

The write master pops a descriptor, offers one AW (``axi_awaddr`` the first
beat's address, ``axi_awlen`` the length less one, INCR bursts of 16-byte
beats, one ID) and reads the burst's beats from that pipe's region in order as
W beats, with ``axi_wlast`` on the last. It pops the next descriptor in the
cycle in which it reads the last beat of the current burst, so bursts follow
each other without a gap. Its AW register holds two descriptors, so an AW can
be offered ahead of the W beats of the burst before it. W beats leave in AW
order and are never interleaved between bursts; no AW is offered whose beats
are not all in the buffer.

Each read of a region advances that pipe's read pointer in the fabric, and the
macros' word goes into a three-entry W queue whose head drives ``axi_wdata``,
``axi_wlast`` and ``axi_wvalid``. A read is issued while the queue's entries in
use, counting the word in flight, are at most two. That decision is taken from
registers alone, so ``axi_wready`` reaches only the queue's own shift, and W
beats still leave at one a fabric cycle while ``axi_wready`` is high (a
two-entry queue would need ``axi_wready`` in the read decision, or fall to two
beats in three cycles).

A popped descriptor is committed: its AW is held in the AW register until it
is taken and all of its W beats are sent, whatever happens in the core. W
beats do not wait for ``axi_awready``, since AXI4 lets a slave wait for
``axi_wvalid`` before it takes the address.

Outstanding writes are counted in bursts, at most 64, each with one mark for a
tile's last burst. B responses return in AW order (one ID), and a tile is
reported done on the B of its last burst, as in release 1.1; its completion
entry is reserved when that burst's descriptor is popped. Full rate with
16-byte rows, one burst a core cycle, therefore needs B responses within 64
core cycles (75 ns) of the AW; with 8-beat bursts the bound is eight times
longer. Above it the rate falls, and nothing is lost.

These are release 1.4's figures. Release 1.5 raises the count to 128 bursts
and the completion entries to 16 (section 14.3.1).

14.3.1 Write responses in flight
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Release 1.5 changes the write master alone, as a functional ECO on the routed
database of rel-c, release 1.4's layout (section 14.3.2). It is a drop-in for
release 1.4 with the same outline, pins, ports, macros, clocks, modes and
constraints by mode. At the port it differs in one respect, which binds the
chip: up to 128 write bursts can be outstanding (Interface Specification,
section 7.2). The response tracker holds 128 bursts in flight
(``OUTSTANDING``) and the completion queue 16 tile completions
(``COMPLETIONS``), against 64 and 8 in release 1.4. The registers of the write
master that change are listed below.

.. list-table::
   :header-rows: 1
   :widths: 44 28 28

   * - Register
     - Release 1.4
     - Release 1.5
   * - ``last_marks``
     - 64 bits, not gated
     - 128 bits, not gated
   * - ``mark_write``, ``mark_read``
     - 6 bits each, not gated
     - 7 bits each, ``mark_read`` gated
   * - ``owed``
     - 7 bits
     - 8 bits
   * - ``completion_slot``
     - 8 x 10 bits, one gate an entry
     - 16 x 10 bits, one gate an entry
   * - ``completion_error``
     - 8 bits
     - 16 bits
   * - ``reserve_pointer``, ``answer_pointer``, ``push_pointer``
     - 3 bits each, not gated
     - 4 bits each, ``push_pointer`` gated
   * - ``reserved``, ``answered``
     - 4 bits each
     - 5 bits each
   * - ``accepted_q``, ``accepted_error_q``
     - none
     - 1 bit each

The accepted B (``axi_bvalid & axi_bready``) lands in ``accepted_q`` and
``axi_bresp[1]`` in ``accepted_error_q``, both placed beside their pins, and
the count, the mark read and the completion queue work from these two flops.
In rel-c the worst setup path of the block (+37.1 ps) runs from ``axi_bvalid``
into ``owed``, the counter that the change widens, and with the flop in its
place ``axi_bvalid`` meets one gate before a flop (design review, finding E2).
A B is taken only while a burst is owed that the registered one does not
already answer, that is while ``owed`` is not 0, and not 1 with
``accepted_q`` set. ``axi_bready`` stays high as before. Synthesis now
infers a register gate for ``mark_read``, whose enable is the registered
response, and one for ``push_pointer``, which reaches four bits, the smallest
bank that is gated (section 13.3). Release 1.4's synthesis gave neither a
gate. These two gates and the eight new completion gates take ``scan_en`` on
their test enable, as the existing gates do.

The B latency L is counted from the AW handshake to the B handshake at the
port. It includes the burst's W beats, and the first of them leaves the block
two fabric cycles after its AW at the soonest. With 16-byte rows every canvas
beat is a one-beat burst, issued at up to one a core cycle, which is 0.85
bursts per ns. A burst holds its place in ``owed`` from its issue until the
next issue sees the decrement that its B causes. This loop is L plus the three
fabric cycles below.

* The issue loads the AW register, which drives the AW port in the next cycle.
* The accepted B lands in ``accepted_q``.
* ``owed`` is decremented from ``accepted_q``, and the issue reads the new
  count in the cycle after.

At full rate 128 bursts cover a loop of 128 x 1.176 = 150.5 ns, so full rate
holds while L + 3.0 ns is at most 150.5 ns, for B latencies up to 147.5 ns.
Release 1.4's loop had no B flop and covered 64 x 1.176 = 75.3 ns with L plus
two cycles, which allows 73.3 ns. Section 14.3 gives its 75 ns without the
loop's own cycles.

A tile's completion entry is reserved by the issue of its last burst and held
until the push to the completion FIFO. Its loop is one cycle longer than a
burst's, because ``answered`` is counted from ``accepted_q`` before the push
can take the entry, so it is L plus four fabric cycles. With tiles of T rows
one tile is issued every T core cycles, and the 16 entries cover a loop of
16 x T x 1.176 ns. The bound that binds at each tile height is given below.

.. list-table::
   :header-rows: 1
   :widths: 20 26 26 28

   * - Tile height
     - Loop covered at full rate (ns)
     - Full rate up to a B latency of (ns)
     - Bound
   * - 1 row
     - 18.8
     - 14.8
     - Completions
   * - 2 rows
     - 37.6
     - 33.6
     - Completions
   * - 4 rows
     - 75.3
     - 71.3
     - Completions
   * - 8 rows
     - 150.5
     - 146.5
     - Completions, one cycle before the bursts
   * - 16 rows and more
     - 150.5 (bursts)
     - 147.5
     - Bursts

Tiles of 8 rows thus reach the bursts' bound within one fabric cycle and meet
the release's target of full rate at a B latency of 140 ns. Above a bound the
rate falls in proportion, and nothing is lost. In canvas beats per core cycle
the rate is the least of 1, 150.5 / (L + 3) for the bursts and
16 x T x 1.176 / (L + 4) for the completions, with L in ns.

The NoC can bind first. A NoC that accepts N writes in flight, and lowers
``axi_awready`` while N are unanswered, holds each write from its AW to its B.
If it takes the next AW in the cycle after a B, it passes N bursts per
L + 1 ns, and the rate is at most N x 1.176 / (L + 1). To first order the port
carries min(N, 128) bursts per B latency. The rates with 16-byte rows are
given below, in canvas beats per core cycle, for release 1.4 and release 1.5
by tile height, and for 8-row tiles behind a NoC that accepts 64 writes.

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 14 14 14 14

   * - B latency (ns)
     - Release 1.4, 8 rows
     - Release 1.5, 1 row
     - Release 1.5, 2 rows
     - Release 1.5, 4 rows
     - Release 1.5, 8 rows
     - Release 1.5, 8 rows, NoC of 64
   * - 70
     - 1.000
     - 0.254
     - 0.509
     - 1.000
     - 1.000
     - 1.000
   * - 90
     - 0.809
     - 0.200
     - 0.400
     - 0.801
     - 1.000
     - 0.827
   * - 140
     - 0.526
     - 0.131
     - 0.261
     - 0.523
     - 1.000
     - 0.534
   * - 170
     - 0.435
     - 0.108
     - 0.216
     - 0.433
     - 0.865
     - 0.440

Section 5.3 is restated here for 128 owed bursts. On a core reset alone the
write master pops no descriptor once it sees the flush request, and the fabric
acknowledges only when every owed B has arrived (section 14.5). The last burst
owed was issued at the latest in the cycle before the request was seen, and
its AW leaves in that cycle. Its B returns L later, and the acknowledgement
follows three fabric cycles after it (``accepted_q``, ``owed`` at 0 and the
acknowledgement register). The request needs up to three fabric cycles to be
seen. The write side's drain therefore lasts at most L + 3 fabric cycles from
the cycle in which the fabric sees the request and L + 6 ns from the core's
request, against L + 2 and L + 5 ns in release 1.4. The figures for a minimum
pulse of ``core_rst_n`` are given below, with the AW and W beats taken at
once.

.. list-table::
   :header-rows: 1
   :widths: 40 36 24

   * - Figure
     - Bound
     - At L = 170 ns
   * - Minimum low time
     - 4 core cycles, as section 5.3
     - 4.71 ns
   * - Write drain, from the core's flush request
     - L + 6 ns
     - 176 ns
   * - Core logic held after a minimum pulse, at most
     - 125 ns plus the drain, as section 5.3
     - about 300 ns
   * - Last owed B taken, after the pin falls
     - about L + 8 ns (the pin's synchronizer, the request and its crossing)
     - about 178 ns
   * - Start accepted again (no job busy or pending), after the pin falls
     - 100 ns after the later of the pin rising and the last owed B, as
       section 5.3
     - about 280 ns

The reads drain as section 5.3 gives, in parallel, and the other pins' rows
of section 5.3 do not change. Release 1.4's figures (64 bursts, 8 completion
entries and the loop of 75.3 ns) stay those of rel-c and of a chip that takes
release 1.4, as sections 5.3 and 14.3 give them.

The figures above are derived. The patched testbench counts its B latency
from the burst's last W beat, which leaves the block two fabric cycles after
the AW at the soonest, so its setting is L less 2 ns. Its runs measured the
rates below, in canvas beats per core cycle, with 16-byte rows and 8-row
tiles (run record of release 1.5, sections 6 and 7).

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Run
     - Testbench latency (ns)
     - Measured
     - Derived
   * - B latency
     - 70, 90 and 140
     - 1.000
     - 1.000
   * - B latency
     - 170 (L = 172 ns)
     - 0.855
     - 0.855, the completions' bound
   * - NoC that accepts 64 writes
     - 90
     - 0.817
     - 0.817

Behind the NoC of 64 writes the first-order figure above (0.827) is 1% high:
the two-entry AW register lets the two bursts behind a freed place issue
ahead of its W beats, so 66 bursts turn in L + 3 fabric cycles. A core reset
with 128 bursts owed and 16 entries reserved drained in 154.2 to 171.2 ns
from the request reaching the fabric, inside the bound of 175 ns that the
testbench checks.

The testbench, the reference model and release 1.4's runs stay locked.
Release 1.5 is verified with a patched copy of the testbench that adds
content to its runs and keeps every check of release 1.4. Its latency runs
return B at 70, 90, 140 and 170 ns with 16-byte rows and 8-row tiles, and
another run puts a NoC model that accepts 64 writes in flight on the port,
each printing its rate. A check fails any tile that is reported done before
the B of its last burst, so a B counted twice fails at once. The reset runs
apply a core reset alone, a fabric reset alone and both together at minimum
length, with 128 bursts owed and 16 entries reserved at a B latency of
170 ns, in each cycle of the flush handshake, and check the drain bound, that
no slot is reported twice, and the next viewport against the model. The
equivalence checker must prove the ECO's final netlist equal to the patched
RTL, and equal to rel-c's netlist outside the change set of section 14.3.2.

14.3.2 Building the ECO
^^^^^^^^^^^^^^^^^^^^^^^

The ECO edits rel-c's routed database, and every cell outside the change
keeps its place and its wiring. Release 1.4's RTL, scripts, testbench and
sign-off configuration stay as frozen, and the ECO is signed off with its own
configuration. Release 1.6 is the same ECO with three more mends in its RTL
patch: a start that meets a fabric reset ends, the done bits survive a
fabric reset, and ``fab_rst_n`` gates the three AXI valids (section 5.2).
That gate is the only other difference at the port. The ECO is built in the
steps below.

1. The RTL patch is applied to a copy of the project tree, and the copy is
   synthesized with the same synthesis script.
2. The registers of rel-c's synthesized netlist and of the new one are paired
   by name and compared one by one. The change set holds every register
   input, clock gate enable and output whose function differs, and the new
   registers and gates. It therefore also holds the endpoints behind
   ``issue``, ``done_push`` and the push select and ``drained``, and the
   enables of rel-c's completion gates. These are not widened, but their
   cones read widened registers, and rel-c's cones read only the low bits
   (design review, finding E1). Synthesis may group the clock gates of an
   unchanged unit anew, since it keeps the multiplexer of an enable that it
   judges late. Such registers are compared by their next state, with the
   enables of their gates folded in, and a group whose every register keeps
   its next state stays as rel-c has it.
3. The fan-in cone of every endpoint in the change set is taken whole from
   the new netlist, back to registers, macro outputs and ports. Each cell of
   a cone takes the SLVT cell of its footprint, since the cones were sized
   before placement and an upsized cell seldom finds room among rel-c's
   held cells. A changed output port moves to its new cone's net. Cells of
   rel-c that then drive nothing are removed.
4. The new cells start at the mean of their placed neighbours, and a cell
   that drives an output port at the port. They are legalized in free sites,
   with every other cell locked in place.
5. The new flops are scan flops, stitched into the three fabric chains after
   the chain's flop nearest their middle (never after a synchronizer's first
   stage), so the chains stay at 600 flops at most (474, 473 and 474).
6. Each new ungated flop's clock pin joins the nearest fabric leaf buffer
   that drives fewer sinks than the tree's cluster size (24). The new
   completion gates are driven from the net that drives rel-c's completion
   gates, one level above the leaves, because a gate below a leaf would take
   the fabric skew past 80 ps (design review, finding E4). A new gate of
   registers that were ungated in rel-c takes the place of the leaf buffer
   that clocked most of them, its clock that buffer's input. Insertion delay
   and skew are read at the ECO's placement, before routing.
7. Only the changed nets are routed again, globally and in detail. Repair
   then sizes and buffers the new cells and nets alone, for slew, setup (aim
   25 ps) and hold: every cell and unchanged net of rel-c is held, and every
   cell of rel-c is locked in place.
8. The ECO's final netlist is compared with rel-c's outside the change set
   and with the new netlist at every root, and proved equal to the patched
   RTL.

A new gate goes by the new netlist's name and an existing one by rel-c's,
since the two syntheses number their inferred gates independently.

The change is estimated at about 650 cells at synthesis, about 160 flops and
8 gates among them. The count holds the new flops with the inverters on their
outputs, the ungated bits with their hold forms and the 128:1 and 16:1
selects. The goal at synthesis is rel-c's 54,320 cells plus twice the
estimate, 55,620 cells. Synthesis of the patched copy gave 54,629 cells, 309
more than rel-c's, with 153 new flops and 10 new gates; the ECO added 1,360
cells to rel-c's layout and removed 732 (run record of release 1.5). Release
1.6's patched copy gave 54,541 cells, and its ECO added 1,505 cells and
removed 798; synthesis regrouped the gates of 102 registers of the
reassembly, which stay as rel-c has them (run record of release 1.6).

14.4 Crossings
~~~~~~~~~~~~~~

The canvas buffer adds one crossing to section 6 and changes two rows:

* Canvas data (core to fabric), in the macros. No timing path runs through a
  macro, since its write port is on the core clock and its read port on the
  fabric clock, so ordering alone keeps the data safe. An entry is written in
  the core by the same edge that pushes its burst's descriptor, or earlier.
  The descriptor's write pointer then crosses in Gray code through a two-flop
  synchronizer before the write master can pop it and read the entry, so the
  fabric reads an entry at least two fabric edges after its write. An entry is
  written again only after its read pointer has crossed back through two core
  edges and the binary register, at least three core edges after its read.
* Descriptor queue (core to fabric), 16 x 53 bits in flops, with Gray
  pointers through synchronizers; its storage is read only where the
  synchronized write pointer shows it written (qualified).
* Region read pointers (fabric to core), new: eight Gray pointers of five bits,
  each through a two-flop synchronizer, then turned to binary in a register of
  the core. An entry is freed for writing only after its read has been issued.

The pointer and descriptor paths have the bound of section 6,
``set_max_delay -ignore_clock_latency`` of 1.0 ns with ``set_false_path
-hold``, from the clock-pair exceptions of the func and capture modes; in shift
every flop runs on ``scan_clk`` and nothing crosses.

14.5 Flush and resets
~~~~~~~~~~~~~~~~~~~~~

An abort comes only with a reset of one domain (section 5.2). The flush
handshake covers the sixteen region pointers, the descriptor queue's pointers
and reassembly's burst state. As for the other FIFOs, no pointer is reset by
the domain's reset itself: both sides freeze, and the pointers clear only after
the acknowledgement, while the other side is still frozen, so no pointer jumps
while it is being synchronized. Every pipe's open burst and the beat in the
output register are dropped. An open burst's beats have no descriptor and are
dropped with it, and reassembly discards each pipe's pixels through the last
beat of every tile that the pipe has taken (section 5.2), so no part of an
aborted tile is written after the flush and its slot is not reported done. A
pipe's next burst starts with the first beat of a tile dispatched after the
flush. Both resets together, or one during the other's flush, act as
section 5 gives, and the burst state clears with the core's reset.

* ``fab_rst_n`` alone. The core is not reset but aborts (section 5.2):
  reassembly clears each pipe's open burst, its length and first address, and
  the output register, so no stale beat or count survives the flush (finding
  C3). ``fab_rst_n`` resets both ends of the write port, so a burst in flight
  ends with it.
* ``core_rst_n`` alone. AXI4 lets no AW go without its W beats, so the write
  master pops no descriptor once the flush request is seen, but offers the AW
  and sends the W beats of every descriptor that it has popped, reading them
  from the macros, whose contents no reset clears, and takes every B owed. It
  reports drained, and the fabric acknowledges, only then. The core stays in
  reset until the acknowledgement, so its pixel links take nothing meanwhile,
  and a NoC that holds ``axi_wready`` or B back holds the core's reset as
  long, as in release 1.1. Completions that return meanwhile are dropped, and
  the completion queue clears with the flush, so no slot of the next viewport
  is marked early. Bursts still in the descriptor queue are dropped by the
  clear, as release 1.1 dropped its queued beats.
* The grant-to-write gap. A beat granted in the cycle before the flush is held
  in the output register; the abort or the core reset drops it together with
  its descriptor, so neither the data nor the descriptor of a burst is written
  without the other.

14.6 Absorption
~~~~~~~~~~~~~~~

Absorption is the number of canvas beats that the block still takes from the
pipes, counted at the pixel link as pairs of pixel beats, from the first cycle
in which ``axi_awready`` and ``axi_wready`` are both held low, until it takes no
more. It is counted from a stall that starts at any cycle of the streaming
workload (finding C1), not only from an empty buffer, because a burst holds its
region's entries from its first beat and each pipe gets one beat in eight
cycles: an open burst waits up to 64 cycles for its eighth beat.

* Full bursts: the canvas base, the tile's row length and the canvas pitch are
  all multiples of 128 bytes, and eight pipes stream in phase. Round robin
  closes the eight pipes' bursts in eight successive cycles, and the worst
  start is the cycle after the last of them closes. Each region then holds one
  closed burst and has eight entries free, so the regions take 64 beats at one
  a cycle, and the 16 descriptors cover them. A stall that starts earlier
  meets bursts that the fabric has not yet drained by up to one burst a
  region less, hence the allowance of one burst. The target is at least 56
  beats at the worst start (64 less one burst of arbitration skew), against 16
  in release 1.1.
* From an empty buffer the regions take 128 beats.
* Short bursts (16- or 32-byte rows, unaligned origins): the 16 descriptors
  bind first (finding C4). The queue and the write master's two AW entries
  hold 18 bursts, but a streaming start finds about four descriptors already
  in flight, so 1-beat bursts gain nothing over release 1.1. No target is set
  for them.

Each pipe's three-entry pixel intake (section 2.1, item 9) holds a canvas beat
and a half when it stops. The count includes it where it is empty at the
start, as it is from an empty buffer; in a stream the intakes are already full.
The testbench's stalls run measures the figure at each of the 64 phases of a
burst round and prints the worst (``FIGURE canvas_stall_beats``), the figure
from an empty buffer (``canvas_stall_beats_empty``) and the worst with 1- and
2-beat bursts (``canvas_stall_beats_short``).

The stalls run measured the figures below on release 1.2's RTL and on
release 1.1's RTL (run record of release 1.2). Release 1.1's run stops at its
first miss, before the short bursts.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Stall
     - Release 1.1
     - Release 1.2
     - Target
   * - Full bursts, worst start
     - 13
     - 70
     - at least 56
   * - Full bursts, from an empty buffer
     - 31
     - 143 (128 regions, 12 intakes, 3 W queue)
     - 128 in the regions
   * - 16- and 32-byte rows, worst start
     - not measured
     - 14
     - none

14.7 Rate and timing
~~~~~~~~~~~~~~~~~~~~

The rate of one canvas beat a core cycle is unchanged, for every row length. At
one beat a core cycle the fabric needs 0.85 W beats a fabric cycle, and with
1-beat bursts one AW per W beat. New core paths, each inside one cycle at
850 MHz: the regions' rooms and the descriptor room to the grant (the crossed
read pointers are first turned to binary in a register), and the output
register to the macros' write address ({pipe, write pointer}) in the north
centre. In the fabric: the read pointer of the burst's pipe to the macros' read
address.

14.8 Verification
~~~~~~~~~~~~~~~~~

The reference model gives the canvas contents, which bursts do not change, and
is unchanged. The testbench's memory model takes INCR bursts and checks at the
port: ``axi_awlen`` at most 7, no burst across a 128-byte window, ``axi_wlast``
on exactly the last beat, W beats in AW order with none left over or missing, B
in order, and every canvas beat's address and data against the model. Its
stall runs start a stall of ``axi_awready`` and ``axi_wready`` at every phase
of a burst round with eight pipes streaming full bursts (the absorption
figure), and fill the descriptor queue with 1- and 2-beat bursts (16- and
32-byte rows at unaligned origins), so that the closing beat's descriptor room
and the queue's full detection are exercised. Its reset runs apply each reset
alone in the middle of a burst's W beats, between an AW and its W, while open
bursts wait in every region, and in each cycle of the grant-to-write gap, then
an access in the first cycle after it and a full viewport against the model.

-----------------------
15 Macro Clock Gating
-----------------------

Release 1.3 gates the 20 macro clock pins for power. It is a drop-in for
release 1.2: the same outline, pins, ports, behaviour at the ports, macros,
clocks, modes, constraints by mode and limits. The three SRAM wrappers gain the
gates, and ``tfe_pipe_buffer``, ``tfe_offset_table``, ``tfe_macro_fifo`` and
``tfe_canvas_buffer`` gain a ``test_enable`` input that the top connects to
``scan_en``. The clock-tree step of the layout hangs the gates in the tree.
The controllers' gates keep their release 1.0 connections.

15.1 Gates
~~~~~~~~~~

Each SRAM wrapper places one ``tfe_clock_gate`` ahead of each clock pin of its
macro. ``tfe_clock_gate`` holds the kit's latch-based integrated clock gate,
instance ``u_icg``, as ``ICGx2_ASAP7_75t_SL`` in the RTL, and the layout swaps
it for a faster cell (section 15.4). The macros' own enable pins stay
connected as in release 1.2. The gates are listed below with their enables and
the share of the workload's cycles in which each macro port was accessed in
release 1.2 (run burst-c, run record of release 1.2, section 8).

.. list-table::
   :header-rows: 1
   :widths: 34 7 8 8 27 16

   * - Gate instances
     - Gates
     - Macro pin
     - Tree
     - Enable (macro port)
     - Accessed, release 1.2
   * - ``pipe[0..7].u_buffer.u_sram.u_clock_gate.u_icg``
     - 8
     - ``clk``
     - core
     - ``write | read`` of ``tfe_pipe_buffer`` (``ce_in``)
     - 17.2 to 17.9%
   * - ``u_offset_table.g_bank[0..3].u_sram.u_clock_gate.u_icg``
     - 4
     - ``clk``
     - core
     - ``c_write[m] | read`` of bank m, where ``read`` is ``lookup`` with
       ``entry_index[1:0]`` equal to m (``ce_in``)
     - 1.5%
   * - ``u_read_fifo.u_sram_{low,high}.u_read_gate.u_icg``
     - 2
     - ``rclk``
     - core
     - ``fetch`` (``ren_in``)
     - 72.7%
   * - ``u_canvas_buffer.u_sram_{low,high}.u_write_gate.u_icg``
     - 2
     - ``wclk``
     - core
     - ``taken`` (``wen_in``)
     - 76.9%
   * - ``u_read_fifo.u_sram_{low,high}.u_write_gate.u_icg``
     - 2
     - ``wclk``
     - fabric
     - ``write`` (``wen_in``)
     - 61.8%
   * - ``u_canvas_buffer.u_sram_{low,high}.u_read_gate.u_icg``
     - 2
     - ``rclk``
     - fabric
     - ``fetch`` (``ren_in``)
     - 65.4%

Each enable is the port enable that its macro receives in the same cycle, and
it comes from the gate's own clock domain, so no crossing meets a gate. No
gate takes a superset enable (section 15.5).

15.2 Enables and timing at the gate
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The gate latches its enable while its clock is low and passes the next rising
edge only if the latched value is high. Its enable is therefore that of the
access cycle itself, the same value that the macro's enable pin samples at that
edge, and need not be known a cycle ahead of the access. The run record of
release 1.2, section 8, states that the enable would have to be known a cycle
ahead. That holds for a plain AND gate, not for a latch-based gate.

The enable must settle before the rising edge at the gate's own clock pin and
meet the ICG's setup there, and its hold is checked at the same edge. That
edge is earlier than the edge at the macro pin by the gate's delay and its
stub (section 15.4), so the enable has that much less of the cycle than the
macro's enable pin. The gate-timing check (``make gate-timing``) times the
enables of the 20 macro gates beside those of the register gates, setup at SS
and hold at FF, in func and capture. On the release layout (run macro-a) the
worst enable slack of a macro gate is +317.1 ps for setup at SS and +82.3 ps
for hold at FF, in func and capture alike, against +66.7 ps and +46.5 ps at
the register gates.

The payload read path of section 2.2 gains no stage. A pipe buffer's gate takes
the net that already feeds ``ce_in``, so the read enable that the macro takes
at edge 2 opens the gate for the same edge.

15.3 Test enable
~~~~~~~~~~~~~~~~

Every macro gate takes the block's ``scan_en`` on its test enable. The macro
clock pins see the clocks below in each mode.

.. list-table::
   :header-rows: 1
   :widths: 12 12 76

   * - Mode
     - ``scan_en``
     - Macro clock pins
   * - func
     - 0
     - The pin's own clock in the cycles in which its enable is set
   * - shift
     - 1
     - Every ``scan_clk`` edge, as in release 1.2
   * - capture
     - 0
     - A pulse of the pair only where the functional enable is set in that
       cycle

The scan-enable check (``make scan-enable``) finds the macro gates by instance
name and counts their test enables against the 6 ns window of section 4.3,
beside the SE pins and the register gates. Scan does not test the macro gates'
enables (section 11).

15.4 Place in the clock tree
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A gate balanced as a sink of the tree would add its delay ahead of the macro
pin and put the macro pins past the insertion limit (design review, finding
M1). The clock-tree step therefore takes each macro gate's clock pin off the
clock before the tree is built, so the tree builder neither balances the gate
as a sink nor copies it, and swaps the gate to ``ICGx8DC_ASAP7_75t_SL``, the
fastest ICG of the kit. After the tree is built the gate is hung where
release 1.2 put the ``BUFx8_ASAP7_75t_SL`` that drove the macro pin. Its
clock pin joins the input net of the nearest leaf buffer, as a sibling of that
buffer, and the gate is placed at the macro pin and legalized beside it outside
the 2.16 um halo. The gate is thus a node of the tree in place of the pin's
last buffer, tapped earlier than the flops by its own delay, and the macro's
clock pin stays the sink at which insertion delay is measured.

Run macro-trial took the gated netlist on release 1.2's floorplan through
clock-tree synthesis (stage 4_cts, wires estimated from placement), and its
insertion report read release 1.2's database of the same stage for comparison.
Its figures are given below in ps, in func unless noted.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure (run macro-trial, 4_cts)
     - Release 1.2
     - Release 1.3
   * - Core sinks, SS
     - 296.1 to 339.3
     - 287.7 to 339.0
   * - Core skew, SS
     - 43.2
     - 51.3
   * - Core macro pins, SS
     - 318.0 to 339.3
     - 297.1 to 334.4
   * - Core macro gates' clock pins, SS
     - none
     - 264.5 to 299.4
   * - Last stage to a core macro pin, with its stub, SS
     - ``BUFx8``, about 42
     - ``ICGx8DC``, 32.1 to 35.8
   * - Core latest sink, capture, SS
     - 343.4
     - 343.1
   * - Core sinks, FF
     - 166.7 to 201.9
     - 159.7 to 197.7
   * - Core skew, FF
     - 35.2
     - 38.0
   * - Core macro pins, FF
     - 179.4 to 199.7
     - 166.0 to 191.5
   * - Fabric sinks, SS
     - 255.1 to 274.9
     - 276.9 to 306.3
   * - Fabric skew, SS
     - 19.8
     - 29.4
   * - Fabric macro pins, SS
     - 268.0 to 274.9
     - 283.9 to 293.0

At this stage every core macro pin arrives earlier than in release 1.2, and
the core's latest sink keeps its arrival. The fabric sinks arrive later,
because the tree builder gave the fabric tree one more buffer level for the new
placement (1,182 tree buffers against 1,107). That costs about 25 ps of fabric
insertion and stays within the limits. The release layout's insertion report, with extracted wires, is given below
in ps beside release 1.2's (runs macro-a and burst-c).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure (6_final)
     - Release 1.2, burst-c
     - Release 1.3, macro-a
   * - Core sinks, func, SS
     - 282.4 to 326.6, skew 44.2
     - 275.3 to 324.3, skew 49.0
   * - Core sinks, capture, SS
     - 286.6 to 330.9
     - 279.4 to 328.4
   * - Core macro pins, func, SS
     - 308.5 to 326.0
     - 287.7 to 318.9
   * - Core macro gates' clock pins, func, SS
     - none
     - 253.8 to 284.4
   * - Gate clock pin to macro pin, SS
     - none
     - 30.5 to 34.5
   * - Core sinks, FF
     - 160.5 to 191.2, skew 29.1
     - 152.3 to 186.5, skew 32.9
   * - Fabric sinks, func and capture, SS
     - 244.6 to 268.1, skew 19.2
     - 262.3 to 293.4, skew 28.5
   * - Fabric macro pins, func, SS
     - 257.9 to 263.7
     - 269.0 to 278.1
   * - Fabric sinks, FF
     - 141.0 to 152.2, skew 9.7
     - 153.3 to 172.2, skew 18.4

The core's latest sink moves 2.5 ps further inside the 350 ps limit, and every
core macro pin arrives 5.4 to 25.3 ps earlier than in release 1.2 (func, SS).
The fabric tree keeps its extra level, so its latest sink is 25.3 ps later and
its skew 9.3 ps wider, 56.6 ps and 51.5 ps inside the limits. Each fabric macro
pin arrives with its domain, 5.3 to 20.2 ps later than in release 1.2.

15.5 Superset enables
~~~~~~~~~~~~~~~~~~~~~

A gate can take a superset of its macro's port enable to ease the timing of
that enable. A pipe-buffer gate enabled while a payload is pending, for
example, would also clock the macro on the second 64-bit beat of a 128-bit
read, and every such edge costs the macro's clock-pin energy. Release 1.3 has
no superset enable. Every gate takes its macro's port enable (section 15.1),
so no gate costs power beyond its own. A superset enable added later will be
named in this section with its power cost on the workload.

15.6 Simulation hazard
~~~~~~~~~~~~~~~~~~~~~~

In RTL simulation the macro clock passes the gate's model. The model must give
its output edge in the same time step as the flops' clock edge, with no
nonblocking assignment in the clock path, or the macro samples values that the
flops have already updated. The kit's ICG model (a latch and an AND gate with
zero delay) and sign-off's cell models do so. A race would show as a data
mismatch in the testbench and in sign-off's gate-level runs, and the wrapper
test of section 15.8 checks that each macro edge falls in the same time step as
its input edge.

15.7 Power
~~~~~~~~~~

The sign-off power check of release 1.2 (run burst-c) gave 106.39 mW on the
workload, of which 47.36 mW was drawn at the 20 macro clock pins. The kit's
typical macro views charge 1.345 pJ on every clock edge, whether or not the
macro is enabled. A gated pin is spared that charge in each cycle in which its
port is idle, so the saving at a pin is its clock-pin power in release 1.2
times its share of idle cycles, one less the access share of section 15.1. The
estimate by macro group is given below.

.. list-table::
   :header-rows: 1
   :widths: 50 20 30

   * - Macros
     - Gated pins
     - Saving (mW, estimate)
   * - Pipe buffers
     - 8
     - 15.1
   * - Offset table
     - 4
     - 9.0
   * - Read-return FIFO
     - 4
     - 3.3
   * - Canvas buffer
     - 4
     - 2.9
   * - All
     - 20
     - 30.3

The saving rests on the kit's typical-only macro views and is an estimate. A
production memory that gates its own clock on its enable would return less.
The fixed power that sign-off adds for each macro (section 9) does not change.

The goal for power on the workload is at most 80.0 mW. It is release 1.2's
figure less the saving, with 3.9 mW left for the gates (about 0.1 mW), their
enables and any superset enable (design review, finding M3). The power check of
the release layout (run macro-a) gave 76.08 mW on the workload, 30.31 mW
below release 1.2. The 20 macro clock pins drew 17.06 mW (47.36 mW in release
1.2), each pin's edges being exactly its port's share of accessed cycles, and
the 20 gates drew 0.13 mW. Registers and clock network drew 15.23 mW.

15.8 Verification
~~~~~~~~~~~~~~~~~

The testbench and the reference model are unchanged and locked for this
release, and so are the project's macro simulation models. A gate that is only
held open changes power, not function, so the testbench cannot see it. The
gates are covered by a project test of the SRAM wrappers (``make sram-clock``,
in CI) and by two checks of the layout.

The wrapper test runs each wrapper alone under random enables, with the
project's macro models and the kit's Verilog model of the ICG (the RVT model,
which stands in for the SLVT cell). At each clock pin of the three wrappers it
checks the items below.

* In func and capture (``test_enable`` low, capture as full-rate pulse pairs
  separated by idle gaps), an edge at the macro pin in every access cycle and
  none in a cycle in which the gate's own enable is low. A cycle with the
  enable high and no access may have one edge, so a correct superset enable
  passes (design review, finding M2).
* In shift (``test_enable`` high, 100 MHz), every input edge reaches the macro.
* Every macro edge falls in the same time step as its input edge.
* Reads return the written data.

Its self-test (``make test-sram-clock``) applies two faults to a copy of the
RTL and passes only if the test fails on each for the expected reason. The
runs gave the results below, with 2,000 func, 600 capture and 300 shift cycles
at each clock pin.

.. list-table::
   :header-rows: 1
   :widths: 22 38 40

   * - Run
     - RTL
     - Result
   * - ``sram-clock``
     - Release 1.3
     - 21 of 21 checks pass
   * - ``test-sram-clock``
     - Gate enable tied high, gate held open
     - 8 checks fail, each on a macro edge in a cycle with the enable low
   * - ``test-sram-clock``
     - Gate enable tied low, gate never open
     - 16 checks fail, with no macro edge in the access cycles of func and
       capture

The two checks of the layout below cover the gates in the netlist, each with a
bad input that must fail.

.. list-table::
   :header-rows: 1
   :widths: 22 48 30

   * - Check
     - Covers
     - Bad input
   * - ``make gate-timing``
     - Enables of the 20 macro gates beside the register gates, setup at SS
       and hold at FF, in func and capture
     - A macro gate's enable made 1,500 ps late (``make test-gate-timing``)
   * - ``make scan-enable``
     - Test enables of the 20 macro gates, found by instance name, in the
       6 ns window
     - A macro gate with its test enable tied low (``make
       test-scan-enable``)

-------------------------------------
16 Area Recovery and the 53% Outline
-------------------------------------

Release 1.4 gates the per-entry writes of the flop queues and derives a new
outline at the specification's 53% starting utilization from the smaller
netlist. It keeps every port, the behaviour at the ports, every register's
value in every cycle, the macros, clocks, modes, constraints by mode and
limits, and the pin sides and pin order. It is not a drop-in: the die shrinks
from 280.584 x 175.770 um to 273.942 x 171.180 um, so the chip takes a new
LEF. Release 1.3 stays the drop-in for the old outline. The figures below come
from the synthesis of the frozen RTL and from the trial layout named area-trial
(run record *Release 1.4, inventory and trial layout*).

16.1 Inventory of release 1.3
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A synthesis of release 1.3's RTL with the current script left 6,062 register
bits that are written under an enable without a clock gate. Each keeps a hold
form in front of its flop and takes every clock edge. The banks are listed
below with the gates that release 1.4 gives them.

.. list-table::
   :header-rows: 1
   :widths: 22 17 9 28 8 16

   * - Unit
     - Register
     - Bits
     - Enable and its source
     - Clock
     - Release 1.4
   * - Dispatcher
     - ``queue_data``
     - 2,048
     - Link pop (``pipe_pay_ready``, a port) or a new beat from the pipe
       buffer's read
     - core
     - 96 gates, 20 to 22 bits
   * - Dispatcher
     - ``queue_tag``
     - 128
     - As ``queue_data``, and the core reset
     - core
     - 32 gates, 4 bits
   * - Reassembly
     - ``beat_entry``
     - 1,560
     - A pair taken by the canvas arbiter, or a beat arriving
       (``pipe_pix_valid``, a port)
     - core
     - 72 gates, 21 or 22 bits
   * - Scoreboard
     - ``done_bits``
     - 1,024
     - A completion in the bit's group (registered ``mark_valid`` and
       ``mark_slot``), the start of a viewport and the core reset
     - core
     - 64 gates, 16 bits
   * - Write master
     - ``data_entry``
     - 384
     - W pop (``axi_wready``, a port) or a word read from the canvas buffer
     - fabric
     - 18 gates, 21 or 22 bits
   * - Write master
     - ``completion_slot``
     - 80
     - Issue of a tile's last burst, at the reserve pointer
     - fabric
     - 8 gates, 10 bits
   * - Write master
     - ``address_entry``
     - 78
     - AW pop (``axi_awready``, a port) or a burst issue
     - fabric
     - 4 gates, 19 or 20 bits
   * - Read master
     - ``ar_beat``, ``ar_last``
     - 40
     - AR slot free (``axi_arready``, a port)
     - fabric
     - 2 gates, 20 bits
   * - Ring node
     - ``head_q``, ``tail_q``, ``out_q``
     - 150
     - Ring advance (``ring_out_ready``, a port) or a packet taken
     - ring
     - 9 gates, 16 or 17 bits
   * - Ring node
     - 12 configuration registers
     - 262
     - A ring write to the register's offset, and the ring reset
     - ring
     - 20 gates, 6 to 16 bits
   * - Write master
     - ``last_marks``
     - 64
     - Burst issue, one bit at the write pointer
     - fabric
     - Not gated
   * - Every unit
     - Pointers, counts, states and flags
     - 244
     - Each its own
     - all
     - Not gated

Synthesis gave each of these flops an enable in its register record, yet
gated none of them and counted them neither as late nor as too narrow. The
dispatcher synthesized alone was gated in full, ``queue_data`` and
``queue_tag`` included, so the cause lies in the flat build. The flat build
kept the hold forms in four further trials: a dispatcher queue rewritten with
one named enable per entry and no hold in its data select, constraints without
the crossing exceptions, port budgets cut to 100 ps, and the register policy
relaxed. Release 1.4 therefore gates these banks with gates instantiated in the
RTL.

16.2 Gating rule
~~~~~~~~~~~~~~~~

Each entry of a flop queue is written by one named enable, the same for every
bit of the entry. Its data select no longer holds the entry's own value: in a
shifting queue the entry takes its upstream neighbour or the new word, and in
a pointer FIFO the addressed entry takes the write data. The clock of each
entry is gated in banks of at most 24 bits through ``tfe_clock_gate``, one
gate for each bank, never one gate for a whole wide entry. A bank with a
synchronous reset opens its gate on the reset too, and keeps the reset term in
front of its flops. The gates follow release 1.1's rules (section 13.3) and are
named ``u_load_gate``, ``u_head_gate``, ``u_tail_gate`` and ``u_out_gate``
(instance ``u_icg`` inside each). The test enable of every gate is
``scan_en``, wired in the RTL. The layout swaps each for ``ICGx4_ASAP7_75t_SL``
at the scan swap, the cell of the inferred gates, and the tree treats them as
it treats the inferred ones.

The output entry of each queue stays the flop that drives its port or consumer
(``pipe_pay_data``, ``axi_wdata``, ``axi_awaddr``, ``axi_araddr``,
``ring_out_data``), and no stage is added on the payload path, whose latency
stays 3 cycles (limit 5).

The done bits keep a set term per bit. A group of 16 opens on a completion in
that group, on the start of a viewport and on the core reset. Setting a bit
that is already set changes nothing, so the group's enable needs no read of
the done bit and is formed from flops. The gate saves clock-pin power only, and
a mutant that holds it open is power-only.

Two banks stay ungated. ``last_marks`` has 64 entries of one bit, below the
4-bit minimum of a gate. The 244 bits of pointers, counts, states and flags
lie in banks of one to three bits, or their enables differ bit by bit.

16.3 Enables at the gate
~~~~~~~~~~~~~~~~~~~~~~~~

A gate's enable must settle before the rising edge at the gate's clock pin,
which comes earlier than at its flops by the gate's delay. The tightest
enables come from ports: ``pipe_pay_ready`` (470 ps budget on core_clk),
``pipe_pix_valid`` (470 ps), ``axi_wready``, ``axi_awready`` and
``axi_arready`` (550 ps on fab_clk) and ``ring_out_ready`` (5 ns on
ring_clk). The gate-timing check times every gate's enable at SS (setup) and
FF (hold) in func and capture, the queue gates counted apart by instance name.

16.4 Hold between entries
~~~~~~~~~~~~~~~~~~~~~~~~~

Without the hold form, an entry that takes its upstream neighbour has one
select between the two flops. ``scripts/entry_hold.tcl`` reports, for each
queue, the worst hold path at FF in func into every entry bit that can take a
neighbour, and the delay cells on it. In area-trial every such path met hold
before repair, and repair added few delay cells, as the table shows.

.. list-table::
   :header-rows: 1
   :widths: 24 12 16 16 16 16

   * - Register
     - Endpoints
     - Worst before repair (ps)
     - Worst after tree repair (ps)
     - Worst after global-route repair (ps)
     - Delay cells after global-route repair
   * - ``queue_data``
     - 1,536
     - 5.5
     - 11.9
     - 12.3
     - 28
   * - ``queue_tag``
     - 96
     - 4.0
     - 9.0
     - 17.0
     - 5
   * - ``beat_entry``
     - 1,040
     - 12.3
     - 11.4
     - 16.2
     - 130
   * - ``data_entry``
     - 256
     - 21.9
     - 20.5
     - 19.1
     - 0
   * - ``address_entry``
     - 39
     - 29.5
     - 28.8
     - 28.8
     - 0
   * - ``head_q``, ``out_q``
     - 100
     - 19.6
     - 23.2
     - 24.5
     - 8

Hold repair as a whole grew more than on these paths: area-trial held 11,054
delay cells after the tree and 13,857 after the repair at global route, where
release 1.3's final layout held 11,973. Most of the growth lies on the ports'
paths into the gated entries (``pipe_pix_data`` into ``beat_entry``: 1,393
cells against 539) and into the done bits (655 against 358). Cells are
therefore counted at synthesis and in the final netlist, with the delay cells
apart.

16.5 Cells
~~~~~~~~~~

The first synthesis of release 1.4's RTL gave the cells below, against release
1.3's. Cells exclude the 16 macros.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Class
     - Release 1.3
     - Release 1.4
     - Change
   * - AO32x1 (hold and select cells)
     - 8,655
     - 6,439
     - -2,216
   * - INVx1
     - 12,392
     - 11,976
     - -416
   * - Other logic
     - 19,695
     - 18,195
     - -1,500
   * - Flops
     - 17,796
     - 17,796
     - 0
   * - Register gates inferred by synthesis
     - 573
     - 572
     - -1
   * - Register gates in the RTL
     - 0
     - 325
     - +325
   * - Macro and controller gates
     - 24
     - 24
     - 0
   * - Cells at synthesis
     - 59,135
     - 55,327
     - -3,808
   * - Standard-cell area at synthesis
     - 9,406.8 um2
     - 9,037.3 um2
     - -369.5 um2

Release 1.4 gates 5,754 bits, and 311 bits written under an enable stay
ungated. The recovered area is 369.5 um2, about half the plan's 650 um2,
because the gated queues keep a data select of two or three inputs in front of
each flop, and most flops keep the inverter that their QN output needs. The
release's goal of 55,000 cells at synthesis is missed by 327 cells, an open
item.

16.5.1 Cells at their cause
^^^^^^^^^^^^^^^^^^^^^^^^^^^

The cell table (``make cell-table``, ``scripts/cell_table.py``) reads the
synthesized netlist of the frozen RTL (release 1.4's RTL before part 3, the
netlist of layout rel-b) and lists, by unit and register, every INVx1 that a
flop's QN pin drives and what the inverter drives, and the cell in front of
every flop's D pin. Every flop is a scan flop, and the kit's scan flops drive
QN alone, so a register that synthesis keeps in its own polarity gives its
readers the complement, and a reader that needs the true value gets an
inverter.

.. list-table:: INVx1 on a flop's QN, by what the inverter drives (frozen RTL)
   :header-rows: 1
   :widths: 50 20

   * - Load
     - Inverters
   * - The data select of another register
     - 5,188
   * - Other logic
     - 1,770
   * - Another flop's D pin
     - 1,306
   * - An output port
     - 1,034
   * - A macro pin
     - 928
   * - A clock gate's enable
     - 2
   * - INVx1 on a flop's QN (an inverter may count in two classes)
     - 9,333 of 11,976

In front of the D pins stand 3,525 AO32x1, 1,682 AO332x1, 1,070 OAI22x1 and
501 AO222x2, the data selects of the shifting queues, the scoreboard's done
bits and the FIFOs' entries; 6,537 D pins take an INVx1 that copies another
register, one inverter often serving several copies. By unit, flops, QN
inverters and AND-OR selects at D: dispatcher 5,499, 2,894, 2,610;
reassembly 3,561, 1,345, 2,669; gather 1,909, 1,098, 380; scoreboard 1,060,
1,052, 1,041; offset table 843, 642, 396; ring node 763, 590, 96; write
master 658, 567, 390; read master 356, 345, 174.

Fixes, in the order of section 17 of the plan, each judged at synthesis and
in the final netlist with the hold cells apart:

1. Redundant registers. A synthesis with the register policy free, as a
   report only, came to 55,010 cells against 55,343 (both with the 16
   macros). Its register record joins the four read-return copies
   ``u_gather.g_pair[c].data`` (512 bits, one per channel pair) with
   ``u_gather.table_data``, equal from reset on, and drops two constant bits
   (``u_gather.rr_mask[0]``, always 0, and ``u_offset_table.a_enable[0]``,
   always 1); of the registers that it keeps, it stores only the two clock
   controllers' ``trigger_seen_q`` in the complement, so a free polarity
   alone removes almost no inverter. The RTL now drives the eight pipe
   buffers' write data from ``table_data`` and the four copies are gone.
   At synthesis this gave 54,320 cells (-1,007 against rel-b's 55,327). On
   the final netlist of layout rel-c the read-return write data takes 128
   flops and 521 buffers, inverters and hold cells to the 1,024 data pins,
   where rel-b took 640 flops and 1,980 such cells (the copies' 1,790 and
   the table register's 190), so the layout gives back none of what
   synthesis saved. The two constant bits were left, one flop each.
2. Stored complement. A register whose readers are all ports or macro pins
   and whose D pin comes from a cell that gives the complement at no cost
   was to store the complement under a name with the suffix ``_n``. It was
   tried on two layouts and is not taken:

   .. list-table::
      :header-rows: 1
      :widths: 30 8 20 42

      * - Register
        - Bits
        - Readers
        - Result
      * - ``u_gather.g_pair[c].data_n``
        - 512
        - pipe buffers' write data
        - With the inverters gone the flops drove the macro pins; the
          layout added repair inverters and hold cells, 2,123 cells behind
          the copies against rel-b's 1,790 (512 saved at synthesis, 843
          added at layout, layout rel-c2). Replaced by fix 1.
      * - ``u_reassembly.out_data_n``
        - 128
        - canvas buffer's write data
        - 128 saved at synthesis; behind it 337 cells against rel-b's 156
          added at layout (rel-c2), 252 on rel-c1: the layout adds more
          than synthesis saves on one of the two layouts; not taken.
      * - ``u_dispatch.g_pipe[p].token_anchor_n``, ``token_row_n``,
          ``token_col_n``
        - 192
        - ``pipe_tok_*`` ports
        - 73 saved at synthesis; the flops then drove 158 link ports with
          no cell between, which the sign-off's port-buffer rule refuses
          (rel-c1), and a port buffer would take each inverter's place.
      * - The payload queues' output entries
        - 512
        - ``pipe_pay_data``
        - A trial synthesis saved 36 cells (the AO32x1 select has no
          inverting form among the allowed cells), and the flops would
          drive the ports directly; not taken.

   Together the first three had given 54,727 cells at synthesis (rel-c1)
   and 54,800 without the tokens (rel-c2). The W queue's output entry, the
   read master's ``rr_data``, ``ar_beat`` and the AW skid's output entry
   have the AO32 form of the payload queue and were not changed. Every
   flop keeps its own polarity, so no register of the release stores its
   complement.
3. Shifting queues written in place. Not built in this release. The table
   gives the estimate of section 17 and its review: about 776 of the 2,832
   queue selects could go, while writing the beat queue's slots in place
   would put ``pipe_pix_data`` straight onto 1,040 slot D pins, where rel-b
   already holds 645 hold cells on those port paths behind one AO32x1
   each, and every slot still reaches its output entry through one select
   behind another gate. Fix 1 brought the cells under the goal with fewer
   final cells, so the rebuild, which needs its own trial layout and unit
   test, was left for a later release.

Effect at layout (rel-c against rel-b, both final, ``make cell-classes``
and ``make hold-cells``): flops 17,796 to 17,284, other logic 41,520 to
40,486, hold cells 15,388 to 13,040, tree buffers 1,153 to 1,203, and cells
without taps, fill and macros 77,042 to 73,198 (-3,844). Placed
utilization on the locked outline is 53.27%, above the specification's 53%
(section 16.6).

16.6 Outline
~~~~~~~~~~~~

The outline repeats section 8.1's derivation from the frozen scan netlist
(column area-trial of section 8.1's table): 53% starting utilization, 1.6:1
east-west, whole rows and sites, and the 1.08 um die margin. The die is
273.942 x 171.180 um (46,893.4 um2), with a core of 271.782 x 169.020 um
(5,033 sites by 626 rows). The locked limits hold the die area only as a
ceiling of 49,800 um2, and this outline enters the lock as the die-area goal
before the release layout starts.

Every value of the floorplan that was sized from the old die follows the new
one, because the scripts compute it from the core: the pipe channels narrow
from 28.296 to 26.622 um, and the band between the pipe buffers and the north
macros from 28.740 to 24.150 um. The settings that were not sized from the die
stay: the west column (14.04 um, sized for taps), the link strip (12.15 um),
the fabric band (10.80 um), the north channel (15.12 um), the macro halo
(2.16 um) and the pin pitch (0.192 um). The south edge carries 1,312
pipe-link pins, 164 per pipe, which take 31.5 um of each pipe's 34.2 um eighth
of the width. The pins keep their sides and their order, and
``flow/check_pin_order.tcl`` compares them, side by side, with the committed
pin order in CI.

16.7 Verification
~~~~~~~~~~~~~~~~~

The behaviour at the ports and every register's value in every cycle are
unchanged, so the testbench, the reference model and its pending list stay
locked. The equivalence checker proves release 1.4's synthesized netlist equal
to release 1.4's RTL and, with registers paired by name, to release 1.3's RTL
(``make equivalence-release``); every register of the netlist found its
partner. Two unit tests cover what the top cannot show: ``make scoreboard``
reports slots twice and checks that each is counted once (interface
description, section 8), and ``make handshake`` checks the flush handshake
of the three reset units against section 5.1. Each is seen to fail on its
fault, applied as a patch to a copy of the RTL. ``make dispatch`` runs the
dispatcher alone under random traffic and aborts and checks that it reports
itself busy whenever a pipe requests a fetch, offers a token or reads its
buffer, since the scoreboard ends an abort only once every unit is idle; its
fault is the busy flag stuck low, a mutant that the top's testbench did not
catch.

After the freeze, the AW skid entries and the completion slots of the write
master became packed arrays: written one entry a clock gate, the unpacked
arrays were read by the sign-off's RTL check as memories that its synthesis
could not map. The function and every register are unchanged, and 158
registers take flattened names (``address_entry[39 i + b]``).

Part 3 removes the four read-return copies (section 16.5.1); the function
at the ports and every other register are unchanged. The final netlist is
proved equal to the changed RTL (``make equivalence``). The comparison of
the synthesized netlist with release 1.3's RTL (``make
equivalence-release``) re-creates the four copies in a copy of the netlist,
each bit a flop with the table register bit's clock and data net driving
the pair's two buffers through an inverter, as release 1.3's netlist had
them; a flop with the same clock and data as another holds its value in
every cycle, so this changes no function, and the checker then pairs every
register and proves the two equal. The copies replace the netlist's own
wiring from the table register to the buffers' data pins, so the script
first traces each data pin back through buffers and inverters and refuses
the netlist unless bit b comes from table bit b with its true value; a
netlist with two data bits swapped is refused (``make
test-equivalence-release``). No queue was rebuilt, so no queue is cut
at its interface, and no register stores its complement.

16.8 Latest branches of the core tree
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The tree builder balances the branch behind each register gate against the
rest of the tree, and pads the earlier branches with its weakest buffer up to
the latest one. The latest branch is therefore the one that sets the
latency of every core sink. On the trial layout it was the branch behind the
synthesis gates of the dispatcher's context entries: each gate serves up to
21 bits of one entry under one enable (the top bit of the tile address, the
16 bits of the size and the 4 bits of the row), and those bits feed logic in
up to four places, the parser in the west, the size logic that the pipes
share at the die's centre, the pipe's own column, and the pipe's link strip
on the south edge. Placement pulls each bit to its loads, so such a bank
spans up to 155 x 96 um and its gate has three buffer levels behind it.
Placing the bits in their pipe's eighth of the width would move them away
from those loads, and splitting the gates by placed cluster made the tree
later, since the builder hangs each copy at the leaf level with its own delay
on top (record *Release 1.4*, section 3).

The clock-tree step therefore tunes the latest branches after the tree is
built. It routes the tree globally, times the sinks from those routes as in
capture at SS, and while the latest sink of the fast trees is later than the
aim in the flow settings (``cts_latest_aim``, 318 ps), it resizes, of the
tree buffers up to six levels above that sink, the one whose next larger
size makes the sink earliest without making any other sink later than the
latest. It stops when no resize gains 0.3 ps, or after 300 resizes. Resizing
keeps each route, so the moves are judged on routed wires, and no cell,
net or gate is added. The estimate from the extraction rules at global route
read release 1.3's tree within 0.4 ps of its extracted figure, which is why
the aim is set in it. The insertion report on the extracted layout is the
check: 350 ps at SS to every flop and macro pin, skew 80 ps (section 10).
