.. ===========================================================================
.. release-1.3.rst  Release 1.3: macro clock gating
.. ===========================================================================

=================================
Release 1.3: macro clock gating
=================================

Release 1.3 gates the 20 macro clock pins, which drew 47.36 mW of release
1.2's 106.39 mW on the workload because the kit's typical macro views charge
1.345 pJ on every clock edge. It keeps release 1.2's outline, pins, ports,
behaviour at the ports, macros, clocks, modes, constraints by mode and limits.
The specification's section 15 gives the rules. This record gives the runs in
order: the review, the RTL and tests, the first synthesis, the trial tree
macro-trial, the release layout macro-a, its sign-off with ``--record``, the
project scripts and the clean-clone run of the release commit.

1 Review and specification
==========================

The review of the plan's section on macro clock gating, made from the
requirements and the plan with the kit's Liberty, gave the findings M1 to M4
of the design review, section 5, each with its test or run. M1 fixed the
tree rule before any layout: the macro pin stays the sink, and its gate stands
in place of the pin's last buffer. M2 set the rule of the wrapper test. M3 set
the power goal at 80.0 mW with 3.9 mW of allowance. M4 put the logic that
feeds only the macros on the specification's list of logic not tested by
scan (section 11). The specification's section 15 states why a latch-based
gate takes the access cycle's own enable, which the record of release 1.2
said would have to be known a cycle ahead.

2 RTL and tests
===============

