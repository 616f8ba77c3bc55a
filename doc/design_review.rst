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

-----------------------------------------------
3 Review of Release 1.1 (Register Clock Gating)
-----------------------------------------------

The plan's change for release 1.1 was reviewed once from the requirements and
the whole plan (findings G1 to G5), and the specification's section 13 was then
reviewed by one reviewer who had only the requirements and that change
(findings H1 onward). Each finding, and the test or run that covers it, is
listed below; the results stand in the run record of release 1.1.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - Release 1.0's core tree reaches 321.6 ps, 28 ps inside the limit. A gate
       on a wide bank drives a tree of its own, which adds a level past the
       insertion limit; many narrow gates multiply the level above the leaves.
     - high
     - SLVT gates at a leaf buffer's drive, banks of 4 to 24 bits (one leaf
       cluster), the rule fixed from trial trees on release 1.0's floorplan at
       SS and FF.
     - Trial trees A (gates copied per cluster) and B (one gate a bank), each
       with ``make insertion-delay`` (every sink, SS and FF, func and capture,
       gated and ungated apart); the release layout's insertion report
   * - G2
     - The cell target assumed that every gated bit loses its hold cell, but a
       bit with a synchronous reset keeps a reset cell and each gate adds one.
     - medium
     - The goal is cells at synthesis not above 71,655, and the count by class
       is recorded from the trial synthesis.
     - Trial synthesis's cell report against release 1.0's (specification,
       section 13.2); goal ``synth_cells`` in the sign-off configuration
   * - G3
     - A chain stitched by location runs from an ungated flop into a gated
       bank. With zero-delay cells the gated flop's clock arrives a step
       later and can take the new value.
     - medium
     - Sign-off's gate-level runs and the scan shift simulation run on the
       first gated netlist before the layout; the shift simulation is to take
       the cells' delays if a race shows.
     - ``signoff run --only gatesim`` on the trial synthesis (12 of 12 runs
       pass), ``make scan-shift`` on the placed and the final netlist (32 of
       32 chains); no race showed, so the shift stays zero-delay
   * - G4
     - Fewer cells in the frozen outline start near 50%, and restoring 53%
       needs a die near 47,000 um2, outside the locked die-area goal.
     - low
     - Keep the frozen outline, report the starting utilization, list the
       difference as open.
     - ``make check-floorplan`` with its new bad input (``floorplan_outline``);
       pending row ``utilization``
   * - G5
     - Tying every gate's test enable to ``scan_en`` would make each
       controller's own-clock gate pass its fast clock in shift, ORed with
       ``scan_clk``.
     - low
     - Only the gates that synthesis inferred take ``scan_en``, found by
       synthesis's list, not by cell type.
     - ``make test-clock`` (controller testbench in shift), ``make
       scan-shift`` on the gated netlist, ``make scan-enable`` counting every
       register gate's test enable and ``make test-scan-enable`` failing on a
       gate tied low
   * - H1
     - Trial tree B's latest core sink arrives at 342.0 ps at SS, 8 ps inside
       the limit. A bank whose flops span two leaf clusters is clocked through
       its gate and a leaf buffer, and the section gave no fabric, capture or
       FF figures of the release layout.
     - high
     - The release layout's insertion report gives both domains, func and
       capture, SS and FF, with ungated flops, gated flops and macro pins
       apart. The latest sink is an ungated flop (342.0 ps); the gated flops
       end at 330.5 ps. The 8 ps margin stays listed as a weakness.
     - ``make insertion-delay`` on the release layout (``views/tfe.insertion.txt``);
       sign-off's clock checks
   * - H2
     - The choice of tree B over A rests on a 15.7 mW register and clock power
       target that the section does not source, and B gives up 5.3 ps of
       insertion margin and 19.5 ps of skew.
     - medium
     - The target is release 1.1's goal, 30% below release 1.0's 22.48 mW,
       held in the sign-off configuration. B meets every limit; A misses the
       goal. The section now names the source.
     - Goals ``register_clock_power_mw`` and ``power_mw`` in the sign-off run
       of release 1.1; both trials' power runs in the run record
   * - H3
     - The SLVT share is not rechecked, while 519 SLVT gates come in and the
       cell count falls.
     - medium
     - The floorplan check counts it on the placed and the final layout.
     - ``make check-floorplan``: 5.50% placed, 7.83% final (6,021 of 76,913
       logic cells), limit 35%
   * - H4
     - A pipe-link or AXI4 output register could be gated, moving the port
       registers' clock into the gated spread while the port budgets stay.
     - medium
     - Port paths are timed by sign-off against the unchanged budgets from the
       clock arrival at the block's reference registers; no port register was
       excluded from gating. ``tfe.insertion.tsv`` gives each link flop's
       arrival and kind (gated or not).
     - Sign-off slack (port budgets) in func and capture, SS to FF
   * - H5
     - If one gate served bits with and without a synchronous reset, the bits
       without reset would be clocked during reset and take new data, where
       the RTL holds them; the four-state reset simulation runs on the RTL and
       does not see gates.
     - medium
     - The equivalence proof runs from any power-up state with the resets
       free, so a bit that takes new data during reset where the RTL holds it
       fails the proof. Sign-off's gate-level runs take the netlist through
       every reset alone and together in mid-traffic.
     - ``make equivalence`` on the trial and the final netlist (EQUIVALENT);
       sign-off gatesim on both netlists
   * - H6
     - Release 1.1 fills the frozen outline to 50.66% against 53%, so the
       floorplan check must either fail or be loosened.
     - medium
     - The outline stays, the check holds the frozen die and an upper bound,
       reports a start below 53% as open, and the pending row
       ``utilization`` gives the figure and cause.
     - ``make check-floorplan`` and ``test-check-floorplan``; pending row
       ``utilization``
   * - H7
     - The cell table does not match the rule that each gated bit without
       reset loses one AO32x1 and one inverter (9,236 each).
     - low
     - Restated: a hold cell is mostly, not always, an AO32x1 with an inverter
       on the feedback; other hold forms merge the enable with the data
       select, and the mapper also reshapes the logic around them.
     - Trial synthesis's cell report (specification, section 13.2)
   * - H8
     - In shift every register gate passes ``scan_clk``, and a chain hop from
       an early ungated flop into a late gated one is a hold risk at FF that
       the section does not state.
     - low
     - Shift is timed by sign-off at every corner like the other modes, and
       the flow repairs shift hold with ``scan_en`` free. The scan shift
       simulation runs zero-delay; a run with the cells' delays was not made.
     - Sign-off hold in shift at FF; ``make scan-shift`` on the final netlist
   * - H9
     - The gates are inferred by synthesis rather than instantiated behind RTL
       wrappers, so another synthesis tool or setting gives another gate set.
     - low
     - The RTL is frozen, so inference is the plan's choice. The inference
       settings stand with the synthesis script, the layout takes synthesis's
       list of gates, and the scan-enable check fails unless every listed gate
       is reached. Wrappers are left for the next RTL change.
     - ``make scan-enable`` and ``make test-scan-enable``; ``make
       equivalence``

