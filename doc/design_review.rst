===================================
tfe Tile Front End: Design Review
===================================

-----------------------------
1 Review of the Architecture
-----------------------------

Before any design work the architecture plan was reviewed from the
requirements and the plan alone, by reviewers who had no part in it. They
worked concrete cases through the plan step by step, recomputed its budgets,
and reported only faults that they could show with a failing case. Each finding
was checked against the plan and the kit, and the plan was fixed before the
specification was written. The table names, for each finding, the test or run
that covers it, and the results are recorded with the runs.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A viewport of 60 tiles is read in 16-beat list bursts. The second burst
       brings entries that no context can take, because all 32 contexts are
       full. Its beats sit at the head of the read-return FIFO with the
       payloads of the first tiles behind them, and the viewport deadlocks.
     - high
     - List and size-table bursts of at most four beats, each issued only when
       the parser's eight-beat list buffer or the offset table's size intake has
       room for it, reserved at issue. The pop never waits on a destination.
     - ``tfe_tb`` runs with more than 8 x ``CONTEXT_DEPTH`` tiles at depth 2
       and with 1,024 tiles, both completing
   * - R2
     - Three tiles stored back to back, the first of 1,000 bytes and the
       second of 500, start at bytes 0, 1,000 and 1,500. Offsets rounded to 16
       bytes fetch the second tile from byte 1,008.
     - high
     - Exact byte offsets. Reads start at the beat that holds the first byte,
       and the dispatcher's lane-select stage aligns the bytes with one carried
       lane per pipe.
     - ``tfe_tb`` run with random sizes from 1 byte to 64 KiB packed at every
       start alignment 0 to 15, payloads compared with the model
   * - R3
     - The Gray pointer round trip is about 5.6 to 6.6 core cycles, so a
       four-entry AW descriptor FIFO allows at most 0.71 canvas beat per cycle.
     - medium
     - A 16-entry AW descriptor FIFO, derived from the round trip
       (Specification, section 7.1).
     - ``tfe_tb run workload``, ``canvas_beats_per_cycle`` of 1.0
   * - R4
     - The kit's RAM models OR each write into the old word and give X when
       idle. Pipe 0's buffer wraps after 256 beats and reads 0x0F OR 0xF0.
     - medium (simulation only)
     - Project models of all three macros that write plainly and change their
       output only on a read. The design captures read data in the cycle after
       the read.
     - ``tfe_tb run workload``, which wraps every pipe buffer several times.
       Gate-level runs use the same models
   * - R5
     - With a falling-edge select flop on each side of the controller, the
       trigger edge clocked the sinks while the scan side was still selected,
       the fast pulses came before the fast side was selected, and a select
       flop on the gated clock never released. The first capture after shift
       got no fast pulse and the unload could hang.
     - high
     - Selection by the static ``scan_mode`` alone. In the test modes the
       output is the OR of ``scan_clk`` gated by ``scan_en`` and the
       free-running clock gated by the sequencer, which runs on the
       free-running clock.
     - Controller testbench: exactly two full-rate pulses per trigger with
       ``scan_en`` falling and rising at every phase, a trigger during a pulse
       pair, and no clipped pulse
   * - R6
     - ``fab_rst_n`` arrives five beats into a 16-beat read, with an AW
       accepted and its W still queued. After release the leftover R beats
       arrive with no reserved room, and the NoC pairs the next W with the
       orphaned AW.
     - high
     - ``fab_rst_n`` is the AXI interface reset of both ends, and the core
       drops its outstanding reads. AW and W of a beat are issued together. On
       a core reset alone the fabric drains R and B before it acknowledges.
     - ``tfe_tb`` reset runs: each reset alone in mid-traffic with reads and
       writes in flight, then a full viewport compared with the model
   * - R7
     - The AW FIFO stands at pointer 5 when ``core_rst_n`` alone sends the
       write pointer to 0. The fabric sees it before it freezes and issues
       stale descriptors 5, 6 and 7, and a three-bit Gray jump can be caught as
       a pointer that never existed.
     - high
     - Shared FIFO pointers are off the domain resets. Flush request, freeze
       and acknowledgement come first, and both pointers clear after the
       acknowledgement.
     - ``tfe_tb`` reset runs: each reset alone asserted in every cycle of a
       crossing transfer, at minimum length, from a random start state
   * - R8
     - ``ring_rst_n`` alone clears the start toggle. The core sees a change and
       starts a viewport from address 0 with the reset configuration.
     - high
     - A side ignores a peer's toggle while the peer is in reset or flushing,
       and loads its last-seen copy on leaving reset. The start itself later
       became a four-phase handshake (section 2, case 4).
     - ``tfe_tb`` reset runs: ring reset alone and core reset alone during and
       after a viewport, with no start and no status change that software did
       not cause
   * - R9
     - Asynchronous clock groups cut all paths between the clocks. The Gray
       pointers' maximum delay then no longer binds, and sign-off's constrained
       check fails in func and capture.
     - high
     - No asynchronous groups. Every crossing, ``scan_clk`` into the trigger
       synchronizers included, keeps ``set_max_delay -ignore_clock_latency``
       of 1.0 ns and ``set_false_path -hold``.
     - ``signoff --early`` in every mode, then the full sign-off
   * - R10
     - Four pairs of buffers with 28 um channels take 245.8 um of a 249 um
       outline. No room is left for a west column or halos, and buffer 0
       covers the clock pins' mid-height.
     - high
     - A west column, macro halos, and channel widths derived from the outline
       and checked at ``CONTEXT_DEPTH`` 2 and 6 (Specification, section 8.3).
     - Floorplan check at the first synthesis's outline
   * - R11
     - A clock gate (about 55 ps) and a switch (about 57 ps) in LVT at SS,
       ahead of a tree of about 300 ps, give 410 ps against the limit of
       350 ps.
     - high
     - SLVT controller cells and tree buffers, a trunk on M6 and M7, and
       budgets of 90 ps for the controller and 240 ps for the tree, measured on
       a trial placement before the outline is locked.
     - Insertion delay report on the first clock tree
   * - R12
     - The plan gave no feed model. Macro power alone is about 2.2 W/mm2 (about
       87 mW for the 16 macros, an estimate on typical-only views), and single
       feed points at a 50 um bump pitch scale to about 3.8% drop against 3%.
     - medium
     - 16 um pads at a 50 um pitch per rail, with feed points spread along the
       M9 straps under each pad and given to sign-off as the grid's power
       sources. The drop is run on the first placed database.
     - Sign-off ``ir`` on the first routed database, at SS

