.. ===========================================================================
.. release-1.4-trial.rst  Release 1.4 inventory, synthesis and trial layout
.. ===========================================================================

==============================================
Release 1.4, inventory and trial layout
==============================================

Release 1.4 gates the flop queues' per-entry writes and derives a 53% outline
from the smaller netlist (specification, section 16). This record covers the
inventory, the first synthesis of the frozen RTL (commit ``b80de46``), the
checks of that RTL and netlist, and the trial layout area-trial on the derived
outline, taken through the clock tree and the repair at global route. No
detailed routing and no full sign-off were run: the release layout is a
separate job, started once the outline is locked.

1 Inventory
===========

Release 1.3's RTL was synthesized again with the current script, which gave
release 1.3's netlist (59,135 cells). Its register record lists 6,062 bits on
flops with an enable and no clock gate, against about 6,180 in release 1.1's
figure. The note of synthesis does not count them::

    [SEQ-011] module tfe: 573 clock gates for 9861 bits, of which 0 keep a
    multiplexer; no gate for 40 bits in small sets and 288 with a late or
    untimed enable

Five trial syntheses looked for the cause. The dispatcher synthesized alone
gated ``queue_data`` and ``queue_tag`` in full (2,176 bits). In the flat build
the same banks stayed ungated with the crossing exceptions removed, with the
pipe and AXI budgets cut from 470 and 550 ps to 100 ps, with
``set_keep_registers`` off, and with the dispatcher's queue rewritten with one
named enable per entry and no hold in its data select. Release 1.4 therefore
instantiates the gates in the RTL. The table of banks stands in the
specification, section 16.1.

2 First synthesis of the frozen RTL
===================================

The RTL instantiates 325 gates (``u_load_gate``, ``u_head_gate``,
``u_tail_gate``, ``u_out_gate``) over 5,754 bits. Synthesis lists them with
its own gates, so the flow's list holds 897 register gates::

    [SEQ-011] module tfe: 572 clock gates for 9858 bits, of which 0 keep a
    multiplexer; no gate for 43 bits in small sets and 69 with a late or
    untimed enable
    [FLOW-040] 55343 cells, 17796 of them registers, area 22521.6

The 55,343 cells include the 16 macros. The classes, against release 1.3:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Class
     - Release 1.3
     - Release 1.4
     - Change
   * - AO32x1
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
   * - Register gates, synthesis / RTL
     - 573 / 0
     - 572 / 325
     - -1 / +325
   * - Macro and controller gates
     - 24
     - 24
     - 0
   * - Cells at synthesis, without macros
     - 59,135
     - 55,327
     - -3,808
   * - Standard-cell area at synthesis
     - 9,406.8 um2
     - 9,037.3 um2
     - -369.5 um2

311 bits written under an enable stay ungated, 64 of them in ``last_marks``.
The goal of 55,000 cells is missed by 327 cells and stands in
``signoff/pending``. The gated queues keep a select of two or three inputs in
front of each flop, and the kit's flops have QN alone, so most keep an
inverter. A first version without the ring node's gates gave 55,822 cells.

3 Checks of the RTL and the netlist
===================================

* ``signoff run --only lock,design,bench,coverage,mutants`` on the frozen RTL:
  lock, design, bench (18 of 18), coverage and mutants passed. The bench
  figures are release 1.3's: 1.000 gather and canvas beats per cycle, 3 cycles
  of payload latency, 70 beats of stall absorption, 0.994 at the long latency,
  21,635 cycles of workload.
