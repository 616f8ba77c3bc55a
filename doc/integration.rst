=====================================
tfe Tile Front End: Integration Notes
=====================================

--------
1 Block
--------

The tile front end is delivered to the chip as one flat hard block with top
module ``tfe``, built in ASAP7 with 16 kit SRAM macros. The views in the
repository and the figures below are those of release 1.4, run rel-c.
Release 1.4 is signed off (tag ``v1.4``, commit ``3543f9e``): from a clean
clone its layout rel-c passed the sign-off with the release bars (record
*Release 1.4, part 3*, section 10). Its earlier layout rel-b (commit
``a44ce01``) was not signed off. Release 1.4 gates the flop queues' per-entry writes
(the specification, section 16), gates the macro clock pins (section 15),
writes the canvas in bursts (section 14) and keeps release 1.1's register
clock gating (section 13), at ``CONTEXT_DEPTH`` 2. Its figures below are those
of run rel-c unless a row names another run. Release 1.4 is not a drop-in for
release 1.3: the outline shrinks, so the chip takes the new LEF (below).
The ports, the behaviour at the ports, the macros, the clocks, the modes and
the constraints by mode are release 1.3's. The function and the derivations
are given in the specification, and the ports, registers and link protocols
in the interface description.

For the chip, release 1.2 changes what the NoC sees on the write port: INCR
bursts of up to eight beats in place of single beats, W beats that can lead
or follow their AW, and a write stall that the block absorbs for longer
(section 7.3). The clock arrivals inside the block (section 3.2) and the
power (section 8) moved slightly. Release 1.1 had changed the power and the
load on ``scan_en``, which also reaches the test enable of every register
clock gate (section 9.2).

Release 1.3 gates the 20 macro clock pins for power (the specification,
section 15). It is a drop-in for release 1.2 and changes nothing at the ports.
For the chip it adds 20 clock gates to the hand-off netlist (section 2.3),
clocks a macro in capture only where its enable is set (section 9.4) and
lowers the power (section 8). Its fabric clock arrivals are later than
release 1.2's (section 3.2).

Release 1.4 gates the flop queues' per-entry writes through 325 clock gates
in the RTL, so that 5,754 bits lose their hold form, and takes a die derived
at 53% starting utilization: 273.942 x 171.180 um (46,893 um2), against
release 1.3's 280.584 x 175.770 um. For the chip it changes the following:

* The LEF and the pin positions. Every pin keeps its side, layer and place in
  the order along its side (``flow/check_pin_order.tcl`` passes against
  release 1.3's committed order); only the coordinates move with the edges.
* The clock arrivals inside the block (section 3.2) and therefore the
  reference pins of the port budgets (section 4.1). The budgets themselves
  are unchanged.
* 325 more clock gates in the hand-off netlist (section 2.3), whose test
  enables take ``scan_en`` like the others (section 9.2).
* The power (section 8), and the scan chains' contents (section 9.3), whose
  count and longest length are unchanged.

Against rel-b, release 1.4's earlier layout on the same outline (not
signed off, the README at commit ``4f02344``), the release layout rel-c
changes for the chip: the hand-off netlist, which has 512 fewer flops (the
read-return copies, the specification, section 16.5.1) and 3,844 fewer
cells; the scan chains' contents and lengths (longest 555, section 9.3);
the clock arrivals, the core's about 12 ps later (mean 319.4 ps in func at
SS against 307.7 ps, section 3.2), and with them the reference pins of the
port budgets (section 4.1); and the power (section 8). The LEF, the pins,
the ports and the behaviour at the ports are rel-b's.

The block presents itself to the chip as below (run rel-c).

==================  ===========================================================
Item                Value
==================  ===========================================================
Outline             273.942 x 171.180 um
Signal pins         368 north and 1,312 south on M5, 178 west on M4, none east
Routing blockage    The whole outline on M1 to M9
Supply pins         ``VDD`` and ``VSS``, as M9 straps across the outline
Parameters          ``CONTEXT_DEPTH`` 2 and ``RING_NODE`` 8'h54, fixed in the
                    netlist and the layout
==================  ===========================================================