-----------------------------------
2 Second Review of the Architecture
-----------------------------------

A second review of the fixed plan found the five cases below by reading the
plan. Nothing was run at that time. The specification differs from the plan
where these fixes changed it, and each case is covered by the reset runs of the
``tfe_tb`` testbench.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - ``fab_rst_n`` alone arrives while pipe 3 has taken 40 bytes of a
       200-byte payload. The abort drops the context and the pipe waits forever
       for the rest of its payload. Pixels that it still owes for earlier
       tokens come back after the core has forgotten them and land in the next
       viewport's tiles.
     - high
     - An abort ends every started payload with a ``last`` beat of one zero
       byte, and takes and drops pixels through one pixel ``last`` for each
       token taken, before it takes a new start. ``core_rst_n`` also resets
       the pipes, as an integration rule.
     - ``tfe_tb`` reset runs: fabric reset alone during a payload and during
       pixel return on every pipe, then a full viewport compared with the model
   * - 2
     - A STATUS read in the first ring cycles after START_VIEWPORT returns the
       previous viewport's CANVAS_COMPLETE of 1, because the core's level has
       not yet crossed. Software that polls for completion stops at once and
       reads a canvas still being written.
     - high
     - On accepting a start the node clears its visible CANVAS_COMPLETE and
       DONE_COUNT, and ignores the core's levels until the core has
       acknowledged that start. TABLE_DONE is handled the same way.
     - ``tfe_tb`` reset runs: a STATUS read in the first ring cycle after each
       start, before and after each reset
   * - 3
     - With read-return FIFO room reserved at issue, no more than 128 beats can
       be in flight. A read latency above about 135 ns (116 core cycles) then
       holds the gather below one beat per core cycle.
     - medium
     - Only destination room is reserved. ``axi_rready`` falls while the FIFO
       is full, and the request-order queue of 64 bursts is sized for the
       supported read latency (Specification, section 7.2). The parser's list
       buffer holds two four-beat bursts.
     - ``tfe_tb`` run long_latency: the workload's traffic at the supported
       read latency of 750 core cycles must keep 0.98 gather beats per core
       cycle; the reset runs with the read-return FIFO full and
       ``axi_rready`` low
   * - 4
     - With the toggle rule of R8, a START_VIEWPORT written while
       ``core_rst_n`` is low flips the start toggle. The core, leaving reset,
       loads the flipped toggle as its last-seen copy, the start is lost, and
       VIEWPORT_BUSY stays set in the node for good. A ring reset during a
       count transfer likewise leaves the count handshake waiting for an
       acknowledgement that the reset has cleared.
     - high
     - The start is a four-phase request and acknowledge, held pending in the
       ring node. A core reset drops a pending start with ABORTED, starts are
       refused while the core is held, and the status and count handshakes
       restart after a ring reset.
     - ``tfe_tb`` reset runs: a start written before, during and right after a
       core reset, and a ring reset during a count transfer
   * - 5
     - The ring had valid but no ready. A packet that reached the node while
       its reset was held was lost, and software waited for a response that
       never came.
     - high
     - Ready in both directions (``ring_in_ready`` out, ``ring_out_ready``
       in), a two-entry skid buffer in the node, and ``ring_in_ready`` low
       until the node has left its synchronized reset. The added ports are to
       be agreed with the chip's ring owner.
     - ``tfe_tb`` reset runs: ring reset alone with ring traffic in flight and
       ``ring_out_ready`` stalls, with each request that the node took
       answered once