* The mutants read 28 of 30 (all) and 18 of 20 (control). Survivor 24 (a
  done bit that never sets for slots whose low bits are 3) and survivor 15
  (the ring's flush acknowledge one cycle early) change nothing that the top
  can show under legal use; each is caught by a new unit test,
  ``make scoreboard`` and ``make handshake``, whose self-tests apply the
  mutant and fail (``done_count 6 above the 5 distinct slots reported``;
  ``ring acknowledge of core: fell 1 cycle after the synchronized request,
  not 2``). Survivor 104 (``fab_hold`` stuck at 0) changes only
  ``axi_awaddr`` and ``axi_awlen`` while ``axi_awvalid`` is low, in the reset
  runs, and survivor 109 is an equivalent mutant of the offset table's load.
  No drawn mutant held a queue gate open.
* Seeds 101 to 103 of every bench test, with the sign-off tool's own builds:
  36 of 36 passed on the RTL and 36 of 36 on the synthesized netlist (cells
  from Liberty, no delays, random power-up state).
* The sign-off tool's gate-level check (``--only gatesim``) passed 24 of 24
  on the synthesized netlist and on area-trial's placed scan netlist, each
  test from three random starts and from all ones.
* The scan shift passed on the placed netlist of area-trial: 32 of 32
  chains, 17,780 flops, the longest chain 573.
* The four-state reset simulation passed (3,753 samples, none unknown).
* The equivalence checker proved the synthesized netlist equal to release
  1.4's RTL (34 s) and to release 1.3's RTL, commit ``d847c74`` (34 s,
  registers paired by name, no hints; every register found its partner). A
  netlist with one inverter added failed the second proof with a difference,
  and one with a bank renamed ended without an answer, naming the bank.

4 Outline
=========

The floorplan of the frozen scan netlist gave the areas of the derivation
(``2_floorplan.sizes.txt``)::

    synthesized cells (um2)          9037.340
    scan swap growth (um2)           1297.328
    tap estimate (um2)                255.558
    macros (um2)                    13763.904
    core width (um)                   271.782
    core height (um)                  169.020
    die width (um)                    273.942
    die height (um)                   171.180
    starting utilization (%)           53.017
    pipe channel (um)                  26.622
    middle band (um)                   24.150
    cells with scan and taps        10532.461
    utilization (%)                    52.891

The derivation was iterated once, since the tap estimate depends on the
core's width, and settled at 626 rows of 5,033 sites. The die is 273.942 x
171.180 um (46,893 um2), against the plan's estimate of 273.5 x 171.7 um. The
placed design holds 53.74%, and the floorplan check now fails below 53%. The
pins keep their order on every side (``check-pin-order``: 178 west, 368 north
and 1,312 south pins, PASS; a swapped pair fails).

5 Trial layout area-trial
=========================

Placement, the clock tree and its repair, and global routing with its repair
ran with the release settings on the derived outline, in 10 minutes at 8
threads.

.. figure:: release-1.4-trial-layout.png

   Area-trial at global route: macros, channels and placement density.

Slack by the flow's constraints (placement-estimated wires, ps):

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Stage
     - Setup core / fabric, SS
     - Hold core / fabric, FF
     - Failing
   * - Tree, before repair
     - -140.0 / +46.4
     - -30.3 / -34.9
     - 4 setup, 2,790 and 372 hold
   * - Tree, after repair
     - +28.2 / +31.2
     - +6.8 / +9.8
     - 0
   * - Global route, after repair
     - +59.8 / +61.5
     - +10.8 / +9.8
     - 0

Global routing ended with 14 tracks over on 14 gcell edges, each with free
tracks, all in the pin band of the south edge (release 1.3's run: 16 on 15).
The congestion map below is OpenROAD's own global route of the same placement
on the flow's layers and adjustment, shown as routing use; the figures above
are the flow's router's.

.. figure:: release-1.4-trial-congestion.png

   Area-trial: routing use by OpenROAD's global route.

Insertion delay after the tree (placement estimate, ps):

.. list-table::
   :header-rows: 1
   :widths: 22 13 13 13 13 13 13

   * - Run
     - Core flops
     - Core gated
     - Core macros
     - Core skew
     - Fabric range
     - Fabric skew
   * - func, SS
     - 304.0 to 349.9
     - 294.6 to 354.3
     - 313.5 to 347.1
     - 59.7
     - 259.3 to 293.9
     - 34.6
   * - capture, SS
     - 308.6 to 354.5
     - 299.2 to 358.9
     - 318.1 to 351.7
     - 59.7
     - 263.3 to 297.9
     - 34.6
   * - func, FF
     - 168.7 to 193.7
     - 164.2 to 202.4
     - 173.0 to 191.3
     - 38.2
     - 146.7 to 174.2
     - 27.5
   * - capture, FF
     - 170.3 to 195.3
     - 165.9 to 204.0
     - 174.7 to 192.9
     - 38.2
     - 147.5 to 175.5
     - 28.0

The core's latest sink is over the 350 ps limit by the estimate: 354.3 ps in
func and 358.9 ps in capture, against 339.0 ps for release 1.3's tree read at
the same stage, whose extracted final figure was 328.4 ps. The tree builder
made the core tree one level deeper (path depth 3 to 14 against 2 to 13) and
its clock wire 40.8 mm against 34.5 mm. The latest sinks lie behind synthesis
gates whose banks spread across the die (``clockgate$_221``, 21 flops over
252 um of the dispatcher's pipe 6 context registers, three buffer levels
behind the gate). Gates with tree buffers behind them rose from 155 to 283
(76 of them the RTL's). Four trial trees from the same placement did not
help: a cluster span of 40 or 50 um in place of 30 um gave 366.4 and 357.2 ps,
letting the tree builder copy gates gave 363.3 ps with 1,011 copies, a skew
bound of 60 ps in place of 40 ps gave the same tree, and a slew aim of 60 ps
in place of 50 ps a latest latency of 359.0 ps by the tree builder's own
figure (356.6 ps with 50 ps). Read with global-route
parasitics after the repair at global route, the latest core sink in func is
357.8 ps; release 1.3's tree read the same way at its global route gave
341.0 ps and 324.3 ps once routed and extracted, 16.7 ps less. The same drop
would put release 1.4 near 341 ps in func and 346 ps in capture, inside the
limit by about 4 ps. The release layout therefore has to win back insertion
delay at the latest core sinks, or the limit may hold by only a few ps.

Enable slack at the register gates (gate-timing check, ps):

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Group
     - func SS
     - func FF
     - capture SS
     - capture FF
   * - Synthesis gates (572)
     - +53.8
     - +49.8
     - +53.8
     - +49.8
   * - Queue gates of the RTL (325)
     - +12.5
     - +14.6
     - +12.3
     - +14.7
   * - Macro gates (20)
     - +419.0
     - +71.1
     - +419.0
     - +71.1

The worst queue-gate enable setup comes from ``pipe_pay_ready[7]`` into the
tag gate of the dispatcher's pipe 7 entry 1 (+12.5 ps). Every port of the
check reaches a queue gate. The worst of each at SS in func: ``pipe_pay_ready``
+12.5 to +173.5 ps, ``pipe_pix_valid`` +159.6 to +246.3, ``axi_wready`` +41.1,
``axi_awready`` +157.9, ``axi_arready`` +260.4, ``ring_out_ready`` +4,347.4.
The scan-enable check passed: 572 synthesis gates, 325 queue gates and 20
macro gates reached, 17,780 SE pins, all in the 6 ns window. A queue gate's
enable made 1,500 ps late failed gate timing (-1,324.7 ps), and a queue gate's
test enable tied low failed the scan-enable check.

Hold between neighbouring entries (``entry-hold``) met before repair on every
queue (worst 4.0 ps, ``queue_tag``), and the repairs added 171 delay cells on
these paths (specification, section 16.4). Hold repair as a whole added 11,054
delay cells after the tree and 13,857 after global route, where release 1.3's
final layout held 11,973. The growth lies mostly on the ports' paths into the
gated entries (1,393 on ``beat_entry`` against 539) and into the done bits
(655 against 358). After the tree the design held 79,652 cells without fill
(release 1.3: 81,877) at 55.8% utilization.

``signoff run --early`` on the placed DEF passed: lock, placement, exceptions,
constrained and sdc (81,808 timed endpoints).

6 Not run, failed or open
=========================

* No detailed routing, extraction or full sign-off of release 1.4.
* The latest core sink is over the insertion limit by the placement estimate
  (section 5).
* The cell goal of 55,000 at synthesis is missed by 327 cells.
* The hold cells grew by about 2,700 over release 1.3's final count.
* The outline enters the lock as the die-area goal in the release job.