--------
2 Views
--------

2.1 Files
~~~~~~~~~

The views are built from the final database by ``make views``, which a plain
``make`` also runs, into ``build/flow/views``. The abstract, timing models,
constraints, pin order and insertion summary start with a line that marks them
as generated. The files are listed below with the corner and the mode that
each one holds.

=====================  ========  =============  ===============================
File                   Corner    Mode           Content
=====================  ========  =============  ===============================
``tfe.gds``            all       all            Layout with the kit's cell
                                                layouts. Macros are abstracts,
                                                because the kit has no layout.
``tfe.v``              none      all            Netlist without fill, decap and
                                                tap cells
``tfe.lef``            none      all            Outline, pins and blockages
``tfe.spef``           RC rules  all            One extraction, as the kit has
                                                one set of RC rules
``tfe_SS.lib``         SS        func           Timing model on ``tfe.spef``
``tfe_TT.lib``         TT        func           As ``tfe_SS.lib``
``tfe_FF.lib``         FF        func           As ``tfe_SS.lib``
``tfe_func.sdc``       SS        func           Flat constraints (section 4.1)
``tfe_shift.sdc``      SS        shift          As ``tfe_func.sdc``
``tfe_capture.sdc``    SS        capture        As ``tfe_func.sdc``
``tfe.pins.txt``       none      all            Pins by edge, in order, with
                                                layer and position
``tfe.insertion.txt``  SS, FF    func, capture  Summary per domain, with the
                                                macro clock pins (section 3.2)
``tfe.insertion.tsv``  SS, FF    func, capture  Arrival at each core and fabric
                                                flop and macro clock pin
``MANIFEST.txt``       none      none           Size, source stage, corner and
                                                mode of each file, and commit
=====================  ========  =============  ===============================

Each timing model is written in a separate session, because with several
corners loaded a fast model takes the slow clock-to-output. The functional
constraints are read for it without driving cells, to avoid counting the
chip's drivers twice. The models cover functional mode only, and they keep the
clock-to-output arcs of ``scan_out`` (section 4.3). ``tfe.insertion.tsv``
holds one sink a line, in the tab-separated columns ``mode``, ``corner``,
``domain``, ``kind`` (``flop`` for an ungated flop, ``gated`` for one behind a
register gate, ``macro`` for a macro clock pin), ``pin`` and ``arrival_ps``.

The kit's macro views are typical only (the specification, section 3). Timing
takes them with a derate of 10%, so the macro paths inside the timing models
are estimates at all three corners, as are the power and IR-drop figures of
section 8.

2.2 Committed copies
~~~~~~~~~~~~~~~~~~~~

The small text views are also committed in the folder ``views/`` of the
repository: ``tfe_func.sdc``, ``tfe_shift.sdc``, ``tfe_capture.sdc``,
``tfe.pins.txt``, ``tfe.lef`` and ``tfe.insertion.txt``. The sign-off
configuration proves them equal to the views just built, so the committed
copies are those of the layout that was signed off. Those of release 1.6's
layout are in ``views/release-1.6/``, and its ``tfe_shift.sdc`` also holds
``fab_rst_n`` high (section 9.1). The GDS, netlist, SPEF and Liberty views are
built and not committed.

2.3 Macro clock gates
~~~~~~~~~~~~~~~~~~~~~

From release 1.3 the netlist ``tfe.v`` holds a clock gate ahead of each macro
clock pin, 20 instances of ``ICGx8DC_ASAP7_75t_SL`` with the names below. Each
gate drives its macro pin alone and stands in the clock tree in place of the
pin's last buffer, and the macro pin stays the sink that the insertion views
report.

=========================================================  ========  ============
Instances                                                  Pin       Clock
=========================================================  ========  ============
``pipe[0..7].u_buffer.u_sram.u_clock_gate.u_icg``          ``clk``   ``core_clk``
``u_offset_table.g_bank[0..3].u_sram.u_clock_gate.u_icg``  ``clk``   ``core_clk``
``u_read_fifo.u_sram_{low,high}.u_read_gate.u_icg``        ``rclk``  ``core_clk``
``u_canvas_buffer.u_sram_{low,high}.u_write_gate.u_icg``   ``wclk``  ``core_clk``
``u_read_fifo.u_sram_{low,high}.u_write_gate.u_icg``       ``wclk``  ``fab_clk``
``u_canvas_buffer.u_sram_{low,high}.u_read_gate.u_icg``    ``rclk``  ``fab_clk``
=========================================================  ========  ============

