.. ===========================================================================
.. trial-netlist.rst  Trial netlist and placement
.. ===========================================================================

============================
Trial netlist and placement
============================

The first full-size synthesis of ``tfe`` was carried through floorplan, scan
swap, global placement, scan stitching, repair and detailed placement, first
at the planned ``CONTEXT_DEPTH`` of 4 (trial-d4) and then at 2 (trial-d2).
Synthesis ran at the slow corner with LVT flops and LVT, SLVT and RVT logic,
with every register kept under its RTL name.

1 Size against the context depth
================================

Synthesis gave the counts below. The plan expected about 50,000 cells. The
context queues and the reassembly's per-pipe tile queues move the size, but
most of the area is in registers that do not depend on the depth: the payload
output queues, the pixel intake, the read-return fan-out copies, the
scoreboard and the crossing FIFOs. Depth 2 comes nearest the plan and became
the default.

.. list-table::
   :header-rows: 1
   :widths: 20 25 25 30

   * - Depth
     - Cells
     - Registers
     - Largest register groups
   * - 2
     - 70,034
     - 16,885
     -
   * - 3
     - 73,553
     - 18,309
     -
   * - 4
     - 79,424
     - 19,717
     - dispatcher 7,571, reassembly 4,507, gather 1,909
   * - 5
     - 84,175
     - 21,141
     -
   * - 6
     - 89,902
     - 22,525
     -

The locked ceiling of the sign-off limits is 100,000 cells, and the
synthesized netlist may hold 1.5 times that, so every depth passes the size
check. The miss against the plan's 50,000 stays open: a next step is to gate
the clock of the register banks that are written by enable (context queues,
tile queues, pixel intake), which removes a multiplexer from every such flop.

2 Scan chains
=============

At depth 4 the core has 17,897 scan flops, which 24 chains of 600 cannot hold
(746 a chain). At depth 2 the core has 15,070, the fabric 1,332 and the ring
472. The split became 28 core, 3 fabric and 1 ring chain, and the stitched
chains hold 538 or 539, 444 and 472 flops.

3 Placement timing
==================

Placed setup at SS, ideal clocks, placement parasitics, 5% derates and the
specification's uncertainty (``make timing``). Functional and capture modes
gave the same figures.

.. list-table::
   :header-rows: 1
   :widths: 30 20 20 30

   * - Group
     - trial-d4 (ps)
     - trial-d2 (ps)
     - Closest paths at depth 2
   * - core_clk
     - +105.6
     - +113.2
     - reassembly row and beat address
   * - fab_clk
     - +112.8
     - +116.5
     - write master owed count from ``axi_bvalid``
   * - crossings, 1.0 ns bounds
     - +401.9
     - +329.6
     - AW FIFO word into the write master
   * - ring_clk (func), scan_clk (capture)
     - +934.8
     - +934.6
     - ``ring_rst_n`` bound

Synthesis alone saw -312 ps on the dispatcher's payload queue, where
``pipe_pay_ready`` steers 64-bit shifts with a fan-out of about 80; placement
repair rebuilt those cones and closed them. TNS was 0 in every group.

The outline at depth 2 is a 279.34 x 174.69 um die (core 277.18 x 172.53 um,
aspect 1.599), at 52.8% utilization after the floorplan and 54.0% after
placement repair. The eight pipe buffers stand on the south strip in pipe
order with 27.97 um channels, and the four two-clock macros sit at the north
centre with the offset-table macros west of them.

4 Checks
========

``signoff run signoff/tfe.toml --only design,bench`` at depth 2::

    PASS  design       14 of 14 items passed, 24 s
    PASS  bench        18 of 18 items passed, 54 s
    figures: bench_gather_beats_per_cycle=1 bench_canvas_beats_per_cycle=1
             bench_payload_latency_cycles=3 bench_cycles=21789

``make check-place`` passed in func, shift and capture, after the reset pins
were given an arrival at their own clock (before that, each reset
synchronizer's first stage was an unconstrained endpoint). ``make
check-floorplan`` passed (utilization 53.92%, 32 chains stitched).

5 Not run
=========

No clock tree was built, so insertion delay and skew were not measured here,
and hold was not timed. Nothing was routed.