Each SRAM wrapper instantiates one ``tfe_clock_gate`` per macro clock pin
(``u_clock_gate`` on a single-port macro's ``clk``, ``u_write_gate`` and
``u_read_gate`` on a two-clock macro's ``wclk`` and ``rclk``). The enable is
the port enable of that cycle (``ce_in``, ``wen_in``, ``ren_in``), and the
test enable is ``scan_en``, brought to the wrappers by a new ``test_enable``
input of the pipe buffer, the offset table, the read-return FIFO and the
canvas buffer. Nothing else in the units changed. No gate uses a superset
enable.

The new wrapper test (``make sram-clock``, in CI and in ``make signoff``)
runs each wrapper alone with the project's macro models and the kit's Verilog
model of the ICG. It passed 21 of 21 checks over 2,000 func, 600 capture and
300 shift cycles at each of the four clock pins. Its self-test failed the
test on a gate held open (8 checks, a macro edge in a cycle with the enable
low) and on a gate never opened (16 checks, no macro edge in an access
cycle).

The locked testbench passed its twelve runs on the gated RTL under the
sign-off tool (``--only lock,design,bench,coverage,mutants``), and the same
runs with seeds 101, 102 and 103 passed 36 of 36 on the RTL, 36 of 36 on the
synthesized netlist and 36 of 36 on the final netlist of macro-a, each from
the sign-off tool's own builds. The four-state reset simulation passed on the
gated RTL (3,753 samples, none unknown), the scan shift passed on the first
gated placed netlist (32 of 32 chains, longest 573 flops), and the
equivalence check proved that netlist equal to the RTL in 37 s, all before
the trial tree was judged.

The mutants read 30 of 30 and 19 of 20. Four mutants of the draw touch the
gated wrappers. The enable inverted at ``ce_in`` of ``pipe[7]``'s macro and at
``wen_in`` of a read-return macro, and the read term of ``pipe[0]``'s
``write | read`` stuck at 0 (which feeds both the gate and ``ce_in``), were
caught. A macro gate's test enable stuck at 0 was set aside by the sign-off
tool's rule for scan-mode mutants.
No drawn mutant only held a gate open; such a mutant would change power and
not function, and the wrapper test catches it (its ``sram_gate_open`` case).
The survivor is release 1.2's mutant 105 (``fab_hold`` stuck at 0), with the
same cause.

3 First synthesis
=================

Synthesis kept the 20 gates as ``ICGx2_ASAP7_75t_SL`` under their RTL names
and gave the register gates exactly as in release 1.2::

    Note: [SEQ-011] module tfe: 573 clock gates for 9861 bits, of which 0 keep
    a multiplexer; no gate for 40 bits in small sets and 288 with a late or
    untimed enable
    Note: [FLOW-040] 59151 cells, 17796 of them registers, area 22891.1

The cells at synthesis by class, against release 1.2's RTL synthesized on this
machine, are below (macros not counted).

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Class
     - Release 1.2
     - Release 1.3
     - Change
   * - Flops
     - 17,796
     - 17,796
     - 0
   * - Register clock gates (ICGx4)
     - 573
     - 573
     - 0
   * - Controller and macro clock gates (ICGx2)
     - 4
     - 24
     - +20
   * - AO32x1 (hold and reset cells)
     - 8,379
     - 8,655
     - +276
   * - Inverters
     - 12,563
     - 12,598
     - +35
   * - Other logic
     - 19,456
     - 19,489
     - +33
   * - Cells at synthesis
     - 58,771
     - 59,135
     - +364

Only the 20 gates are new logic. The other 344 cells come from synthesis
mapping the unchanged logic differently (its latest estimated path moved from
the write master to the gather), and the gating of every register bit is
unchanged. The count stays below the goal of 71,655.

4 Trial tree macro-trial
========================

The gated netlist ran the flow on release 1.2's floorplan scripts through
clock-tree synthesis in a build folder of its own (stage 4_cts). The clock-tree step
takes each macro gate's clock pin off the clock before the tree is built,
swaps the gate to ``ICGx8DC_ASAP7_75t_SL`` and, after the tree, joins its
clock pin to the input net of the nearest leaf buffer and places it at the
macro pin, in place of release 1.2's ``BUFx8_ASAP7_75t_SL``. The kit's gates
drive a 27 fF load at 40 ps input slew in 30.1 ps (ICGx8DC), 36.2 ps
(ICGx5p33DC), 43.2 ps (ICGx4DC), 50.1 ps (ICGx4) and 73.7 ps (ICGx2) at SS,
against 42.0 ps for the BUFx8, so only the DC cells of x5.33 and x8 keep the
macro pins from arriving later. The insertion script read both databases of
that stage (placement-estimated wires).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure (4_cts, func, ps)
     - Release 1.2
     - macro-trial
   * - Core sinks, SS
     - 296.1 to 339.3, skew 43.2
     - 287.7 to 339.0, skew 51.3
   * - Core macro pins, SS
     - 318.0 to 339.3
     - 297.1 to 334.4
   * - Macro gates' clock pins to macro pins, SS
     - BUFx8, about 42
     - 32.1 to 35.8
   * - Core latest sink, capture, SS
     - 343.4
     - 343.1
   * - Core sinks, FF
     - 166.7 to 201.9, skew 35.2
     - 159.7 to 197.7, skew 38.0
   * - Fabric sinks, SS
     - 255.1 to 274.9, skew 19.8
     - 276.9 to 306.3, skew 29.4
   * - Fabric macro pins, SS
     - 268.0 to 274.9
     - 283.9 to 293.0

Pin by pin, every core macro pin arrived 3.8 to 25.5 ps earlier than in
release 1.2 at SS (0.8 to 20.6 ps at FF). The fabric pins arrived 9.0 to 21.2
ps later, with the whole fabric tree: the tree builder gave it one more level
for the changed placement (1,182 tree buffers against 1,107, and a path depth
of 2 to 12 buffers against 2 to 11 in its report), which is not the gates'
doing, since a gate sits one stage from its macro pin. The enables at the
macro gates had +562.5 ps of setup at SS and +78.0 ps of hold at FF. The tree
rule was therefore kept as tried, with no gate balanced as a sink, and the
full layout followed.

5 Layout macro-a
================

Macro-a ran the flow from synthesis to GDS on the frozen outline and pins,
with release 1.2's settings and the new clock-tree step (about ten minutes at
eight threads). Global routing ended with 15 gcell edges over the adjusted
capacity, all with free tracks, and detailed routing with no violation. The
final flow report read core setup +14.0 ps and fabric +33.3 ps at SS, hold
+8.9 ps (core), +9.3 ps (fabric), +5.9 ps (ring) and +8.0 ps (scan) at FF. The
committed LEF and pin order are equal to the views built from macro-a (``cmp``
and the rebuilt check); the SDC and insertion views were renewed, as their
reference pins and arrivals follow the tree.

.. image:: release-1.3-layout.png
   :width: 600

6 Sign-off of macro-a
=====================