The gates and their enables lie inside the block, and the Liberty views stay
timing models of functional mode, unchanged in kind.

From release 1.4 the netlist also holds the 325 gates of the flop queues,
``ICGx4_ASAP7_75t_SL`` instances named ``*.u_load_gate.u_icg``,
``*.u_head_gate.u_icg``, ``*.u_tail_gate.u_icg`` and ``*.u_out_gate.u_icg``
in the dispatcher, the reassembly, the AXI4 read and write masters, the ring
node and the scoreboard (the specification, section 16.1), beside the 572
gates that synthesis inferred. None of them is copied or split. Their test
enables take ``scan_en`` and their enables lie inside the block, so the chip
sees them only in the netlist.

---------
3 Clocks
---------

3.1 Clock pins
~~~~~~~~~~~~~~

The four clock pins enter at mid-height of the west edge. ``core_clk``,
``fab_clk`` and ``ring_clk`` are asynchronous to each other, and ``scan_clk``
is the tester's clock. Each clock is created on its pin with the period and the
setup and hold uncertainty below (the specification, section 4.1).

============  ========  =====  =====  ==================  =====================
Pin           Period    Setup  Hold   Through             Sinks
============  ========  =====  =====  ==================  =====================
``core_clk``  1.176 ns  35 ps  8 ps   ``u_core_clock``    Core flops, 16 macro
                                                          clock pins
``fab_clk``   1.000 ns  30 ps  8 ps   ``u_fabric_clock``  Fabric flops, 4 macro
                                                          clock pins
``ring_clk``  10 ns     35 ps  8 ps   ``u_ring_clock``    Ring flops in func
``scan_clk``  10 ns     35 ps  8 ps   Scan gates,         All flops in shift,
                                      ``u_ring_clock``    ring flops in capture
============  ========  =====  =====  ==================  =====================

3.2 Insertion delay
~~~~~~~~~~~~~~~~~~~

Insertion delay from each fast clock's pin to every flop and macro clock pin is
limited to 350 ps at SS, and skew to 80 ps (the specification, section 10).
The report of the layout of record gives the arrivals below in ps, on
extracted wires with the derates of the constraints, the latest arrival of
each sink at SS and the earliest at FF.

=======  =======  ======  =======  =====  ====  =============================
Domain   Mode     Corner  Run      Mean   Skew  Earliest to latest
=======  =======  ======  =======  =====  ====  =============================
core     func     SS      rel-c    319.4  41.0  296.4 to 337.4
core     capture  SS      rel-c    324.9  38.7  301.8 to 340.5
fabric   func     SS      rel-c    274.4  33.5  251.3 to 284.8
fabric   capture  SS      rel-c    278.3  33.5  255.2 to 288.7
core     func     FF      rel-c    179.3  26.0  165.9 to 191.8
core     capture  FF      rel-c    181.2  24.5  167.8 to 192.3
fabric   func     FF      rel-c    157.2  20.5  145.0 to 165.5
fabric   capture  FF      rel-c    158.3  20.5  146.1 to 166.6
limit    all      SS, FF                    80  350 latest
=======  =======  ======  =======  =====  ====  =============================

The pipes' link registers sit at the end of chip clock trees of about 350 ps.
The port budgets count from the clock arrival at one register of this block
near the mean of its domain (section 4.1). The chip's clock owner therefore
balances the pipes' link registers, and the NoC port's, against that arrival,
with the latest arrivals at SS for setup and the earliest at FF for hold. A
difference between the two arrivals comes out of the port's budget.
``tfe.insertion.tsv`` gives the arrival at each link flop of the block.

