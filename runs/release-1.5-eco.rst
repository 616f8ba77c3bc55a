.. ===========================================================================
.. release-1.5-eco.rst  Release 1.5: write responses in flight, as an ECO
.. ===========================================================================

===========================================================
Release 1.5: write responses in flight, as a functional ECO
===========================================================

Release 1.5 doubles the write master's tracker, 128 bursts in flight and 16
tile completions, and registers the accepted B beside its pins
(specification, sections 14.3.1 and 14.3.2). It is built as a functional ECO
on the final database of rel-c, release 1.4's layout: the RTL and testbench
changes are patches in ``eco/`` that make applies to a copy of the project,
the copy is synthesized with the sign-off's synthesis script, a script finds
the change set by comparing the two synthesized netlists register by
register, and three scripts edit, route and repair rel-c's database. This
record gives the change set, the layouts that led to the final one (eco-a to
eco-g), the read at placement, the sign-off of eco-g and the project scripts
on it, and what failed or was not run. Every figure is from the runs named
here, on this machine, at 8 threads.

1 Lock and base
===============

The lock is unchanged. ``signoff run --only lock`` passed for
``signoff/tfe.toml`` (3 of 3 items) and for ``signoff/tfe_eco.toml`` (2 of 2).
Release 1.4's RTL, testbench, constraints and flow stages are unchanged;
``flow/settings.tcl`` gained only a way to give another layout's count of
RTL queue gates (``QUEUE_GATE_COUNT``), which rel-c's build does not set, and
the Makefile keeps the flow's stages out of the ECO's build folder
(``FLOW_STAGES=0``). The base is rel-c's build of release 1.4 (``build/flow``),
whose final DEF the clean-clone run of ``3543f9e`` reproduced byte for byte.

2 Patches and synthesis
=======================

``eco/rtl.patch`` changes ``tfe_axi_write`` alone. ``eco/testbench.patch``
adds 392 lines to the locked testbench and removes none; it adds to the
long_latency and the three reset runs and keeps the twelve runs, which took
25.8 s together in the sign-off's simulator against 22.4 s before.

The patched copy synthesized to 54,645 cells (gate-level netlist, macros
included; rel-c's netlist 54,336 by the same count) with 17,437 registers
(rel-c 17,284). Synthesis also inferred two register gates that rel-c's
netlist does not have, for ``mark_read`` (7 bits, its enable now the
registered response) and ``push_pointer`` (4 bits), and left one inferred
gate with no load, which the ECO does not lay out.

3 Change set
============

``eco/change_set.py`` pairs every register input, clock gate enable, macro
input and output port of the new netlist with rel-c's by name (inferred
gates by the registers behind them), evaluates each on 2,048 random patterns
of the paired leaves, and proves each pair that the patterns found alike
with an SMT solver. A root that differs, or has no twin, takes its whole cone
from the new netlist (finding E1). It ran in 4.5 minutes::

    roots compared                     22057
    roots proved equal                 21740
    roots undecided                        0
    roots changed                        317
    roots added                          173
    registers added                      153
    clock gates added                     10
    registers on a new gate                9
    cells taken from the new netlist    1101
    problems                               0

The changed and added roots lie in ``u_axi_write`` (288), ``u_canvas_buffer``
(90, its descriptor read pointer and the eight regions' read pointers with
their gates), ``u_done_fifo`` (88 and 9 gates), the fabric's flush handshake
(``u_fabric_reset.ack_q``) and the gates of the AR and read-return FIFOs'
fabric pointers, which ``drained`` reaches through the handshake. Random
patterns alone found 138 changed roots on the first run of the script, which
had no proofs yet: they missed, among others, 59 of the 64 existing
``last_marks`` bits, whose next state differs only where ``owed`` or the
reserve count sits at the old bound and the write pointer at that bit, which
is the case of finding E1; the proofs found them. The script fails when a root of rel-c has no
twin, a register changes its clock to an existing gate, a root is undecided
or a changed root lies outside the units that the write master's outputs
reach; ``make test-eco-change-set`` renames one scoreboard register in a copy
of the new netlist and sees it refused ("is gone from the new netlist").

4 The ECO layouts
=================