``signoff run signoff/tfe.toml --record -j 10`` on layout macro-a took 89
minutes and wrote ``runs/signoff.csv``::

    PASS  rebuilt      6 of 6 items passed, 0 s
    PASS  bench        18 of 18 items passed, 114 s
    PASS  equiv        6 of 6 items passed, 253 s
    PASS  crossings    15 of 15 items passed, 285 s
    PASS  rtl          6 of 6 items passed, 427 s
    PASS  gatesim      24 of 24 items passed, 1557 s
    PASS  electrical   19 of 19 items passed, 1769 s
    PASS  slack        54 of 54 items passed, 1782 s
    PASS  power        6 of 6 items passed, 1848 s
    PASS  mutants      2 of 2 items passed, 1926 s
    PASS  drc          3 of 3 items passed, 1965 s
    PASS  ir           2 of 2 items passed, 2271 s
    PASS  clocks       27 of 27 items passed, 5320 s
    PASS  sdc          35 of 35 items passed, 5325 s
    PASS  goals        9 of 9 items passed, 0 s
    N/A   record       23 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS tfe: 29 passed; not applicable: frozen, antenna, levels, faults, record

A first start of the run stopped at once on the rebuilt check, because the
committed SDC and insertion views were still release 1.2's; they were renewed
from macro-a and the run was started again. Its worst paths were::

    setup/func/SS    0.025456 ns, u_offset_table.request_beats[0]$_DFFE_PP_/QN
                     to u_offset_table.next_beat[34]$_DFFE_PP_/D
    hold/func/FF     0.009798 ns, u_reassembly.out_data[54]$_DFFE_PP_/QN
                     to u_canvas_buffer.u_sram_low.u_macro/wdata_in[54]
    hold/capture/FF  0.009798 ns, the same path
    hold/shift/FF    0.006357 ns, u_ring_node.canvas_base_q[10]$_DFFE_PP_/QN
                     to u_ring_node.cfg_canvas_base[10]$_DFFE_PP_/D
    setup/shift/SS   1.154 ns, fab_rst_n to u_fabric_reset.u_pin_sync.meta_q$_DFF_P_/D

Capture gave the func setup figure. Setup lost 20.7 ps against release 1.2
(+46.1 ps), and 32 endpoints now lie within 50 ps of their setup time (one in
release 1.2). They are the 40-bit address sums of the offset table, the
parser, the gather and reassembly, and none passes a macro or a macro gate.
The worst one, which had +122.3 ps in release 1.2, is a ripple chain of about
20 OR stages that synthesis mapped for this netlist, launched 55.7 ps after its
capture flop's clock (26.5 ps of it returned as common-path pessimism) from a
flop behind a third leaf level of the tree. Hold at FF gained 1.5 ps (func),
2.1 ps (capture) and 0.8 ps (shift).

At the macros, the worst hold at a pipe buffer's 128 write-data pins is
+9.9 ps at FF (``pipe[6]`` ``wd_in[45]``, +9.1 ps in release 1.2), and the
worst at any macro input +9.8 ps (the canvas buffer's ``wdata_in[54]``). The
read data out of the macros has +842.3 ps of setup at SS from a pipe buffer
(+828.7 ps in release 1.2), +848.1 ps from the read-return FIFO (+817.4 ps)
and +222.4 ps from the offset table (+232.9 ps), and the worst setup into a
macro input is +316.6 ps (+330.9 ps). These rest on the macros' typical-only
views.

The goals read 76.08 mW of power (at most 80.0), 15.228 mW for registers and
clock network (at most 15.7), 59,135 cells (at most 71,655) and 70 stall
beats (at least 56). Power by group: macros 57.28 mW (87.58 in release 1.2),
sequential 9.21, clock network 6.02 and combinational 3.57 mW (leakage
3.24 mW of the total). Coverage read 100% of lines and 99.8% of branches, the
mutants 30 of 30 and 19 of 20. IR drop read 1.64% (2.12% in release 1.2). The
sign-off's ``clock_skew_ns``, taken over all clocks, read 124.9 ps (126.8 ps
in release 1.2); it has no bound there, and the per-domain skew is the
insertion script's.

7 Project scripts on macro-a
============================

