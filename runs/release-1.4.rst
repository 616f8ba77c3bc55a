.. ===========================================================================
.. release-1.4.rst  Release 1.4: the release layout on the locked outline
.. ===========================================================================

======================================================
Release 1.4: the release layout on the locked outline
======================================================

Release 1.4's RTL is frozen at commit ``b80de46`` and its outline, derived
from the frozen scan netlist at 53% starting utilization, is 273.942 x
171.180 um (46,893.4 um2); the record *Release 1.4: trial* gives both. This
record gives, in order: the lock and goals, the reading of the trial's core
tree, the trial trees that tested the fixes, the fix kept, the release
layout, its sign-off, the project scripts and the clean-clone run.

1 Lock and goals
================

The locked limits now hold the die area as a goal of 46,424 to 47,362 um2
(the derived outline, 1% either side); ``signoff/tfe.limits.toml`` is their
copy, and ``signoff run --only lock`` passed on it (3 of 3 items). The
testbench, the reference model and the macro models are unchanged.
``signoff/tfe.toml`` sets the power goals of release 1.4: registers plus clock
network at most 12.5 mW and the total on the workload at most 73.5 mW
(release 1.3: 15.23 and 76.08 mW).

2 The core tree of area-trial
=============================

The new report ``scripts/clock_sinks.tcl`` lists the latest sinks of a tree
with the gate each sits behind, the gate's origin (synthesis, RTL queue gate,
macro gate or none), its bank's size and placed span, the buffer levels
behind and above the gate, and the trunk from the ``core_clk`` pin through
the controller to the first branch. Run on area-trial's tree database
(``4_cts``, placement estimate, capture at SS), the 200 latest core sinks
were:

.. list-table::
   :header-rows: 1
   :widths: 22 10 14 54

   * - Behind
     - Sinks
     - Arrivals (ps)
     - What they are
   * - Synthesis gates
     - 149
     - 345.8 to 358.9
     - The latest 16 sit behind ``clockgate$_221`` and ``clockgate$_227``
       (21 flops each, placed over 155 x 96 um, three buffer levels behind
       the gate, whose clock pin arrives at 218 ps); the rest behind gates of
       one level (20-flop banks of the AR FIFO and the reassembly) or none
   * - No gate
     - 47
     - 345.7 to 354.5
     - The offset table's ``l_fields`` and a reset synchronizer, seven
       buffers deep, of which two are ``BUFx4`` pads of about 55 ps each
   * - Macro gates
     - 4
     - 345.8 to 351.7
     - The canvas buffer's write pins and the read-return FIFO's read pins,
       each 33 to 37 ps behind its gate
   * - RTL queue gates
     - 0
     - (latest 335.8)
     - The reassembly's 21-bit beat banks, one to two levels behind

The trunk: the clock pin reaches the controller's fast gate at 11.3 ps, the
select's output at 68.1 ps (the gate, the OR and the select cell), the root
buffer at the west edge at 95.2 ps and the first branch (three loads, at
x = 102 um) at 138.8 ps. Release 1.3's trunk read 144.7 ps at its first
branch, so the trunk is not what moved.

What sets the latest sink is the branch behind ``clockgate$_221`` and
``clockgate$_227``. The tree builder balances the branch behind each gate
against the rest of the tree, so its latest branch sets the latency to which
the others are padded, with its weakest buffer: the offset table's flops sit
behind two such pads. Those two gates each serve 21 bits of one context entry
of pipe 6 in the dispatcher (``context_addr[39]``, ``context_size[15:0]``,
``context_row[3:0]``), which share one enable but feed logic in four places:
the parser (x = 45 to 77 um), the size logic shared by the pipes at the die's
centre (x = 115 um), pipe 6's own column (x = 218 um) and pipe 6's link strip
on the south edge (y = 9 um). Placement pulls each bit to its loads, which is
what spread the bank over 155 x 96 um. The other 22 context banks of the
dispatcher spread the same way (half perimeters of 130 to 250 um) and sit two
levels behind their gates.