Against release 1.3 (run macro-a: core 275.3 to 324.3 ps in func at SS,
fabric 262.3 to 290.8 ps), the core's latest sink arrives 0.1 ps earlier and
its earliest 5.0 ps later, and the fabric's span widens to 36.3 ps. After the
tree is built, the flow resizes tree buffers above the latest sinks
(the specification, section 16.8), which is why the core's spread is
narrower than release 1.3's. The chip's clock owner must take the arrivals
of release 1.4 from its own insertion views.

Release 1.6 (layout eco-h, the ECO on rel-c) keeps the core tree and hangs
153 new fabric flops and ten new gates on the fabric's leaves. Its
arrivals, from its own insertion view, are given below in ps; the core's
figures move by the rerouted wires beside the change alone.

=======  =======  ======  =======  =====  ====  =============================
Domain   Mode     Corner  Run      Mean   Skew  Earliest to latest
=======  =======  ======  =======  =====  ====  =============================
core     func     SS      eco-h    319.6  41.1  296.4 to 337.4
core     capture  SS      eco-h    325.1  39.1  301.8 to 340.9
fabric   func     SS      eco-h    279.3  51.7  251.8 to 303.5
fabric   capture  SS      eco-h    283.2  51.7  255.8 to 307.4
core     func     FF      eco-h    179.4  26.0  165.8 to 191.8
core     capture  FF      eco-h    181.3  24.5  167.8 to 192.3
fabric   func     FF      eco-h    160.0  30.2  145.2 to 175.4
fabric   capture  FF      eco-h    161.1  30.2  146.3 to 176.5
limit    all      SS, FF                    80  350 latest
=======  =======  ======  =======  =====  ====  =============================

The fabric's mean arrival rises by 4.9 ps at SS, and the reference pin of
the AXI ports' budgets in release 1.6's SDC views moves with it, so the NoC
port's arrival must be balanced against release 1.6's views, not release
1.4's.

--------------
4 Constraints
--------------

4.1 Port budgets
~~~~~~~~~~~~~~~~

The budget of a port is the part of its clock period that lies outside the
block, given as its maximum input or output delay. The minimum delay is 0.
All inputs are driven by a ``BUFx4_ASAP7_75t_R``, and the outputs drive the
loads below. In shift all ports are timed on ``scan_clk``.

=========  ============================  ============  ======  ====  ==========
Interface  Ports                         Clock         Budget  Load  Shift
=========  ============================  ============  ======  ====  ==========
Pipes      ``pipe_*``                    ``core_clk``  470 ps  4 fF  4 ns, 4 fF
AXI4       ``axi_*``                     ``fab_clk``   550 ps  8 fF  4 ns, 4 fF
Ring       ``ring_in_*``,                ``ring_clk``  5 ns    8 fF  4 ns, 4 fF
           ``ring_out_*``, ``ring_irq``  (func),
                                         ``scan_clk``
                                         (capture)
Scan       ``scan_in``, ``scan_out``,    ``scan_clk``  4 ns    8 fF  4 ns, 8 fF
           ``scan_en``, ``scan_mode``
=========  ============================  ============  ======  ====  ==========

The budgets are placed at the mean clock arrival of the registers by
``at_mean_arrival``, a procedure of the sign-off tool. Once the clock tree is
built, it picks for each clock the register whose clock arrival lies nearest
the mean, leaving out macros and clock cells, and the budgets count from that
register's clock pin (``-reference_pin``). The flat SDC of each mode is
written from the final database at SS with the extracted parasitics, so it
names these pins, and they move with each new layout. In run rel-c the
functional budgets of ``core_clk`` count from
``u_dispatch.g_pipe[7].queue_data[128]$_DFF_P_/CLK`` and those of
``fab_clk`` from ``u_read_fifo.wr_gray_q[7]$_DFFE_PP_/CLK``, for
example. The reset
pins take an input delay of 0 at their domain's clock, or at ``scan_clk``
where that clock is off, so that their bound is timed.

4.2 Exceptions
~~~~~~~~~~~~~~

The exceptions of the sign-off constraints are listed below with their
reasons. A crossing bound is a maximum delay of 1 ns, the fabric period, that
ignores clock latency, and its hold check is cut. No multicycle path is used.
No clock groups are used either, because they would remove the crossings'
bounds (the specification, section 6).