---------------------------------------------
4 Review of Release 1.2 (Canvas Write Bursts)
---------------------------------------------

The plan's change for release 1.2 was reviewed once from the requirements and
the whole plan (findings C1 to C4). The specification's section 14 was then
reviewed by one reviewer who had only the requirements and that change
(findings D1 to D11). Each finding, and the test or run that covers it, is
listed below; the results stand in the run record of release 1.2.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - An open burst holds its region's entries for up to 64 cycles, so a stall
       that starts while eight bursts wait for the fabric meets regions already
       half full. 128 beats hold only from an empty buffer, and a test that
       starts there measures nothing of the listed item.
     - high
     - Absorption is counted from a stall at any cycle of the streaming
       workload. Full bursts need base, row length and pitch all multiples of
       128 bytes. Worst start 64 beats, target at least 56, 128 from empty, 16
       bursts with short bursts (section 14.6).
     - The testbench's ``stalls`` run, a stall at every phase of a burst
       round, ``FIGURE canvas_stall_beats``; goal ``bench_canvas_stall_beats``
   * - C2
     - With 16-byte rows every beat closes a burst. Two closing beats granted in
       successive cycles against one free descriptor entry overflow the queue
       if the push lands with the write; pushing at the grant instead lets a
       1-beat burst be read before its write.
     - high
     - The descriptor is pushed by the edge that writes the closing beat, and
       both rooms count the beat that waits in the output register
       (section 14.2).
     - The short-burst stall run that fills the descriptor queue, and the reset
       runs in each cycle of the grant-to-write gap
   * - C3
     - ``fab_rst_n`` alone cleared the region pointers but left a pipe's open
       burst in the core, whose next beats then pushed a descriptor for stale
       entries and left that pipe's region counting 27 entries in use.
     - medium
     - The flush clears every pipe's burst state and the output register
       (section 14.5).
     - ``reset_fabric`` with open bursts in every region and resets in the
       grant-to-write gap, then a full viewport against the model
   * - C4
     - With full bursts the descriptor queue peaks at 15, so the closing
       beat's room and the queue's full detection stay unexercised.
     - low
     - A stall run with 1- and 2-beat bursts (16- and 32-byte rows at
       unaligned origins).
     - The short-burst stall run, ``FIGURE canvas_stall_beats_short``; the
       mutant run of the release
   * - D1
     - A core reset that cleared the descriptor write pointer at once would
       change several Gray bits while the fabric samples them, and the fabric
       could pop stale descriptors.
     - high
     - Already so by the flush handshake: no pointer is reset by the domain's
       reset, and pointers clear only after the acknowledgement while the
       other side is frozen (section 14.5, section 5.1).
     - ``reset_core`` with the reset started at every cycle of a window that
       covers pushes and pops; the port checks match every AW to a burst of
       the model
   * - D2
     - A core reset with ``axi_wready`` held low waits for the drain without a
       bound, and pixel beats taken before the acknowledgement would be lost.
     - high
     - The core stays in reset until the acknowledgement, so its pixel links
       take nothing meanwhile; a NoC that holds W or B back holds the core's
       reset as long, as in release 1.1 (section 14.5).
     - ``reset_core`` with W held back across the reset, then an access in the
       first cycle after it and a full viewport
   * - D3
     - A two-entry W register whose read decision counts only registered state
       gives two beats in three fabric cycles, 0.67 against the 0.85 needed;
       counting the leaving head puts ``axi_wready`` on the macros' read path.
     - high
     - A three-entry W queue with the read decided from registers alone
       (section 14.3).
     - ``workload`` (canvas beats per core cycle) and the 16-byte rows of
       ``sizes``; sign-off timing of the ``axi_wready`` input
   * - D4
     - A flush seen between a pop and its AW left unclear whether the AW is
       still offered, and whether W waits for ``axi_awready``.
     - medium
     - A popped descriptor is committed: its AW is held until taken and all
       its W beats are sent, and W does not wait for ``axi_awready``
       (section 14.3).
     - ``reset_core`` with ``axi_awready`` held low across the reset; the port
       checks count W beats against each AW's length
   * - D5
     - After ``fab_rst_n`` a pipe would start a new burst with the rest of an
       aborted tile and report its slot done.
     - medium
     - Reassembly discards each pipe's pixels through the last beat of every
       tile it has taken (section 5.2), so nothing of an aborted tile is
       written after the flush (section 14.5).
     - ``reset_fabric``: the model fails any canvas write of an aborted
       viewport and any slot reported done that was not written
   * - D6
     - A B that returns during a core flush would push a completion into the
       next viewport.
     - medium
     - Completions are dropped while the core is flushing and the completion
       queue clears with the flush, as in release 1.1 (section 14.5).
     - ``reset_core`` with a tile's last burst outstanding, then a viewport
       that reuses the slots
   * - D7
     - A reset between an AW and its last W beat leaves a partial burst unless
       the NoC is reset too.
     - low
     - ``fab_rst_n`` is the port's ARESETn and resets both ends (Interface
       Specification, section 7.3; Integration Notes, section 7.3).
     - ``reset_fabric`` in the middle of a burst's W beats; the testbench's
       memory model resets its side with the port
   * - D8
     - Eight bursts never close together, the allowance behind 56 was not
       derived, and the short-burst figure was counted from empty.
     - low
     - The worst start is the cycle after the last of eight successive
       closes, the allowance is one burst a region, the short-burst figure is
       measured from a streaming start, and the pixel intake is counted
       (section 14.6).
     - ``stalls``, its three figures
   * - D9
     - With 1-beat bursts and 64 outstanding, full rate needs B within about
       75 ns.
     - low
     - Stated as the supported write-response latency (section 14.3).
     - Not run: no testbench run delays B by 70 and 90 ns (listed in the run
       record)
   * - D10
     - A bound on canvas data in the macros matches no timing path.
     - low
     - The text says that no path runs through a macro and gives the spacing
       between a write and a read of an entry instead (section 14.4).
     - ``signoff run --early`` and the crossing check of the sign-off
   * - D11
     - Section 14.5 covered each reset alone only.
     - low
     - Both resets together, or one during the other's flush, act as section 5
       gives (section 14.5).
     - ``reset_all``