3 Trial trees
=============

Each trial ran the tree step from area-trial's placement in a build folder of
its own; the figures are the insertion report's at ``4_cts`` (placement
estimate, capture at SS), and, for the last, the clock-sink report at global
route after the repair there.

.. list-table::
   :header-rows: 1
   :widths: 8 52 20 20

   * - Run
     - Change
     - Latest core sink (ps)
     - Result
   * - t1
     - Every register gate whose placed bank spans more than 60 um (half
       perimeter) split into one copy per placed cluster of at most 30 um:
       84 gates, 149 copies
     - 372.0
     - Worse: 787 tree buffers against 1,180 and 32.0 mm of clock wire
       against 40.8 mm, but the builder hangs the copies at the leaf level,
       so the gates' own delay comes on top of the leaves
   * - t4
     - The same split above 30 um: 300 gates, 369 copies
     - 367.9
     - Worse, for the same reason
   * - t3
     - t1's split, and no ``BUFx4`` in the tree's cells
     - 357.5
     - No better than area-trial
   * - t2
     - t1's split, and the builder told to ignore the time behind gates
     - 431.5 (builder)
     - Much worse: gated branches are no longer balanced
   * - t9
     - No split. After the tree, the tree is routed globally and timed from
       those routes as in capture at SS, and tree buffers above the latest
       sink are resized one size at a time while that lowers it, aim 325 ps
       over four levels: 23 moves
     - 344.6
     - Global route after repair: 346.7 ps by the platform's wire values,
       331.4 ps by the extraction rules
   * - t10
     - As t9, each move judged at the latest sink itself, aim 318 ps over six
       levels: 61 moves
     - 341.7
     - Kept. Global route after repair: 345.9 ps by the platform's wire
       values, 328.1 ps by the extraction rules

The candidates not tried: placing each per-pipe bank in its pipe's eighth of
the width would move bits away from the loads that pulled them (the parser
and the shared size logic at the centre), lengthening those paths by up to
150 um; hanging the spread gates earlier is what the builder already does (at
205 to 222 ps, the earliest gates of the tree); and the trunk matches release
1.3's.

Two estimates were read at global route. The platform's wire values (those
of the insertion report's estimates) read release 1.3's tree at 344.9 ps in
capture before the repair there, and its extracted final read 328.4 ps. The
extraction rules, which the flow's own steps use, read the same tree at
328.8 ps, within 0.4 ps of its extracted final. By the second, t10's latest
core sink in capture is 328.1 ps; by the first, it is 0.9 ps over the aim of
345 ps. The decision rests on the specification's 350 ps on the extracted
layout (section 5).

t10 against area-trial, insertion report at ``4_cts`` (placement estimate,
ps):

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - area-trial
     - t10
   * - Core, func SS: ungated / gated / macro pins
     - 304.0-349.9 / 294.6-354.3 / 313.5-347.1
     - 295.6-333.7 / 287.7-337.1 / 301.2-327.6
   * - Core, capture SS: ungated / gated / macro pins
     - 308.6-354.5 / 299.2-358.9 / 318.1-351.7
     - 300.3-338.3 / 292.4-341.7 / 305.9-332.3
   * - Core skew, SS / FF
     - 59.7 / 38.2
     - 49.4 / 33.6
   * - Core, func FF
     - 164.2 to 202.4
     - 161.1 to 194.7
   * - Fabric, func / capture SS, skew
     - 259.3-293.9 / 263.3-297.9, 34.6
     - 260.9-295.8 / 265.2-300.5, 35.3
   * - Fabric, func FF, skew
     - 146.7 to 174.2, 27.5
     - 147.9 to 175.4, 27.6

The fabric tree is not tuned below the aim and keeps its figures within
2.6 ps.

