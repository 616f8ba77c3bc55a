.. ===========================================================================
.. release-1.2.rst  Release 1.2: canvas write bursts
.. ===========================================================================

==================================
Release 1.2: canvas write bursts
==================================

Release 1.2 writes the canvas in AXI4 bursts of up to eight beats from eight
per-pipe regions of the two canvas macros, for the open item of release 1.1:
a NoC write stall of more than 16 beats stalled the pipes. It keeps release
1.1's outline, pins, ports, macros, clocks, modes, constraints by mode and
gating rules. The specification's section 14 gives the rules. This record
gives the runs in order: the review, the RTL and testbench, the first
synthesis, three layouts (burst-a, burst-b and burst-c, the release layout),
the sign-off of burst-c with ``--record``, and the clean-clone run of the
release commit.

1 Review and specification
==========================

The plan's findings C1 to C4 and the findings of one reviewer who had only the
requirements and the new section 14 (D1 to D11) are in the design review,
section 4, each with its test. Three of D1 to D11 changed the design or the
text in substance. D3 showed that a two-beat W register whose read decision
counts only registers gives two beats in three fabric cycles, so the write
master got a three-entry W queue. D4 made the pop the point of commitment, so
a popped descriptor always gets its AW and all of its W beats. D8 made the
absorption rule count from a streaming start for short bursts too. D1, D2, D5
and D6 were already met by the flush handshake of release 1.0 and are now
stated in section 14.5. D9 (B latency for full rate with 1-beat bursts) is
stated, and no run delays B by 70 or 90 ns.

2 RTL and testbench
===================