--------------------------------------------
5 Review of Release 1.3 (Macro Clock Gating)
--------------------------------------------

The plan's section on macro clock gating for release 1.3 was reviewed once
with the kit's Liberty, and the review made four findings (M1 to M4). Each
finding, and the test or run that covers it, is listed below.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - M1
     - A gate balanced as a sink of the tree puts the macro pins past the
       insertion limit. The latest macro pin of release 1.2 arrives at
       326.0 ps (func, SS). With the fastest kit gate (``ICGx8DC``, about
       29 ps at 25 fF) it would land near 355 ps, with an x5 gate near
       371 ps, and near 360 ps in capture. At FF each pipe buffer's 128
       write-data pins would need 17 to 26 ps more hold delay against the
       kit's derated hold of 55 ps.
     - high
     - The macro pin stays the sink. The gate is a node of the tree in place
       of the pin's last buffer, tapped earlier by its own delay
       (specification, section 15.4).
     - The macro-trial insertion report (4_cts) and the release layout's
       insertion report
   * - M2
     - A test that asks for exactly one macro edge per access fails on a
       correct superset enable. A pipe-buffer gate enabled by a pending
       payload gives an edge on the second 64-bit beat of a 128-bit read.
     - medium
     - The test asks for an edge in every access cycle and none in a cycle in
       which the gate's own enable is low. The specification names each
       superset enable with its power cost (specification, section 15.5).
     - ``make sram-clock`` and ``make test-sram-clock``
   * - M3
     - 106.39 mW less 30.3 mW plus 4 mW is 80.09 mW, above a goal of
       80.0 mW.
     - low
     - The allowance for the gates, their enables and any superset enable is
       3.9 mW, under a goal of 80.0 mW (specification, section 15.7).
     - The release layout's power check, with the per-macro table
   * - M4
     - No macro is on a chain and shift writes the macros with random data,
       so a fault on a gate's enable, or on the ``write | read`` term that
       feeds only the gate and ``ce_in``, is not observed by scan.
     - low
     - No at-speed test of that logic is claimed, and the scan section lists
       it (specification, section 11).
     - The specification's scan section