``eco/edit.tcl`` removes the fill, creates the new gates, flops (as scan
flops) and cone cells, connects the 480 changed roots, moves the nine
registers of the two new inferred gates behind them, removes the cells that
nothing reads any more (707 of rel-c's, 688 logic, 8 buffers and 11 hold
cells, with 2 new cells that only a tied test enable read), places the new
cells at the mean of their placed neighbours and legalizes them with every
other cell locked, hangs the clocks, stitches 51 new flops into each fabric
chain after the chain's flop nearest their middle (chains of 474, 473 and
474 flops), and routes the changed nets globally. ``eco/route.tcl`` routes
them in detail, and ``eco/repair.tcl`` repairs with every cell and unchanged
net of rel-c held, fills and checks. Six layouts were run; each change below
came from the paths or counts of the one before.

.. list-table::
   :header-rows: 1
   :widths: 8 36 14 12 12 18

   * - Run
     - Change
     - Setup SS, flow (ps)
     - Hold FF, flow (ps)
     - Hold cells added
     - Result
   * - eco-a
     - Cells of rel-c under dont_touch
     - +28.5
     - +8.3
     - 2,660
     - Rejected: 2,645 delay cells on rel-c's own nets (SI and D pins of core flops), padded to the repair's margin
   * - eco-b
     - Unchanged nets of rel-c under dont_touch too
     - +12.9
     - +4.2
     - 132
     - Rejected: the repair's legalizer moved 115 cells of rel-c by a site or two
   * - eco-c
     - Cells of rel-c locked in place
     - -56.3
     - +4.4
     - 110
     - Missed: x1 RVT cells of the cones found no room to grow; ``mark_read`` behind its new gate at 302.9 ps
   * - eco-d
     - Cone cells take the SLVT cell of their footprint
     - +7.9
     - +3.8
     - 129
     - Met, thin
   * - eco-e
     - A new inferred gate takes its registers' leaf buffer's place
     - +16.7
     - +5.2
     - 39
     - Fabric skew 70.2 ps: new flops on their twin's leaf, far from its buffer
   * - eco-f
     - New flops on the nearest leaf buffer below the cluster size; repair aims at +25 ps
     - +25.0
     - +8.4
     - 88
     - Failed the sign-off's equivalence: one gate enable of rel-c not replaced
   * - eco-g
     - Gates of the patch named apart: a new gate by the new netlist's name, an existing one by rel-c's
     - +26.6
     - +8.4
     - 91
     - Release layout

The first routed timing of the change set, before any repair, read
-470.6 ps at SS: the cones came from a netlist sized before placement, with
x1 RVT cells at slews of 150 to 175 ps, on the ``answered`` count (from
``mark_read`` through the 128:1 mark read and a ripple adder) and on the
``issue`` cone into the ``last_marks`` enables. In eco-c, with rel-c's cells
locked, repair could not upsize them; SLVT cells of the same footprint took
eco-d's routed timing to -3.9 ps before repair. In eco-c the two new inferred
gates hung on the leaf net of rel-c's completion gates (the fall-back of
finding E4's rule) and their flops were clocked at 302.9 ps against 246.1 ps
at the capturing counter; eco-e drives each from the input of the leaf
buffer that clocked most of its registers in rel-c (``clknet_leaf_12`` for
``mark_read``), as every register gate takes a leaf buffer's place, while
the eight new completion gates hang on ``clknet_leaf_13``, the net of rel-c's
completion gates. In eco-e each new ungated flop took the leaf net of the
nearest rel-c register on its clock; some of those leaves lay far from their
buffer, and the fabric's latest sink came to 322.5 ps with 70.2 ps of skew.
eco-f takes the nearest leaf buffer with fewer sinks than the tree's cluster
size (24); eight leaves took 3 to 14 new flops each. The repair's setup aim
of eco-f is 25 ps, since only the new counter paths lay near the flow's 5 ps
margin and the hold repair after it took 5 ps from them in eco-e.

The record sign-off of eco-f failed its ``equiv`` check::

    FAIL  equiv        5 of 6 items passed, 1872 s
            fail registers: 8 of 17461 registers' next states differ from the
            synthesised netlist: u_done_fifo.wr_bin_q[0], u_done_fifo.wr_bin_q[1],
            u_done_fifo.wr_bin_q[2], u_done_fifo.wr_bin_q[3], u_done_fifo.wr_gray_q[0]
            and 3 more