==============================  =======  ======================================
Exception                       Modes    Reason
==============================  =======  ======================================
``scan_mode`` 0, ``scan_en`` 0  func     Each domain's clock, scan off
``scan_mode`` 1, ``scan_en`` 1  shift    ``scan_clk`` to all domains through
                                         the controllers' scan gates
``core_clk`` 0, ``fab_clk`` 0   shift    Shift times ``scan_clk`` alone, and
                                         the controllers' flops on these
                                         clocks are timed in the other modes
``scan_mode`` 1, ``scan_en`` 0  capture  Pulse pairs to the core and fabric,
                                         ``scan_clk`` to the ring
Arcs CLK to SI of the scan      func,    The timer does not apply the
flops disabled                  capture  library's SE condition to SI checks
False path to ``scan_out``      func,    The chains unload in shift alone
                                capture
Bound, core and fabric clocks   func,    Gray pointers, qualified words, flush
both ways                       capture  handshakes and error toggles
Bound, core and ring clocks     func     Start, status and flush handshakes,
both ways                                captured configuration
Bound, core and scan clocks     capture  The ring runs on ``scan_clk``, and
both ways                                the core controller's trigger
Bound, scan to fabric clock,    func,    Trigger toggles into the controllers'
and to core clock in func       capture  synchronizers
Bound from the reset pins       all      Asynchronous pins, each into its
                                         synchronizer, and in release 1.6
                                         ``fab_rst_n`` through its gate to
                                         the three AXI valids. This bound
                                         counts clock latency
==============================  =======  ======================================

Cells and nets take derates of 5%, early and late, and the macros 10%. The
constraints of placement, clock tree and repair are not part of the views.
They raise the ring's hold uncertainty to 23 ps, because in capture the ring's
longer ``scan_clk`` path takes about 12 ps more of the early derate, and they
make the functional clocks and ``scan_clk`` physically exclusive, so that hold
repair also covers the shift paths.

4.3 Constraints on the chip's side
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The chip must constrain the items below.

* The four clocks are asynchronous to each other. The block bounds the
  crossings inside it, and no port path crosses a domain.
* Clock jitter at the pins must fit within the uncertainty of section 3.1.
* The outside part of each port path meets its budget, counted from the
  reference pin of section 4.1, with a minimum delay of at least 0. Inputs are
  driven at least as strongly as by a ``BUFx4_ASAP7_75t_R`` and outputs carry
  at most the loads of section 4.1, or the chip times the ports again with the
  timing models.
* The reset nets are timed as asynchronous. The models show a setup check from
  each reset pin to its domain's clock, which comes from the block's internal
  bound of 1 ns. The chip meets the minimum lengths of section 5 instead.
* ``scan_out`` is cut in functional mode at the top, because the models keep
  its clock-to-output arcs.
* Shift and capture are timed at the top with the scan budgets of section 4.1,
  because the timing models cover functional mode only.

---------
5 Resets
---------

Each reset pin is asynchronous and active low, and resets one domain through
its synchronizer and flush handshake. A pin must stay low for four cycles of
its domain's clock, and a shorter pulse is either ignored or taken as a full
reset. The pins and their minimum low times are listed below.

==============  ======  ========  =============================================
Pin             Domain  Minimum   Also resets
==============  ======  ========  =============================================
``core_rst_n``  core    4.71 ns   The eight decode pipes, through the chip
``fab_rst_n``   fabric  4.0 ns    The NoC end of the AXI4 port, as ARESETn
``ring_rst_n``  ring    40 ns
==============  ======  ========  =============================================

``core_rst_n`` must also reset the pipes, because the core cannot end their
payloads or take their pixels while it is held. ``fab_rst_n`` is the ARESETn
of the NoC port and resets both of its ends, so no AXI4 transaction outlives
it. A reset of the fabric alone aborts a running job and loses the canvas beats
that have not crossed. A reset of the core alone drains the reads and writes
still owed and aborts the job, and a table load that it cuts must be run
again. R beats and B responses taken in that drain set no error bit. A reset of
the ring alone clears the registers while a running job continues. The full
effects are given in the specification, section 5.2, and the hold times and
refused starts around a reset in section 5.3.