.. list-table::
   :header-rows: 1
   :widths: 24 56 20

   * - Script
     - Result
     - Verdict
   * - Insertion delay
     - Core 275.3 to 324.3 ps (func) and 279.4 to 328.4 ps (capture) at SS,
       skew 49.0 ps; 152.3 to 185.1 and 153.6 to 186.5 ps at FF, skew 32.9
       ps. Fabric 262.3 to 290.8 and 264.9 to 293.4 ps at SS, skew 28.5 ps;
       153.3 to 171.7 and 153.8 to 172.2 ps at FF, skew 18.4 ps. Core ungated
       flops 281.2 to 322.7, gated 275.3 to 324.3, macro pins 287.7 to 318.9
       ps (func SS), each 30.5 to 34.5 ps behind its gate's clock pin
     - pass
   * - Gate timing
     - 573 register gates and 20 macro gates, every enable timed; register
       gates setup +66.7 ps at SS, hold +46.5 ps at FF; macro gates setup
       +317.1 ps, hold +82.3 ps; func and capture alike
     - pass
   * - Scan enable
     - 17,780 SE pins (latest 1.36 ns), 573 register gate and 20 macro gate
       test enables (latest 1.25 and 1.13 ns) reached; worst slack 4.51 ns in
       the 6 ns window
     - pass
   * - Floorplan check
     - Die 280.584 x 175.770 um as frozen; 51.80% placed, 53.94% final; SLVT
       7.10% of 78,244 logic cells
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
   * - Wrapper test
     - 21 of 21 checks; both bad inputs fail
     - pass
   * - Controller testbench
     - 774 checks
     - pass

The bad inputs of the gate-timing and scan-enable checks failed as they must
(``make test-gate-timing``, ``make test-scan-enable``)::

    PASS gate timing: 1,200 ps of uncertainty failed
    gate timing: macro gate pipe[0].u_buffer.u_sram.u_clock_gate.u_icg enable slack -988.9
    PASS gate timing: macro gate pipe[0].u_buffer.u_sram.u_clock_gate.u_icg with its enable 1,500 ps late failed
    PASS scan enable: a 1 ns window failed
    PASS scan enable: register gate clockgate$_1 with its test enable tied low failed
    macro clock gates 20, test enables reached 19
    PASS scan enable: macro gate pipe[0].u_buffer.u_sram.u_clock_gate.u_icg with its test enable tied low failed

8 Macro clock pins
==================

The table below gives, from the power check's ``power/instances.tsv`` and its
activity file on macro-a, each macro's clock-pin power (toggle rate at the
macro pin times the typical view's 1.345 pJ an edge) beside release 1.2's
(burst-c), its port's share of accessed cycles on the workload (the static
probability of its gate's enable) and its gated clock's toggle rate as a
share of its clock's.

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 14 14 14

   * - Macros
     - Pins
     - Release 1.2 (mW each)
     - Release 1.3 (mW each)
     - Accessed
     - Gated clock toggles
   * - Pipe buffers, ``pipe[0..7]``
     - ``clk``
     - 2.287
     - 0.394 to 0.410
     - 17.2 to 17.9%
     - 17.2 to 17.9%
   * - Offset table, ``g_bank[0..3]``
     - ``clk``
     - 2.287
     - 0.033 to 0.035
     - 1.5%
     - 1.5%
   * - Read-return FIFO, write (fabric)
     - ``wclk``, 2
     - 2.690
     - 1.662
     - 61.8%
     - 61.8%
   * - Read-return FIFO, read (core)
     - ``rclk``, 2
     - 2.287
     - 1.662
     - 72.7%
     - 72.7%
   * - Canvas buffer, write (core)
     - ``wclk``, 2
     - 2.287
     - 1.759
     - 76.9%
     - 76.9%
   * - Canvas buffer, read (fabric)
     - ``rclk``, 2
     - 2.690
     - 1.759
     - 65.4%
     - 65.4%

The pins draw 17.06 mW in all, against 47.36 mW in release 1.2: 3.24 mW at
the pipe buffers, 0.14 mW at the offset table, 6.65 mW at the read-return
FIFO and 7.04 mW at the canvas buffer. Each gated clock toggles in exactly its
port's accessed cycles, as no gate takes a superset enable, so the saving of
30.30 mW equals the estimate of the specification's section 15.7. The 20
gates draw 0.13 mW. The macro group reads 57.28 mW with the fixed 38.0 mW of
the power settings. These are estimates on the typical-only macro views.

9 Clean run of the release commit
=================================