4 Release layouts rel-a and rel-b
=================================

Rel-a ran the flow from synthesis to GDS and the views on the locked
outline with t10's tree step (commit ``b5af536``); its tree, resizes
included, was t10's, and its extracted insertion read 277.3 to 323.3 ps in
func and 328.1 ps in capture at SS for the core. Its sign-off was stopped
after the ``rtl`` check failed: the check's own synthesis read the AW skid
entries and the completion slots of the write master, unpacked arrays written
one entry a clock gate, as memories that it could not map
(``read_slang: these cells are in no Liberty file and no [[macro]]:
$mem_v2``). Commit ``091267b`` packs the two arrays; the function and every
register are unchanged, the names of 158 registers change from
``address_entry[i][b]`` to ``address_entry[39 i + b]`` and likewise for the
slots, and the RTL check then passed (6 of 6 items). That is the one RTL
change after the freeze, and its reason is the failing check.

Rel-b is the release layout: the same flow from commit ``091267b``. Its
placement differs from rel-a's with the new register names, and its tree
read 357.9 ps before the tree step's moves by the global-route estimate, and
326.3 ps after 23 resizes. The flow's reports, extracted, flow constraints:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - rel-a
     - rel-b
   * - Setup at SS, core / fabric
     - +56.5 / +48.2 ps
     - +47.2 / +53.5 ps
   * - Hold at FF, core / fabric / ring / scan
     - +9.7 / +10.4 / +6.6 / +5.1 ps
     - +7.1 / +11.6 / +7.9 / +6.0 ps
   * - Global-route overflow (all with free tracks), router violations
     - 21 tracks on 20 edges, 0
     - 64 tracks on 64 edges, 0
   * - Cells without fill, utilization at the end
     - 82,854, 56.2%
     - 83,540, 56.4%