The done FIFO's write pointer sits behind rel-c's inferred gate
``clockgate$_33``, and the new netlist numbered its new gate for
``mark_read`` ``clockgate$_33`` too. The patch named both by their own
netlist's name, so the edit gave the new gate's enable twice and left rel-c's
gate with its old enable, whose ``done_push`` reads only the low bits of
``answered``: the case of finding E1 in the layout, where the change set was
right. The comparison of the ECO's netlist with rel-c outside the change set
(section 7) cannot see it, since the gate's enable is inside the change set.
The patch now marks new gates apart from existing ones, and a second
comparison, of the ECO's final netlist with the new synthesized netlist at
every root (``make eco-equivalence-new``), was added; on eco-f it finds the
one enable (``gate:inferred:u_done_fifo.wr_bin_q[0],...,wr_gray_q[3]/ENA``)
and nothing else. eco-g is eco-f with that fix; its edit removes 733 cells of
rel-c (eco-f 707), the gate's old enable cone among them.

The router of the repair rounds left one wire loop on a net of rel-c near
the change (``check_wiring``: 1 fault, a loop) in every layout from eco-c on
but eco-e; the sign-off's routing check passed on eco-d, eco-f and eco-g.

eco-g against rel-c, from ``eco/cells_diff.py`` and ``make cell-classes``:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - Figure
     - rel-c
     - eco-g
   * - Cells added / removed / resized / moved
     - 
     - 1,360 / 732 / 0 / 0
   * - Added: flops, gates, logic, buffers, hold cells
     - 
     - 153, 10, 1,099, 7, 91
   * - Removed: logic, buffers, hold cells
     - 
     - 711, 10, 11
   * - Final cells without taps, fill and macros
     - 73,198
     - 73,826
   * - Flops
     - 17,284
     - 17,437
   * - Register gates: synthesis / RTL queue / macro / controllers
     - 572 / 325 / 20 / 4
     - 574 / 333 / 20 / 4
   * - Other logic
     - 40,486
     - 40,871
   * - Hold cells
     - 13,040
     - 13,120
   * - SLVT share
     - 7.06%
     - 8.43%
   * - Utilization, final
     - 55.57%
     - 55.81%
   * - Nets rerouted (the sign-off's count)
     - 
     - 3,034
   * - Nets of rel-c whose wires the edit removed
     - 
     - 664 of 1,945 changed nets

5 Clock insertion and skew
==========================

Fabric insertion was read at the ECO's placement, before routing
(``make eco-insertion-placed``, finding E4), and on the final database. At
placement the changed clock nets have no wires, so the read gives their
pins' loads alone; it put the new sinks at 267.3 to 286.0 ps in capture at
SS, and routing added up to 30 ps. The final read:

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Fabric, pin to sink (ps)
     - rel-c
     - eco-f at placement
     - eco-f final
   * - func SS
     - 251.3 to 284.8, skew 33.5
     - 251.2 to 282.1, skew 30.9
     - 252.3 to 311.6, skew 59.3
   * - capture SS
     - 255.2 to 288.7
     - 255.1 to 286.0, skew 30.9
     - 256.2 to 315.5, skew 59.3
   * - func FF, skew
     - 20.5
     - 17.2
     - 36.0
   * - new sinks, capture SS
     - 
     - 267.3 to 286.0
     - 283.3 to 315.5

The latest fabric sinks are the flops of the new completion entries, behind
the new gates on ``clknet_leaf_13`` (entry 15 at 311.6 ps in func at SS);
that leaf net now drives rel-c's eight completion gates and the ten new
gates. Skew stays inside the 80 ps limit with 20.7 ps to spare, against
33.5 ps in rel-c. The core tree is unchanged; its latest sink reads 342.1 ps
in capture at SS (rel-c 340.5 ps), at flops of the canvas buffer's
descriptor queue beside the change, whose clock wires the repair's router
moved (up to +6.3 ps there).

6 Sign-off
==========

``signoff run signoff/tfe_eco.toml --record`` on eco-g (commit ``e988721``,
started 05:59) gave::

    PASS  equiv        6 of 6 items passed, 500 s
    PASS  frozen       6 of 6 items passed, 679 s
            note: placement: frozen.except allows 732 changes
    PASS  rtl          6 of 6 items passed, 733 s
    PASS  power        6 of 6 items passed, 1608 s
    PASS  slack        54 of 54 items passed, 1665 s
    PASS  ir           2 of 2 items passed, 2124 s
    PASS  gatesim      24 of 24 items passed, 2642 s
    PASS  mutants      2 of 2 items passed, 3038 s
    PASS  goals        14 of 14 items passed, 0 s
    PASS  faults       8 of 8 items passed, 389 s
    N/A   record       28 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS tfe-eco: 31 passed; not applicable: antenna, levels, record

Timing on extracted wires, 5% derates, worst of each mode:

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Mode
     - Setup at SS (ps)
     - Hold at FF (ps)
     - rel-c setup / hold (ps)
   * - func
     - +52.8
     - +7.6
     - +37.4 / +7.7
   * - capture
     - +52.8
     - +7.6
     - +37.1 / +7.7
   * - shift
     - +1,133.1
     - +0.3
     - +1,133.1 / +1.2

rel-c's worst setup path ran from ``axi_bvalid`` into ``owed`` (+37.4 ps in
func at SS). In eco-g ``axi_bvalid`` meets one gate before ``accepted_q``
(+170.1 ps) and ``axi_bresp[1]`` goes straight to ``accepted_error_q``
(+154.0 ps), finding E2. The worst fabric paths in func at SS run from the
canvas buffer's descriptor read pointer (``u_canvas_buffer.rd_bin_q[0]``) through the descriptor read
and ``issue`` into ``reserved[3]`` (+52.8 ps) and into the ``last_marks``
enables (+70.2 ps at ``last_marks[112]``), and from ``mark_read[2]`` through
the 128:1 mark read and the adder into ``answered[4]`` (+86.4 ps); capture
gives the same paths. The worst core paths run from
``pipe_pay_ready[3]`` into the dispatcher's payload queue (+60.4 ps), as in
rel-c. Hold in shift at FF is worst at a core chain's first flop from
``scan_in[13]`` (+0.3 ps, rel-c +1.2 ps), a path that the ECO did not
change; the extraction of the wires beside it moved.