--------------------------------------------------------
6 Review of Release 1.4 (Area Recovery and 53% Outline)
--------------------------------------------------------

The plan's section on area recovery and the 53% outline for release 1.4 was
reviewed once, with the kit's Liberty and macro LEFs, and the review made three
findings (A1 to A3). Each finding, and the test or run that covers it, is
listed below.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - A1
     - No 53% outline of this netlist fits a die-area band of 48,800 to
       49,800 um2. Release 1.3's cell area is 0.518 x 48,336 - 13,764 =
       11,274 um2, so 53% gives about 48,212 um2 with nothing recovered and
       about 46,300 to 47,000 um2 with the hold forms gone. The requirements
       also put the outline into the lock at RTL freeze.
     - high
     - The lock keeps only the ceiling of 49,800 um2. Release 1.4 derives its
       outline at RTL freeze from a trial placement of the frozen scan
       netlist, and the outline then governs the release layout
       (specification, section 16.6).
     - Run area-trial with the derivation table (specification, section 8.1):
       273.942 x 171.180 um, 46,893 um2, 53.02% at the derivation and 53.74%
       placed. ``signoff validate`` passes on the new lock. The release
       layout rel-b on the locked outline (die-area goal 46,424 to 47,362
       um2): 53.73% placed, 56.39% final, every sign-off check passed but the
       cell goal (record *Release 1.4*); rel-c: 53.27% placed, 55.57% final
       (record *Release 1.4, part 3*)
   * - A2
     - A 32-bit word gate on the done bits drives 32 clock pins (14.8 fF),
       over the 24-bit rule. The buffer level behind it costs 23 to 25 ps at
       SS against 21.6 ps left at the latest core sink (328.4 ps in capture),
       and its enable changes no register value.
     - medium
     - The done bits are gated in groups of 16, and a mutant that only holds
       such a gate open is power-only (specification, section 16.2).
     - Run area-trial's insertion report with gated flops apart, and the
       mutant run of release 1.4. On rel-b, extracted, the gated core flops
       end at 327.5 ps in capture at SS and every core sink within 328.1 ps;
       no drawn mutant held a done-bit gate open
   * - A3
     - The plan's area counted every listed bit (6,180 x 0.161 = 991 um2),
       though the done bits keep their set term and late enables stay
       ungated, and the count was release 1.1's. Without the hold forms about
       2,800 entry-to-entry paths come down to about 44 ps at FF against
       14.4 ps required, so hold cells appear after synthesis where no cell
       goal counts them.
     - low
     - The inventory comes from a synthesis of release 1.3's RTL. Cells are
       reported at synthesis and in the final netlist, with the delay cells
       apart (specification, sections 16.1, 16.4 and 16.5).
     - The inventory table (6,062 bits), ``scripts/entry_hold.tcl`` on
       area-trial before and after repair, and area-trial's delay-cell count.
       On rel-b: 15,388 hold cells against release 1.3's 12,268, by class of
       path in the record *Release 1.4*, section 7