Commit ``d847c74`` was cloned into an empty folder on this machine and
``make signoff`` was run there with an empty build folder (``CPUS=0-7``, 8
threads). It synthesized the RTL, ran the flow to GDS, built the views, ran
``signoff run signoff/tfe.toml --release -j 8`` (``signoff-release``) and then
the project's scripts, the controller testbench and the wrapper test. It ended
with exit 0 after 99 minutes, of which the sign-off command took 87. The final
DEF and the committed views were equal, byte for byte, to those of macro-a.
The report is marked as a release::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  rebuilt      6 of 6 items passed, 0 s
    PASS  bench        18 of 18 items passed, 207 s
    PASS  equiv        6 of 6 items passed, 311 s
    PASS  crossings    15 of 15 items passed, 356 s
    PASS  rtl          6 of 6 items passed, 526 s
    PASS  slack        54 of 54 items passed, 1520 s
    PASS  power        6 of 6 items passed, 1892 s
    PASS  gatesim      24 of 24 items passed, 1984 s
    PASS  ir           2 of 2 items passed, 2684 s
    PASS  drc          3 of 3 items passed, 2921 s
    PASS  mutants      2 of 2 items passed, 2988 s
    PASS  clocks       27 of 27 items passed, 5202 s
    PASS  sdc          35 of 35 items passed, 5205 s
    PASS  goals        9 of 9 items passed, 0 s
    PASS  record       25 of 25 items passed, 0 s
    SIGNOFF PASS tfe: 30 passed; not applicable: frozen, antenna, levels, faults

The project's scripts in the same run::

    69368 sink arrivals in build/flow/6_final.insertion.tsv
    register clock gates 573, test enables reached 573
    macro clock gates 20, test enables reached 20
    scan enable: every sink settles within the window
    register gates 573, enables timed 573
    macro gates 20 (core 16, fabric 4), enables timed 20, worst slack 317.1
    macro gates 20 (core 16, fabric 4), enables timed 20, worst slack 82.3
    outline: die 280.584 x 175.770 um (frozen 280.584 x 175.770)
    SLVT share 7.10% (5556 of 78244 logic cells)
    FLOORPLAN CHECK PASS
    SCAN SHIFT PASS: 32 of 32 chains
    RESET X PASS
    EQUIVALENCE PASS
    774 passed, 0 failed
    SRAM CLOCK PASS
    21 passed, 0 failed

The recorded run of section 6 came first, because the release bars compare
the figures with the committed record and ``--release`` cannot be combined
with ``--record``. ``make signoff`` runs the sign-off command with
``--release``, so the clean run is also the ``--release`` run, and it was not
repeated apart. ``.ci/run`` on a clean clone of commit ``a185fbe`` passed in
23 minutes beside this run (``CPUS=11-14``, 4 threads). The project's own rows
in ``signoff/pending`` (cells, utilization) are not keys of the sign-off
command, so no release bar read them; they stay open in the README.

10 What failed or was not run
=============================

The first start of the recorded run failed the rebuilt check until the
committed SDC and insertion views were renewed (section 6). Two margins were
lost against release 1.2 and were not won back, since every limit holds:
setup at SS by 20.7 ps, on address sums that synthesis mapped differently, and
the fabric tree's latest sink by 25.3 ps with 9.3 ps more skew, from the extra
level that the tree builder gave it. No drawn mutant held a macro gate open,
so that fault was seen only by the wrapper test's own bad input. The wrapper
test runs each wrapper alone on zero-delay models with enables that change
only at rising edges; the gates' timing is left to the gate-timing check and
their test enables' wiring to the scan-enable check. The gate-timing check's
fault for an enable without a timed path was not triggered on real data. Scan
does not test the macro gates' enables and the logic that feeds only the
macros (specification, section 11).

The weaknesses of release 1.2 stay open, since the testbench is locked: no
testbench run delays B by 70 or 90 ns (finding D9), a B response counted twice
is caught only indirectly, and the status-read check after a reset was not
seen to fail on its own fault. The scan shift simulation still runs without
the cells' delays. The Liberty views are not committed. The README's commands
that rebuild releases 1.0, 1.1 and 1.2 were tried from a fresh clone of main
up to ``make -n signoff`` (clone, check out the commit, and the first flow
command), not through a whole rebuild; release 1.3's command is the clean run
of section 9.