Power on the workload (the bench's workload run, patched bench) and the
other figures:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - rel-c
     - eco-g
   * - Total power
     - 69.91 mW
     - 70.16 mW
   * - Registers plus clock network
     - 9.58 mW
     - 9.72 mW
   * - Macros / sequential / clock network / combinational
     - 57.28 / 4.49 / 5.09 / 3.05 mW
     - 57.28 / 4.58 / 5.15 / 3.15 mW
   * - Static IR drop, VDD / VSS
     - 1.45% / 1.28%
     - 1.45% / 1.28%
   * - Cells at synthesis
     - 54,320
     - 54,629
   * - Coverage, lines / branches
     - 100% / 99.8%
     - 100% / 99.8%
   * - Mutants, all / control
     - 29 of 30 / 18 of 20
     - 29 of 30 / 18 of 20

The frozen check against rel-c's final DEF passed with the 732 removed cells
listed under ``except``: ports, pins, pin order, outline and placement are
rel-c's. The eight faults of the new checks (``[[fault]]``) each failed the
bench run that holds their check, 8 of 8; the first lines of two::

    tracker_64: BENCH FAIL: canvas rate 0.5192 beats per core cycle at a B latency
      of 140 ns, expected 1.0000 within 0.5%
    status_first_after_ring_reset: BENCH FAIL: ring packet write=0 resp=0 at
      5408, expected write=0 resp=1 at 5408

The mutant survivors are rel-c's three (24, 104 and 110, README), none in
the changed code; the one branch not covered is in the W queue
(``tfe_axi_write.sv:196``), which the change did not touch. The rows of the run are in
``runs/signoff.csv`` under the name ``tfe-eco``.

7 Project scripts
=================

Every project script of release 1.4 ran on eco-g (``make eco-checks``'s
parts, run one by one beside the sign-off on other cores) and passed:

* Insertion report: core 296.4 to 337.4 ps (func) and 301.8 to 342.1 ps
  (capture) at SS, fabric as section 5, every domain passes.
* Gate timing: synthesis gates +129.8 ps (SS setup) and +63.0 ps (FF hold),
  the two new inferred gates +425.3 and +131.3 ps, queue gates (333 by
  name, the settings' count for the ECO) +73.2 and +37.1 ps, macro gates
  +304.0 and +76.7 ps.
* Scan enable: every SE pin and test enable reached (17,421 flops, 574
  register, 333 queue and 20 macro gates), latest 1.71 ns, 4.15 ns of slack.
* Floorplan check (utilization 55.81%, SLVT 8.43%, 32 chains) and pin order
  (178, 368 and 1,312 pins in order): pass.
* Scan shift on the final netlist: 32 of 32 chains, fabric 474, 473 and 474
  flops, longest 555.
* Four-state reset on the patched RTL: 3,753 samples, no unknown control
  output.
* The ECO's netlist against rel-c outside the change set: 317 changed and
  173 added roots, all in the change set, 21,740 proved equal; its bad input
  (the AR valid flop's input inverted) was refused.
* The ECO's netlist against the new netlist at every root: 21,267 proved
  equal; its bad input was refused. The change set's bad input (a register
  of rel-c renamed away) was refused.
* Entry hold at FF on the final database: every pair reported, worst 14.6 ps
  (the dispatcher's entry 1 into entry 0).
* Unit tests on the patched copy: controller, SRAM wrappers, scoreboard,
  dispatcher and handshake, each pass.
* The equivalence checker on the final netlist against the patched RTL,
  guided by the patched copy's synthesis stages: equivalent (exit 0), in
  about 4 minutes. On eco-f the same run ended without an answer after
  3,600 s: "runs made paired registers differ, but no port showed it", which
  was the done FIFO's gate of section 4.

8 Rebuild from a clean clone
============================

A clean clone of commit ``22155d5`` with an empty build folder and an empty
``HOME`` ran ``make gds`` (7.5 minutes) and ``make eco-final`` (9.9 minutes,
both at 8 threads on cores 0 to 7). rel-c's synthesized netlist and final DEF
were byte for byte those of ``build/flow``, and the ECO's synthesized
netlist, change set, final DEF and final netlist byte for byte those of
eco-g, on which the sign-off above ran. The sign-off and the project scripts
were not run on that clone.

9 Release run
=============

The release run cloned commit ``4835fa9`` into a new folder, with an empty
build folder and an empty ``HOME``, and ran ``make signoff`` at 8 threads
(``CPUS=7-14``). It took 130 minutes 45 seconds and exited 0. rel-c's final
DEF was byte for byte that of ``build/flow``. The sign-off with the release
bars gave::

    SIGNOFF PASS tfe: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS tfe-eco: 32 passed; not applicable: antenna, levels

The ECO's figures were those of its record sign-off (section 6): setup
+52.8 ps in func and capture and +1,133.1 ps in shift at SS, hold +7.6 ps
in func and capture and +0.3 ps in shift at FF, 70.16 mW, 54,629 cells at
synthesis, IR drop 1.45%. rel-c's were those of release 1.4 (setup +37.4 ps,
hold +7.7 ps and +1.2 ps, 69.91 mW). Every project script passed on both,
the ECO's checks included (insertion, scan enable, gate timing, floorplan,
pin order, scan shift, reset, equivalence, the two comparisons of the
change set, their bad inputs, entry hold and the unit tests). Commit
``4835fa9`` is release 1.5 and carries the tag ``v1.5``.

10 What failed or was not run
=============================

* eco-a to eco-f failed or were set aside as section 4 says; eco-f failed
  the sign-off's equivalence check.
* On eco-f the equivalence checker gave no answer against the patched RTL
  (section 7); on eco-g it proved the pair.
* The fabric insertion read at placement gives the changed clock nets no
  wire (section 5).
* One wire loop on a net of rel-c (section 4).
* Nothing else: the sign-off's gate-level runs of the patched bench passed
  on the synthesized and the final netlist (24 of 24).