---------------------------------------------------------
7 Review of Release 1.4, Part 3 (Cells at Their Cause)
---------------------------------------------------------

The plan's section 17 was reviewed once from the requirements and the whole
plan, with the kit's Liberty, and the review made five findings (P1 to P5).
Each finding, and the test or run that covers it, is listed below. The
record is *Release 1.4, part 3: cells at their cause*.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - The rebuilt-queue form did not fit the queues that move two words a
       cycle: the payload queue's slots keep a two-input select, placing
       words by the pop would put ``pipe_pay_ready`` on about 192 select
       pins per pipe, and the beat queue needs a second output entry.
     - medium
     - The form is stated per queue, and the cell table estimates each
       queue's saving before synthesis (specification, section 16.5.1).
     - The cell table (``make cell-table``) and its estimate, about 776 of
       the 2,832 queue selects. No queue was rebuilt in this release, so no
       synthesis was run against the estimate (record, section 3.3)
   * - P2
     - Writing in place neither removes the paths between gates nor spares
       the port's hold paths: ``pipe_pix_data`` would reach 1,040 slot D
       pins with no cell, and the cells would come back as hold cells.
     - medium
     - Each fix is judged at synthesis and on a final netlist with the hold
       cells apart, and a queue is rebuilt only where final cells fall.
     - Layouts rel-c1, rel-c2 and rel-c with cells and hold cells by class
       (record, sections 3 and 8). The same test turned down the stored
       complements: 512 inverters left synthesis and 843 cells came back at
       layout behind the read-return copies. Removing the copies cut final
       cells from 77,042 to 73,198 and hold cells from 15,388 to 13,040
   * - P3
     - The comparison with release 1.3 could not prove a rebuilt queue's
       output entry, whose next value comes from slots that release 1.3
       lacks.
     - medium
     - A rebuilt queue is cut at its interface and proved by its unit test.
     - No queue was rebuilt, so nothing is cut. The comparison
       (``make equivalence-release``) re-creates the four removed read-return
       copies in a copy of the netlist and proves the synthesized netlist
       equal to release 1.3's RTL (specification, section 16.7)
   * - P4
     - Mutants of new queue code had no stated answer; a lowered room
       compare survives the locked testbench.
     - low
     - Such a survivor is answered by the queue unit test with a fault patch
       of the room count, and listed with its cause.
     - No queue code changed. The mutant run of rel-c's sign-off (record,
       section 6) draws on the changed RTL; its survivors are listed in the
       README with their causes
   * - P5
     - Figures to take from the reports: release 1.3's hold cells counted on
       rel-b's terms are 12,268, and only the scan flops drive QN alone.
     - low
     - The specification takes its figures from the reports.
     - Specification, section 16.5.1, figures from ``make cell-table``,
       ``make cell-classes`` and ``make hold-cells``; no register of the
       release stores its complement, so the RTL carries no such reason