The latest core sink in capture at SS, stage by stage (clock-sink report;
release 1.3's databases from its clean-clone build):

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Stage and estimate
     - Release 1.3
     - area-trial
     - rel-b
   * - Tree step (``4_cts``), placement estimate, insertion report
     - 343.1 ps
     - 358.9 ps
     - 344.8 ps
   * - Global route before its repair, platform's wire values
     - 344.9 ps
     - 362.7 ps
     - 344.7 ps
   * - Global route before its repair, extraction rules
     - 328.8 ps
     - 345.4 ps
     - 328.1 ps
   * - Extracted final layout, insertion report
     - 328.4 ps
     - not routed
     - 328.1 ps

5 Sign-off of rel-b
===================

``signoff run signoff/tfe.toml --record -j 10`` on rel-b (commit
``6250a48``) took 92 minutes and wrote ``runs/signoff.csv``::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  rebuilt      6 of 6 items passed, 0 s
    PASS  bench        18 of 18 items passed, 183 s
    PASS  coverage     3 of 3 items passed, 370 s
    PASS  equiv        6 of 6 items passed, 401 s
    PASS  crossings    15 of 15 items passed, 417 s
    PASS  rtl          6 of 6 items passed, 891 s
    PASS  lvs          7 of 7 items passed, 1043 s
    PASS  power        6 of 6 items passed, 1666 s
    PASS  gatesim      24 of 24 items passed, 1943 s
    PASS  electrical   19 of 19 items passed, 1943 s
    PASS  slack        54 of 54 items passed, 1956 s
    PASS  ir           2 of 2 items passed, 2360 s
    PASS  drc          3 of 3 items passed, 2362 s
    PASS  mutants      2 of 2 items passed, 2471 s
    PASS  clocks       27 of 27 items passed, 5438 s
    PASS  sdc          35 of 35 items passed, 5444 s
    OPEN  goals        8 of 9 items passed, 0 s
            fail synth_cells: 55327 (at most 55000) [open: ...]
    SIGNOFF OPEN tfe (not signed off): 28 passed; open: goals; not applicable:
    frozen, antenna, levels, faults, record

Every check passed but the goal on the cells at synthesis, which is on the
pending list; the sign-off command calls that verdict open, and open is not
signed off. Release 1.4 is therefore not signed off. The goal was set at the
RTL freeze (record *Release 1.4: trial*), and no step of the layout changes
the synthesized netlist; meeting it needs 327 fewer cells from synthesis or
the RTL, and then a new layout and sign-off, which this job did not start.

Worst paths (sign-off reports)::

    setup/func/SS      +58.5 ps  u_reassembly.g_pipe[3].read_pointer
                                 to u_reassembly.g_pipe[3].beat_address[35]
    setup/capture/SS   +58.5 ps  the same path
    setup/shift/SS   +1142.7 ps  fab_rst_n to u_fabric_reset.u_pin_sync.meta_q
    hold/func/FF       +10.0 ps  u_gather.g_pair[0].data[81]
                                 to pipe[1].u_buffer.u_sram.u_macro
    hold/capture/FF    +10.0 ps  the same path
    hold/shift/FF       +7.1 ps  u_ar_fifo.storage_q[1][12]
                                 to u_ar_fifo.storage_q[3][13]

Setup gained 33.0 ps against release 1.3 (+25.5 ps); hold at FF in func and
capture gained 0.2 ps, and in shift 0.7 ps. The goals read 70.93 mW of power
(at most 73.5), 10.29 mW for registers and clock network (at most 12.5), 70
stall beats (at least 56) and a die of 46,893 um2 (46,424 to 47,362). Power by
group: macros 57.28 mW, sequential 5.19, clock network 5.09 and combinational
3.36 mW, leakage 3.33 mW of the total (release 1.3: 57.28, 9.21, 6.02, 3.57
mW). IR drop read 1.44% on VDD and 1.27% on VSS, coverage 100% of lines and
99.8% of branches, and the mutants 29 of 30 and 18 of 20, one more proved
equivalent in each draw. The surviving mutants were 24 and 110, which the
scoreboard and dispatcher unit tests catch (``make test-scoreboard``,
``make test-dispatch``), and 104 (``fab_hold``), whose cause the README gives.
The dispatcher test was written for mutant 110, which this draw met first.

6 Project scripts on rel-b
==========================

Each ran on rel-b's final database or netlist (``build/flow``), with the
make target named.

.. list-table::
   :header-rows: 1
   :widths: 24 56 20

   * - Script
     - Result
     - Verdict
   * - Insertion delay (``make views``)
     - Core 280.3 to 324.2 ps (func) and 284.2 to 328.1 ps (capture) at SS,
       skew 43.9 ps; 157.7 to 180.7 and 159.1 to 182.1 ps at FF, skew 23.0
       ps. Ungated flops 297.7 to 324.2, gated 280.3 to 323.6, macro pins
       303.9 to 321.3 ps (func SS). Fabric 252.9 to 289.2 and 257.3 to 290.6
       ps at SS, skew 36.3 ps (func) and 33.3 ps (capture); 143.2 to 161.7
       ps at FF, skew 18.5 ps
     - pass
   * - Gate timing (``make gate-timing``)
     - 897 register gates (572 synthesis, 325 queue, no copies) and 20 macro
       gates, every enable timed. SS setup: synthesis +82.9, queue +86.2
       (from ``axi_wready``), macro +311.8 ps; FF hold: synthesis +64.2,
       queue +22.3 (from ``axi_arready``), macro +78.9 ps; func and capture
       alike. From ``pipe_pay_ready``: +111.0 ps at the worst queue gate
       (+12.5 ps by area-trial's estimate)
     - pass
   * - Scan enable (``make scan-enable``)
     - 17,780 SE pins (latest 1.69 ns), 572 register, 325 queue and 20 macro
       gate test enables (latest 1.51, 1.51 and 1.08 ns) reached; worst slack
       4.17 ns in the 6 ns window
     - pass
   * - Floorplan check
     - Die 273.942 x 171.180 um as frozen; 53.73% placed, 56.39% final (52.89%
       at the floorplan, where the check fails below 53%); SLVT 7.20% of
       77,042 logic cells
     - pass
   * - Pin order (``flow/check_pin_order.tcl``)
     - 178 west, 368 north and 1,312 south pins in the order of release
       1.3's committed view and of the committed view of rel-b
     - pass
   * - Scan shift (``make scan-shift``)
     - 32 of 32 chains on the final netlist, 17,780 flops, longest 573
     - pass
   * - Four-state reset (``make reset-x``)
     - 3,753 samples, none with an unknown control output
     - pass
   * - Equivalence (``make equivalence``)
     - Final netlist EQUIVALENT to release 1.4's RTL in functional mode
     - pass
   * - Equivalence with release 1.3 (``make equivalence-release``)
     - Synthesized netlist EQUIVALENT to release 1.3's RTL (commit
       ``d847c74``)
     - pass
   * - Entry hold (``make entry-hold``)
     - Every path between neighbouring entries meets hold at FF before the
       tree's repair (worst +6.4 ps, beat_entry) and after it; on the final
       layout the worst is +15.5 ps, with 263 hold cells on those paths
     - pass
   * - Wrapper test, controller testbench, scoreboard, handshake, dispatcher
     - 21 of 21 checks; 774 checks; 13,038 checks; 4 acknowledges; 19,590
       cycles with work in flight, none with ``dispatch_busy`` low
     - pass

The bad inputs failed as they must: ``make test-gate-timing`` (1,200 ps of
uncertainty, a macro gate's and a queue gate's enable 1,500 ps late),
``make test-scan-enable`` (a 1 ns window, and a register, a macro and a
queue gate with the test enable tied low), ``make test-insertion-delay``
(limits of 100 and 5 ps), ``make test-entry-hold`` (an entry bit cut from its
select) and ``make test-dispatch`` (``dispatch_busy`` stuck at 0).

7 Cells and hold cells
======================

Final cells by class, from ``scripts/cell_classes.tcl`` on both final
databases (release 1.3: the clean-clone build of ``d847c74``):

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Class
     - Release 1.3
     - rel-b
     - Change
   * - Flops
     - 17,796
     - 17,796
     - 0
   * - Register gates, synthesis / RTL queue / macro / controllers
     - 573 / 0 / 20 / 4
     - 572 / 325 / 20 / 4
     - +324
   * - Other logic
     - 46,140
     - 41,520
     - -4,620
   * - Clock-tree buffers
     - 1,179
     - 1,153
     - -26
   * - Hold cells (the hold list's delay cells and buffers named hold*)
     - 12,268
     - 15,388
     - +3,120
   * - Ties
     - 264
     - 264
     - 0
   * - Cells without taps, fill and macros
     - 78,244
     - 77,042
     - -1,202
   * - Taps / fill
     - 6,779 / 594,138
     - 6,498 / 516,466
     - smaller core

Release 1.3's README counted 11,973 hold delay cells; the count above also
takes the buffers that hold repair named, on both layouts. Hold cells by the
class of path they serve (``make hold-cells``), the largest classes:

.. list-table::
   :header-rows: 1
   :widths: 52 16 16 16

   * - Start, end
     - Release 1.3
     - rel-b
     - Change
   * - Flop to other flop
     - 6,475
     - 7,294
     - +819
   * - Flop to queue entry
     - 1,774
     - 2,129
     - +355
   * - Logic to macro pin
     - 1,068
     - 1,470
     - +402
   * - Input port to queue entry, alone or with other loads
     - 4
     - 654
     - +650
   * - Flop to done bit
     - 361
     - 555
     - +194
   * - Flop to ring register
     - 445
     - 524
     - +79

By register, the reassembly's beat entries take 645 cells on the paths from
``pipe_pix_data`` (none of the hold cells in release 1.3) and 602 on the paths from other beat
entries (260 in release 1.3), of which the entry-hold report counts 208 on
neighbouring entries; the rest serve the two-entry shift from entry 2 into
entry 0, which that report does not pair. The W queue's entries take 109
(61), and the done bits 546 from other done bits (334).

What sets them: in release 1.3 each entry took its input through the
enable's hold select, an AO32 cell whose delay covered most of the hold
requirement, on an ungated clock. In release 1.4 the input reaches the D pin
through the data select alone, and the entry's clock passes its gate, about
30 ps after an ungated flop beside it. A port's minimum input delay is 0 at
the reference pin near the mean arrival of the domain (170.4 ps at FF), so a
``pipe_pix_data`` bit reaches a beat entry as early as that arrival plus its
input buffer, while the entry is clocked as late as 180.7 ps plus its hold
time and the 8 ps of hold uncertainty. Between entries, the launching and the
capturing entries sit behind different gates. The port constraints stay as
they are.

8 What limits the design now
============================

Read from the picture and the worst paths above before the clean-clone run:

* Cells: the goal of 55,000 at synthesis, missed by 327, is the one open
  item, and the requirements' figure of about 50,000 is further off; the
  flops' inverters (QN-only cells) and the queues' data selects hold most of
  the rest (specification, section 16.5).
* Hold: the margins at FF are thin everywhere (+7.1 to +10.0 ps), and the
  hold cells are 20% of the logic cells; the port paths into the gated
  entries and the reassembly's entry-to-entry paths carry most of the growth
  (section 7).
* Insertion delay: 21.9 ps inside the limit of 350 ps in capture, on a tree
  that the flow tunes after it is built. The tree builder's balance still
  follows its latest branch, so a placement that spreads a gated bank further
  can take that margin back.
* Setup: +58.5 ps on the reassembly's and the offset table's 40-bit address
  sums; the fabric's worst is +53.5 ps by the flow's report.
* The picture shows placement density evenly spread, with the low-density
  areas in the channels' mouths and in the west column, as in release 1.3;
  global routing ended with 64 tracks over the adjusted capacity on 64 edges,
  all with free tracks, and detailed routing with no violation.

9 Clean run of commit a44ce01
=============================

Commit ``a44ce01`` (rel-b's flow inputs and views, with its sign-off record)
was cloned into an empty folder on this machine and ``make signoff`` was run
there with an empty build folder and an empty ``HOME`` (``CPUS=0-7``, 8
threads), from 17:58 to 19:50. It synthesized the RTL, ran the flow to GDS,
built the views, ran ``signoff run signoff/tfe.toml --release -j 8`` and then
the project's scripts. The final DEF and the six committed views were equal,
byte for byte, to those of rel-b. The sign-off with the release bars ended::

    PASS  clocks       27 of 27 items passed, 5522 s
    PASS  sdc          35 of 35 items passed, 5525 s
    FAIL  goals        8 of 9 items passed, 0 s
    SIGNOFF FAIL tfe (not signed off): 29 passed; failed: goals; not
    applicable: frozen, antenna, levels, faults

The release bars fail the open item, the cell goal, and nothing else; every
other check passed. The project's scripts all passed: insertion delay (core
280.3 to 324.2 ps func, 328.1 ps capture at SS, as rel-b), gate timing, scan
enable, the floorplan and pin-order checks, the scan shift (32 of 32 chains),
the four-state reset run, equivalence of the final netlist with the RTL and
of the synthesized netlist with release 1.3's RTL, entry hold, the controller
testbench, the wrapper, scoreboard, dispatcher and handshake tests. ``make
signoff`` exited 2 for the sign-off's failure alone. Release 1.4 is therefore
not signed off, no tag ``v1.4`` was made, and release 1.3 stays the release
of record.