-----------------
6 Register Ring
-----------------

The block is one node of the chip's register ring, clocked by ``ring_clk``.
The packet format is given in the interface description, section 3, and the
register map in the interface description, section 4. A request whose
``addr[15:8]`` equals the node ID is executed. The ID is the parameter
``RING_NODE`` of the ring node, 8'h54, and it is fixed in the netlist and the
layout. The chip's ring owner must therefore give this block the ID 8'h54, and
another ID needs a new build of the block.

The ring ports carry a ready signal in each direction. Both must be agreed
with the chip's ring owner and honoured by both neighbours.

* ``ring_in_ready`` (output) shows the upstream node that a packet can be
  taken. It falls while the node's two-entry skid buffer is full and stays low
  while the ring domain is held in reset.
* ``ring_out_ready`` (input) shows the node that the downstream node can take
  a packet.

``ring_irq`` is a level driven from a flop.

--------------
7 AXI4 Ports
--------------

7.1 Tied fields
~~~~~~~~~~~~~~~

The AXI4 fields that are constant in this block are not ports. The chip ties
them to the values below.

===================================  ==========  ==============================
Field                                Value       Meaning
===================================  ==========  ==============================
ARSIZE, AWSIZE                       3'b100      16 bytes
ARBURST, AWBURST                     2'b01       INCR
ARID, AWID                           0           One ID, responses in order
WSTRB                                16'hFFFF    All bytes written
ARCACHE, AWCACHE                     4'b0011     Normal, non-cacheable,
                                                 bufferable
ARPROT, AWPROT                       3'b000      Data, secure, unprivileged
ARLOCK, AWLOCK                       0           Normal access
ARQOS, AWQOS                         4'b0000     No priority
ARREGION, AWREGION, where present    4'b0000     One region
===================================  ==========  ==============================

A few ports are constant as well and are connected as usual. ``axi_araddr[3:0]``
and ``axi_awaddr[3:0]`` are 0, and ``axi_arlen[7:4]`` and ``axi_awlen[7:3]`` are
0.

7.2 Reads
~~~~~~~~~

All reads use ID 0, and the block expects R beats in AR order with
``axi_rlast`` on the last beat of each burst. A burst has at most 16 beats and
does not cross a 4 KiB boundary, and up to 64 bursts can be outstanding. Full
rate needs the memory to return one beat per fabric cycle within the supported
read latency of 750 core cycles (882 ns), counted from the AR handshake to the
first R beat. This figure holds for the workload's tiles at depth 2, and its
derivation is given in the specification, section 7.2. Above it the rate
falls, and no data is lost or reordered. An R beat with SLVERR or DECERR sets
READ_ERROR and is used as it came.

7.3 Writes
~~~~~~~~~~

Canvas writes are INCR bursts of 1 to 8 beats with ID 0 and all strobes set
(release 1.1 wrote single beats). A burst stays in one canvas row and one
128-byte-aligned window, so a canvas whose base, tile row length and pitch are
multiples of 128 bytes is written in bursts of 8 beats, one AW for 128 bytes.
Rows of 16 bytes still give one AW a beat, at up to 0.85 AWs per fabric cycle.
The write master offers an AW only once the burst's beats are all in the
block, sends W beats in AW order without interleaving, and can offer up to two
AWs ahead of their W beats, so the NoC may take AW and W in either order. Up
to 64 bursts are outstanding in release 1.4, and up to 128 from release 1.5.
The block expects one B response a burst in AW order, and a B response with
SLVERR or DECERR sets WRITE_ERROR.

A chip that takes release 1.5 must let the NoC accept 128 writes in flight, or
have it lower ``axi_awready`` while it can take no more. A NoC built for
release 1.4's 64 that keeps ``axi_awready`` high past its own limit loses a B,
and the viewport and the next core reset then hang. A NoC that accepts N
writes carries about min(N, 128) bursts per B latency. The specification,
section 14.3.1, gives the rates against B latency and tile height in a table.