The RTL (``tfe_canvas_buffer``, ``tfe_reassembly``, ``tfe_axi_write`` and the
top's wiring) and the testbench were written by different authors, the
testbench from the specification alone. The sign-off tool allows twelve bench
runs and release 1.1 used twelve, so the new stall runs are the second half of
``stalls``, the geometry cases are in ``sizes``, and the new reset cases are
in ``reset_core`` and ``reset_fabric``. All twelve runs pass, also with seeds
101 to 103, and take 9.4 s together under the sign-off tool (7.2 s of CPU,
5.4 s in release 1.1).

Two RTL faults were found on the way and mended before the first layout was
judged. The four-state reset simulation found ``axi_wlast`` unknown while
``axi_wvalid`` was low, so the W queue's last marks are now reset. The
sign-off's electrical check found ``axi_wvalid`` driven by the OR of the W
queue's count, which also fed the pop logic (``port_buffers``), so the queue
now keeps a thermometer of valid entries, as the skids do, and every AXI
output comes from a flop.

The stalls run starts a stall of ``axi_awready`` and ``axi_wready`` at each of
64 phases of a round of full bursts (eight pipes, 128-byte rows, base and
pitch multiples of 128 bytes), after the pipes have been parked at a row
boundary and restarted together. Its figures on release 1.2's RTL, and on
release 1.1's RTL with the same testbench, are below.

.. list-table::
   :header-rows: 1
   :widths: 44 18 18 20

   * - Figure
     - Release 1.1
     - Release 1.2
     - Goal or limit
   * - ``canvas_stall_beats``, full bursts, worst of 64 starts
     - 13
     - 70
     - at least 56
   * - ``canvas_stall_beats_empty``, from an empty buffer
     - 31
     - 143
     - 128 in the regions
   * - ``canvas_stall_beats_short``, 16- and 32-byte rows
     - not reached
     - 14
     - none
   * - ``canvas_beats_per_aw``, workload
     - 1.000
     - 2.000
     - reported
   * - Canvas beats per core cycle, workload
     - 1.000
     - 1.000
     - at least 1.0
   * - Gather beats per core cycle, workload / long latency
     - 1.000 / 0.994
     - 1.000 / 0.994
     - at least 1.0 / 0.98
   * - Payload latency, workload
     - 3 cycles
     - 3 cycles
     - at most 5

The worst starts were phases 0 to 2 and 63. From empty the block took 128
beats in the regions, 12 in the pixel intakes and 3 in the W queue. Release
1.1's run stops at its first miss, before the short bursts. The workload's
tiles are 32 bytes wide, so its bursts are two beats long.

Every new port check was seen to fail once, on a copy of the RTL with one
fault (``axi_wlast`` stuck high or low, ``axi_awlen`` one too large or too
small, an AW address off by a beat, a W beat dropped or repeated, AWs hidden,
W or AW swallowed in a core reset, W at half rate, pixel ready cut in a
stall). One check, the status read in the first ring cycle after a reset, was
not seen to fail, since the fault chosen for it broke earlier tests first.

The mutant run of the sign-off (``make signoff-bench``) caught 30 of 30
mutants over all modules and 19 of 20 in control logic. Mutant 12 of release
1.1 (the canvas FIFO's read-pointer synchronizer) has successors in the region
pointers, and both were caught: mutant 16 (a bit of
``u_canvas_buffer.g_region[6].u_rd_sync.meta_q`` stuck at 1) and mutant 3 (the
increment of ``g_region[5].rd_bin_next`` inverted). Mutant 105, ``fab_hold``
stuck at 0, survives as mutant 106 did in release 1.1: the hold is redundant
with the write and read masters' own flush gating, since neither pops a
descriptor while the core flushes, and with their resets.

3 First synthesis
=================

Synthesis ran with release 1.1's gating rules on each RTL of this release.
Its notes on the release RTL read::

    Note: [SEQ-011] module tfe: 573 clock gates for 9861 bits, of which 0 keep
    a multiplexer; no gate for 40 bits in small sets and 288 with a late or
    untimed enable
    Note: [FLOW-040] 58787 cells, 17796 of them registers, area 22856.6

The cells at synthesis, by class, against release 1.1's synthesis on this
machine, are below (macros not counted).

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Class
     - Release 1.1
     - Release 1.2
     - Change
   * - Flops
     - 17,297
     - 17,796
     - +499
   * - Register clock gates (ICGx4)
     - 519
     - 573
     - +54
   * - AO32x1 (hold and reset cells)
     - 7,965
     - 8,384
     - +419
   * - INVx1 and other inverters
     - 12,024
     - 12,563
     - +539
   * - Other logic, controllers' gates
     - 19,590
     - 19,455
     - -135
   * - Cells at synthesis
     - 57,395
     - 58,771
     - +1,376

The new flops are the per-pipe burst state, the region pointers and their
synchronizers, the wider descriptors and the third W entry, less the canvas
FIFO's read buffer and the old W skid. The hold cells that grew are those of
the descriptor queue's and the W queue's per-entry writes, which synthesis
does not gate. The count stays below the goal of 71,655.

On the first netlists, before any layout was judged: the four-state reset
simulation passed after the ``axi_wlast`` fix (3,753 samples, none unknown),
the scan shift passed on the first placed netlist (32 of 32 chains, longest
573 flops), and the equivalence check proved the placed netlist of burst-c
equal to the RTL with synthesis's gating hints (``make equivalence`` on
``3_place.v``). The gate-level runs of the sign-off passed 24 of 24 on the
release netlist (section 6).

4 Constraints
=============

The eight region read pointers cross from the fabric to the core through
two-flop synchronizers. The mode SDCs already bound every core-fabric path by
``set_max_delay -ignore_clock_latency`` of 1.0 ns with the hold check cut, so
the pointers take the same bound; the comments of ``tfe_func.sdc`` and
``tfe_capture.sdc`` now name them, and shift has no crossing. The sign-off
configuration lists the FIFOs' Gray pointers by instance and the region
pointers in a crossing entry of their own, and ``axi_awlen[7:3]`` replaces
``axi_awlen`` and ``axi_wlast`` among the constant outputs. ``make early`` on
burst-c's placed DEF passed, and the crossing check passed 15 of 15 items.

5 Layouts
=========

Each layout ran release 1.1's flow from synthesis to GDS on the frozen outline
and pins (about ten minutes at eight threads).

* Burst-a (commit ``3ec3828``). Placed timing at SS with ideal clocks: core
  +75.4 ps (``u_reassembly.g_pipe[6].beat_address[35]``, the grant path), fabric
  +105.3 ps. The new paths, also at placement: reassembly's output register to
  the canvas macros' write address +430.6 ps, to their write enable +648.1 ps,
  the closing beat to the descriptor queue's storage +716.8 ps, the burst's
  pipe to the macros' read address +385.4 ps, and the macros' read data to the
  W queue +603.8 ps. Final flow report: core setup +58.6 ps at SS, hold +8.5
  ps at FF.
* Burst-b (``axi_wlast`` reset). The final flow report missed hold at FF by
  3.9 ps at ten pipe-buffer write-data pins (``pipe[1].u_buffer`` ``wd_in[8]``
  the worst). The global-route repair had left them at +10.8 ps; the routed
  setup repair, which runs without hold rounds, took 13 ps from them. The ECO
  stage now repairs hold on the routed database to a margin of 4 ps, with the
  router's own rounds, fillers taken out and laid again, and the static
  ``scan_mode`` paths cut for that session alone (they read as misses of
  several ns). On burst-b's routed database this gave core hold +14.5 ps at
  FF and core setup +40.5 ps at SS, with no router marker.
* Burst-c (``axi_wvalid`` from a flop, ECO hold repair), the release layout.
  Placed timing: core +52.9 ps, fabric +119.3 ps; the grant to the macros'
  write address +463.3 ps, the closing beat to the descriptor storage
  +721.7 ps, the read pipe to the macros' read address +282.2 ps. Final flow
  report: core setup +27.7 ps and fabric +55.6 ps at SS, hold +7.5 ps (core),
  +9.0 ps (fabric) and +4.2 ps (shift) at FF; 54.1% utilization, 5.8% SLVT,
  no router marker.

The committed LEF and pin order of release 1.0 are equal to the views built
from burst-c (``cmp`` and the rebuilt check); the SDC and insertion views were
renewed, as their reference pins and arrivals follow the tree.

.. image:: release-1.2-layout.png
   :width: 600

6 Sign-off of burst-c
=====================

``signoff run signoff/tfe.toml --record -j 10`` on layout burst-c took 82
minutes and wrote ``runs/signoff.csv``::

    PASS  rebuilt      6 of 6 items passed, 0 s
    PASS  bench        18 of 18 items passed, 121 s
    PASS  equiv        6 of 6 items passed, 355 s
    PASS  crossings    15 of 15 items passed, 403 s
    PASS  rtl          6 of 6 items passed, 1194 s
    PASS  power        6 of 6 items passed, 1764 s
    PASS  gatesim      24 of 24 items passed, 1800 s
    PASS  electrical   19 of 19 items passed, 1802 s
    PASS  slack        54 of 54 items passed, 1809 s
    PASS  mutants      2 of 2 items passed, 2127 s
    PASS  drc          3 of 3 items passed, 2146 s
    PASS  ir           2 of 2 items passed, 2258 s
    PASS  clocks       27 of 27 items passed, 4918 s
    PASS  sdc          35 of 35 items passed, 4921 s
    PASS  goals        9 of 9 items passed, 0 s
    N/A   record       23 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS tfe: 29 passed; not applicable: frozen, antenna, levels, faults, record

Its worst paths were::

    setup/func/SS    0.046115 ns, u_reassembly.g_pipe[0].started$_SDFFE_PP0P_/QN
                     to u_reassembly.g_pipe[0].beat_address[35]$_DFFE_PP_/D
    hold/func/FF     0.008299 ns, pipe_pix_data[490]
                     to u_reassembly.g_pipe[7].beat_entry[42]$_DFFE_PP_/D
    hold/capture/FF  0.007683 ns, the same path
    hold/shift/FF    0.005591 ns, scan_in[10]
                     to u_reassembly.g_pipe[2].beat_entry[183]$_DFFE_PP_/SI
    setup/shift/SS   1.094 ns, fab_rst_n to u_fabric_reset.u_pin_sync.meta_q$_DFF_P_/D

Capture gave the func setup figure. The goals read 70 stall beats (at least
56), 15.244 mW for registers and clock network (at most 15.7), 106.39 mW of
power (at most 113.8) and 58,771 cells (at most 71,655). Power by group:
macros 87.58, sequential 9.23, clock network 6.02 and combinational 3.56 mW
(leakage 3.18 mW of the total). Coverage read 100% of lines and 99.8% of
branches, the mutants 30 of 30 and 19 of 20. IR drop read 2.12%. The sign-off's
``clock_skew_ns``, taken over all clocks, read 126.8 ps (86.8 ps in release
1.1); it has no bound there, and the per-domain skew is the insertion script's.
Against release 1.1, setup gained 24 ps, hold at FF 1.4 ps and the core's
latest sink 11 ps of the insertion limit, so no margin was given away.

7 Project scripts on burst-c
============================

.. list-table::
   :header-rows: 1
   :widths: 24 56 20

   * - Script
     - Result
     - Verdict
   * - Insertion delay
     - Core 282.4 to 326.6 ps (func) and 286.6 to 330.9 ps (capture) at SS,
       skew 44.2 ps; 160.5 to 189.7 and 162.1 to 191.2 ps at FF, skew 29.1
       ps. Fabric 244.6 to 263.8 and 249.0 to 268.1 ps at SS, skew 19.2 and
       19.1 ps; 141.0 to 152.2 ps at FF, skew 9.7 ps. Core ungated flops 299.0
       to 317.8, gated 282.4 to 326.6, macros 308.5 to 326.0 ps (func SS)
     - pass
   * - Gate timing
     - 573 gates, every enable timed; setup +83.3 ps at SS (start
       ``u_dispatch.assign_last[0]``, gate ``clockgate$_218``), hold +65.1 ps
       at FF (start ``u_ring_node.status_req_q``, gate ``clockgate$_541``), in
       func and capture alike
     - pass
   * - Scan enable
     - 17,780 SE pins (latest 1.91 ns) and 573 register gate test enables
       (latest 1.60 ns) reached; worst slack 3.95 ns in the 6 ns window
     - pass
   * - Floorplan check
     - Die 280.584 x 175.770 um as frozen; 51.13% at the floorplan, 54.09%
       final; SLVT 6.35% of 79,230 logic cells
     - pass
   * - Scan shift
     - 32 of 32 chains on the final netlist, longest 573 flops
     - pass
   * - Four-state reset
     - 3,753 samples, none with an unknown control output
     - pass
   * - Equivalence
     - Final netlist EQUIVALENT to the RTL in functional mode
     - pass

8 Macro clock pins
==================

The 20 macro clock pins stay ungated (specification, section 13.1). The power
check takes each clock pin's toggles from the workload, so a gate that closed
while a macro is idle would save that pin's power in those cycles. The table
below gives, from the power check's ``power/instances.tsv`` and its activity
file on burst-c, each macro's clock-pin power (toggle rate times the typical
view's 1.345 pJ an edge) and the share of the workload's cycles in which it is
accessed (the static probability of its enable: ``ce_in`` for the single-port
macros, ``wen_in`` and ``ren_in`` for the two-clock ones, each on its own
clock). Each macro's internal power differs from its clock-pin power by less
than 0.004 mW, the enables' share.

.. list-table::
   :header-rows: 1
   :widths: 34 22 16 28

   * - Macros
     - Clock pins
     - Clock-pin power (mW each)
     - Share of cycles accessed
   * - Pipe buffers, ``pipe[0..7].u_buffer`` (``fakeram_256x128``), 8
     - ``clk``
     - 2.287
     - 17.2 to 17.9% (``ce_in``)
   * - Offset table, ``u_offset_table`` (``fakeram7_256x32``), 4
     - ``clk``
     - 2.287
     - 1.5% (``ce_in``)
   * - Read-return FIFO, ``u_read_fifo`` (``fakeregfile_128x64``), 2
     - ``wclk`` (fabric), ``rclk`` (core)
     - 2.690 + 2.287
     - 61.8% written, 72.7% read
   * - Canvas buffer, ``u_canvas_buffer`` (``fakeregfile_128x64``), 2
     - ``wclk`` (core), ``rclk`` (fabric)
     - 2.287 + 2.690
     - 76.9% written, 65.4% read

The macros' clock pins draw 47.36 mW in all. The per-instance table gives the
macros 49.58 mW of Liberty power, and the power check's macro group reads
87.58 mW, which adds the fixed power of each macro (3 mW for each 256x128,
2 mW for each 128x64 and 1.5 mW for each 256x32 macro, 38.0 mW in all;
Integration Notes, section 8). A clock gate would save only from the Liberty
part.
If every pin were gated in the cycles in which its macro is idle, about
30.3 mW would be saved, most of it at the offset table and the pipe
buffers. A gate would add a stage to the macros' insertion delay, now
330.2 ps (capture, SS) at the latest macro pin of the core, and its enable would have
to be known a cycle ahead of the access. This is left for a later decision.

9 Clean run of the release commit
=================================

Commit ``1f4bf7a`` (tag ``v1.2``) was cloned into an empty folder on this
machine and ``make signoff`` was run there with an empty build folder
(``CPUS=0-7``, 8 threads). It synthesized the RTL, ran the flow to GDS, built
the views, ran the sign-off command with the release bars
(``signoff-release``, 8 jobs) and then the project's scripts and the
controller testbench. It ended with exit 0 after 100 minutes, of which the
sign-off command took 87. The final DEF and the committed views were equal,
byte for byte, to those of burst-c. The report is marked as a release::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      6 of 6 items passed, 0 s
    PASS  bench        18 of 18 items passed, 123 s
    PASS  equiv        6 of 6 items passed, 228 s
    PASS  crossings    15 of 15 items passed, 283 s
    PASS  rtl          6 of 6 items passed, 492 s
    PASS  slack        54 of 54 items passed, 1486 s
    PASS  gatesim      24 of 24 items passed, 1866 s
    PASS  power        6 of 6 items passed, 1929 s
    PASS  mutants      2 of 2 items passed, 2492 s
    PASS  drc          3 of 3 items passed, 2514 s
    PASS  ir           2 of 2 items passed, 2655 s
    PASS  clocks       27 of 27 items passed, 5233 s
    PASS  sdc          35 of 35 items passed, 5236 s
    PASS  goals        9 of 9 items passed, 0 s
    PASS  record       25 of 25 items passed, 0 s
    SIGNOFF PASS tfe: 30 passed; not applicable: frozen, antenna, levels, faults

The project's scripts in the same run::

    69368 sink arrivals in build/flow/6_final.insertion.tsv
    register clock gates 573, test enables reached 573
    scan enable: every sink settles within the window
    register gates 573, enables timed 573
    outline: die 280.584 x 175.770 um (frozen 280.584 x 175.770)
    SLVT share 6.35% (5030 of 79230 logic cells)
    FLOORPLAN CHECK PASS
    SCAN SHIFT PASS: 32 of 32 chains
    RESET X PASS
    EQUIVALENCE PASS
    774 passed, 0 failed

The recorded run of section 6 came first, because the release bars compare
the figures with the committed record; ``--release`` cannot be combined with
``--record``, and ``make signoff`` applies the release bars, so the clean run
is also the ``--release`` run. ``.ci/run`` on a clean clone of commit
``e4844aa`` passed in 20 minutes beside this run (``CPUS=11-14``). The
project's own rows in ``signoff/pending`` (cells, utilization) are not keys of
the sign-off command, so no release bar read them; they stay open in the
README.

10 What failed or was not run
=============================

Burst-b missed hold at FF by 3.9 ps before the ECO stage repaired hold.
Absorption with 1- and 2-beat bursts stays at 14 beats, no better than release
1.1, since the descriptors bind; no target was set for it. No testbench run
delays B by 70 or 90 ns (finding D9). A B response counted twice by the write
master would report a tile done a few cycles early, and only ``reset_fabric``
caught such a fault, on a sticky error bit. The status-read check after a
reset was not seen to fail on its own fault. The scan shift simulation still
runs without the cells' delays. The Liberty views are not committed.