-------------------------------------------------------
8 Review of Release 1.5 (Write Responses in Flight)
-------------------------------------------------------

The change of release 1.5, a functional ECO of the write master on rel-c's
database, was reviewed once with the requirements, the plan, the
specification, the interface description and the write master's RTL, and the
review made five findings (E1 to E5). Each finding, and the test or run that
covers it, is listed below, with the result of the run on the ECO's layout
eco-g (run record of release 1.5).

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - The ECO's cut missed logic that feeds unchanged registers. With only
       the changed registers' fan-in cones taken, ``issue`` (which tests
       ``owed`` against 128 and the reserve count), ``done_push`` and the
       push select, ``drained`` (``owed`` at 0) and the existing completion
       gates' enables keep rel-c's cones, which read only the low bits of the
       widened registers. At 90 ns with 8-row tiles about 10 tiles wait.
       Reserving entry 8 opens entry 0's old gate, entry 0's slot is lost and
       CANVAS_COMPLETE never rises. At ``owed`` = 64 the old pop cone refuses
       while the new count still counts, so ``owed`` never returns to 0 and
       the next core reset never drains.
     - high
     - The change set comes from a comparison of rel-c's and the new netlist
       with registers paired, and holds every register input, gate enable and
       output whose function differs. Replacing all of the write master's
       logic would also serve (specification, section 14.3.2).
     - The change set's comparison proved 21,740 roots equal and found 317
       changed and 173 added, 64 of the existing ``last_marks`` bits among
       them. The ECO's final netlist equals rel-c's outside the named change
       set and the new netlist at every root (project comparisons), and the
       sign-off's ``equiv`` and ``rtl`` checks passed (6 of 6 each). The 90 ns run reached
       1.000. On layout eco-f the sign-off's check found one existing gate
       whose enable the edit had not replaced, from overlapping gate names;
       eco-g mends it
   * - E2
     - The worst setup path of rel-c, +37.1 ps, runs from ``axi_bvalid`` into
       ``u_axi_write.owed``, the counter that the change widens.
       ``response_last`` gains loads, and hold repair on the new port
       endpoints adds delay cells to the same net, about 15 to 25 ps at SS.
     - medium
     - The accepted B and ``axi_bresp[1]`` are registered beside their pins.
       The tracker loop gains one fabric cycle, and the bursts' bound on B
       latency falls by 1.0 ns to 147.5 ns (specification, section 14.3.1).
     - The ECO's sign-off timing at SS: ``axi_bvalid`` into ``accepted_q``
       +170.1 ps and ``axi_bresp[1]`` into ``accepted_error_q`` +154.0 ps,
       against rel-c's +37.4 ps into ``owed``; worst setup +52.8 ps in func
       and capture, at ``reserved[3]``
   * - E3
     - The outstanding-write bound at the port changed without notice. The
       interface description and the integration notes gave 64 outstanding
       bursts. A NoC built to that figure may not lower ``axi_awready`` past
       64, and then loses the 65th B, so the viewport and the next core reset
       hang. One that does lower it passes 64 bursts in about 143 ns at a B
       latency of 140 ns, 0.53 beats per core cycle, where the 140 ns target
       needs about 122 writes in flight.
     - medium
     - The interface description and the integration notes state 128
       outstanding bursts as a condition on the chip, with the rate of
       min(N, 128) bursts per B latency for a NoC that accepts N (Interface
       Specification, section 7.2; Integration Notes, section 7.3).
     - The long_latency run with a NoC model that accepts 64 writes: 0.817
       beats per core cycle at 90 ns, as derived, with every canvas beat and
       completion checked against the model
   * - E4
     - New completion gates hung below a leaf would break the fabric skew. An
       ``ICGx4`` below a leaf adds 45 to 50 ps. The fabric sinks in capture
       at SS span 255.2 to 288.7 ps, so the new entries would arrive at 334
       to 339 ps and the skew would be 78.5 to 83.5 ps against 80 ps.
     - medium
     - The new gates are driven from the net that drives rel-c's completion
       gates, one level above the leaves, and insertion delay and skew are
       read at the ECO's placement before routing (specification,
       section 14.3.2).
     - Insertion report at the ECO's placement: fabric 255.2 to 286.0 ps,
       skew 30.9 ps (capture, SS), where the changed clock nets have no wire
       yet; on the final layout 256.3 to 316.3 ps, skew 60.0 ps, against
       80 ps
   * - E5
     - No reset was run with more than 64 bursts owed. The locked reset runs
       use a write latency of 6 fabric cycles, which leaves at most about 9
       bursts and 2 completions owed, and the latency runs hold no reset. The
       restated drain bound (about 175 ns at a B latency of 170 ns) and a
       flush with more than 64 owed and 16 entries reserved are never run.
     - medium
     - At 170 ns, with 128 owed and 16 reserved, a core reset alone, a fabric
       reset alone and both together at minimum length, in each cycle of the
       flush handshake. Each checks the drain bound, that no slot is reported
       twice, and the next viewport against the model (specification,
       section 14.3.1).
     - The reset_core, reset_fabric and reset_all runs of the patched
       testbench: eight resets each, at fabric steps of -4 to +3 cycles around
       the B that completes a tile, each with 128 bursts and 16 tiles
       unanswered at the port. The drain took 154.2 to 171.2 ns against
       175 ns, and the next viewport matched the model

The review found the following sound: the loop of 64 x 1.176 = 75.3 ns and
the issue rate of 0.85 bursts per ns, 16 completion entries for tiles of
8 rows (150.5 ns), about 160 new flops and 8 gates, fabric chains near 476
flops after the change, fabric insertion of at most about 339 ps, about
0.1 mW more power, and the 128:1 mark read from registers.

The review also corrected the size of the change. It is about 650 cells at
synthesis, not 500, because the count must hold the new flops with the
inverters on their outputs, the ungated bits with their hold forms, and the
128:1 and 16:1 selects. The ECO's cell goal is therefore rel-c's 54,320 cells
plus twice the change, 55,620 (specification, section 14.3.2).