A write stall of the NoC (``axi_awready`` and ``axi_wready`` low) is absorbed
in the canvas buffer's eight 16-entry regions and the 16-entry descriptor
queue before the pipes' pixel links stall: at least 56 canvas beats from the
worst cycle of a stream of full bursts, 128 from an empty buffer, and 16
bursts when bursts are short (the specification, section 14.6, gives the
rule, and the release record the measured figures). On ``core_rst_n`` alone
the port sends the W beats of every AW already offered and takes every B
before the core's flush completes.

---------
8 Power
---------

The block has one supply pair, ``VDD`` and ``VSS``, brought out as M9 straps
across the outline. Static IR drop is limited to 3% of the supply on each rail
at SS (the specification, section 9). The analysis assumes bumps 16 um square
at a 50 um pitch standing directly on these straps, with the VSS bumps offset
by half a pitch in both directions. A bump feeds each M9 strap of its rail
under it at points 4 um apart. The bump centres, from the block's origin, are
given below, and the sign-off configuration lists each feed point.

======  ==============================  ==========  ===========
Rail    Bump centres (um)               Bumps       Feed points
======  ==============================  ==========  ===========
VDD     x = 25 + 50i, y = 25 + 50j      24 (6 x 4)  176
VSS     x = 50 + 50i, y = 50 + 50j      15 (5 x 3)  150
======  ==============================  ==========  ===========

The figures add a fixed power to the Liberty power of each macro, 3 mW for
each 256x128, 2 mW for each 128x64 and 1.5 mW for each 256x32 macro. They are
listed below for the layout of record, and they are estimates because they
rest on these powers and on the macros' typical-only views.

============================  ========  =====  ========
Figure                        Value     Limit  Run
============================  ========  =====  ========
Static IR drop, worst rail    1.45%     3%     rel-c
Power on the workload, SS     69.9 mW          rel-c
Registers and clock network   9.6 mW           rel-c
============================  ========  =====  ========

The whole 3% limit is given to this block, because the bumps stand on its M9
straps. If the chip's grid adds drop between the bumps and the block, the limit
must be shared out between the two levels.

Release 1.3 gates each macro clock pin in the cycles in which its macro port is
idle. The kit's typical macro views charge 1.345 pJ at every clock edge whether
or not the macro is enabled, and in run burst-c the 20 pins drew 47.36 mW of
the 106.39 mW on the workload. At the access shares of that run the gates save
about 30.3 mW, and the goal of release 1.3 is at most 80.0 mW on the workload
(the specification, section 15.7). The saving rests on the typical-only macro
views and is an estimate. A production memory that gates its own clock on its
enable would return less. The power of release 1.3 on the workload is
76.08 mW (run macro-a), of which the macro clock pins draw 17.06 mW.

Release 1.4 gates the flop queues' per-entry writes. On the workload its
layout rel-c draws 69.91 mW: macros 57.28 mW, sequential 4.49 mW, clock
network 5.09 mW and combinational 3.05 mW (leakage 3.33 mW of the total),
against 57.28, 9.21, 6.02 and 3.57 mW in release 1.3 and 70.93 mW in rel-b.
Registers and clock network draw 9.58 mW against 15.23 mW in release 1.3.

---------
9 Test
---------

9.1 Modes
~~~~~~~~~

The three modes are set by ``scan_mode`` and ``scan_en``, which are static
within a mode. They are listed below with the clocks that reach the sinks (the
specification, section 4.2).

=======  =========  =======  ================================  ============
Mode     scan_mode  scan_en  Core and fabric sinks             Ring sinks
=======  =========  =======  ================================  ============
func     0          0        Their domain clock                ``ring_clk``
shift    1          1        ``scan_clk``                      ``scan_clk``
capture  1          0        Two pulses of the domain clock    ``scan_clk``
                             per trigger
=======  =========  =======  ================================  ============

The tester holds the three reset pins high in shift and capture, because the
reset synchronizers are scan flops in these modes. From release 1.6
``fab_rst_n`` also gates the three AXI valids, and release 1.6's shift
constraints hold it high by case analysis. ``core_clk`` and
``fab_clk`` must run at their functional rate in capture from before
``scan_en`` falls, because the controllers' sequencers run on them and cut the
pulse pairs from them.

9.2 Capture protocol
~~~~~~~~~~~~~~~~~~~~

A capture cycle runs as follows (the specification, section 4.3).

1. ``scan_en`` falls after the last shift edge.
2. One rising edge of ``scan_clk`` with ``scan_en`` low is the trigger. The
   ring flops capture on this edge.
3. Each controller gives two pulses of its domain clock, which end within 8 of
   its cycles after the trigger edge (9.4 ns on the core, 8.0 ns on the
   fabric). ``scan_en`` must stay low until both pairs have ended.
4. The tester holds ``scan_clk`` low for one period after the trigger and
   raises ``scan_en`` within that period. A rise of ``scan_en`` during a pair
   ends the pair at once, without a clipped pulse.

``scan_en`` changes at most 4 ns after a rising edge of ``scan_clk``, which is
its port budget, and must reach each scan flop and both controllers' scan
gates before the next rising edge. The scan-enable tree therefore has a window
of 6 ns. The scan-enable check (``make scan-enable``) times it at SS on the
final layout. In run rel-c the latest of the 17,268 SE pins settled 1.71 ns
after the port, the test enables of the 572 register clock gates that
synthesis inferred 1.39 ns after it, those of the 325 queue gates 1.69 ns
after it, those of the 20 macro clock gates 1.09 ns after it and the
controllers' scan gates 0.76 ns after it, with 4.15 ns of slack.

9.3 Scan chains
~~~~~~~~~~~~~~~

All flops but those of the two clock controllers are scan flops, stitched into
32 chains that are split by domain. Chain i takes ``scan_in[i]`` and drives
``scan_out[i]``, and all chains shift on ``scan_clk``. The chains of the layout
of record hold the flops below (run rel-c), against a limit of 600 flops a
chain. Their order follows the new placement; release 1.4 removed 512 core
flops (the read-return copies, the specification, section 16.5.1).

========  ======  ===============  ============
Chains    Domain  Flops per chain  Flops in all
========  ======  ===============  ============
0 to 27   core    554 or 555       15,528
28 to 30  fabric  422 or 423       1,268
31        ring    472              472
========  ======  ===============  ============

A full load takes 555 cycles of ``scan_clk`` (5.55 us). No chain mixes
domains, and no chain ends on the first stage of a synchronizer.

The 16 controller flops are left off the chains. Each controller has eight,
the trigger toggle, the two flops of each of its two synchronizers, and three
sequencer flops. They make the test clocks, and scanning them would let shift
data change the clock that shifts it. Shift clears the toggle and holds the
sequencer idle, so they reach a known state in the first shift cycles.

9.4 Macro clocks in test
~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.3 changes nothing at the ports in test. In shift every ``scan_clk``
edge reaches the macros, as before. In capture the functional enables decide,
so a macro is clocked in a capture pulse only if its enable is set in that
cycle. ``scan_en`` also reaches the test enables of the 20 macro clock gates,
within the window of section 9.2.

No macro is on a chain, and shift writes the macros with random data. The
logic that feeds only the macros, the macro gates' enables among it, is
therefore not tested by scan (the specification, section 11), and the chip's
fault coverage cannot count it.

---------------
10 Open Items
---------------

Two items stand open at sign-off, as listed below. The canvas absorption item
of release 1.1 is closed by the bursts of release 1.2 (section 7.3).

==================  ============================================================
Item                Status
==================  ============================================================
Cell count          58,771 cells at synthesis in release 1.2 (57,395 in release
                    1.1, 71,655 in release 1.0), at ``CONTEXT_DEPTH`` 2, the
                    smallest depth, against about 50,000 in the requirements,
                    18% over. The flop FIFOs' per-entry writes, which synthesis
                    does not gate, hold most of the rest.
Utilization         Release 1.2 starts at 51.13% of the frozen outline, not
                    53%. The outline is kept, so the block stays a drop-in.
==================  ============================================================
