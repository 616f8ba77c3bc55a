.. ===========================================================================
.. release-1.4-part3.rst  Release 1.4, part 3: cells at their cause
.. ===========================================================================

===============================================
Release 1.4, part 3: cells at their cause
===============================================

Release 1.4's layout rel-b (commit ``a44ce01``) passed every check of the
sign-off but the goal of 55,000 cells at synthesis (55,327), so its
clean-clone release run failed and release 1.4 was not signed off (record
*Release 1.4: the release layout on the locked outline*). This record gives,
in order: the lock, the cell table of the frozen RTL, the fixes and what each
gave at synthesis and at layout (layouts rel-c1 and rel-c2, which tried the
stored complements), the trial through global route, the release layout
rel-c, its sign-off, the project scripts, the cells and hold cells, what
limits the design now, and the clean-clone run. The plan's section 17 and its design
review (P1 to P5) set the approach; the specification's section 16.5.1 holds
the summary.

1 Lock
======

The lock is unchanged: ``signoff run --only lock`` passed (3 of 3 items) on
the project's copy, with the die-area goal of 46,424 to 47,362 um2, the
testbench, the reference model, the bench pending list and the macro models.

2 Cell table
============

``make cell-table`` (``scripts/cell_table.py``) on the synthesized netlist
of the frozen RTL (rel-b's, 55,343 cells with the 16 macros, 55,327
without) reads::

    INVx1 11976, of them on a flop's QN 9333
    inverter loads (an inverter may count in several classes):
      select of a register   5188
      other logic            1770
      flop D                 1306
      port                   1034
      macro pin              928
      gate enable            2
    cell in front of the D pin:
      INVx1                  6537
      AO32x1                 3525
      AO332x1                1682
      OAI22x1                1070
      port                   703
      fakeram_256x128        512
      AO222x2                501

The inverters that a port or a macro pin forces, by register (all readers of
the register are ports or macro pins):

.. list-table::
   :header-rows: 1
   :widths: 34 8 22 20 16

   * - Register
     - Bits
     - Readers
     - D pin
     - Complement at no cost
   * - ``u_gather.g_pair[0..3].data``
     - 512
     - pipe buffers' write data
     - INVx1 of ``head_q``'s QN
     - yes (the QN itself)
   * - ``u_dispatch.g_pipe[p].queue_data`` entry 0
     - 512
     - ``pipe_pay_data``
     - AO32x1
     - no AOI32 among the allowed cells
   * - ``u_dispatch.g_pipe[p].token_anchor``, ``_row``, ``_col``
     - 192
     - ``pipe_tok_*``
     - OAI22x1
     - yes (OA22x2)
   * - ``u_reassembly.out_data``
     - 128
     - canvas buffer's write data
     - OAI21x1, NAND2x1
     - yes (OA21x2, AND2x2)
   * - ``u_axi_write.data_entry`` entry 0
     - 128
     - ``axi_wdata``
     - AO32x1
     - no
   * - ``u_axi_read.rr_data``
     - 128
     - read-return FIFO's write data
     - AO32x1
     - no
   * - ``u_offset_table.c_data[0..3]``
     - 128
     - offset table banks' data
     - adder cells
     - no
   * - ``u_ring_node.out_q``, ``u_axi_write.address_entry`` entry 0,
       ``u_axi_read.ar_beat``
     - 125
     - ring and AXI ports
     - mixed, AO32x1
     - no

3 Fixes
=======

Each fix was judged at synthesis and on a final netlist, with the hold
cells apart. Three layouts of part 3 ran the whole flow (``make all``, 8
threads, about ten minutes each):

* rel-c1 (21:35, RTL of commit ``c1db252``): stored complements in the
  read-return copies, the reassembly's canvas beat register and the tokens'
  anchor, row and column; 54,727 cells at synthesis.
* rel-c2 (22:16, RTL of ``a955e96``): the tokens back in their own
  polarity; 54,800 cells.
* rel-c (22:57, RTL of ``7a54dc4``): the read-return copies removed, no
  stored complement; 54,320 cells. This is the release layout.

3.1 Redundant registers
-----------------------

A synthesis with the register policy free (``REGISTER_POLICY=free``, a
report only; its netlist was not laid out) gave 55,010 cells against 55,343
with the policy keep (both with the 16 macros). Its register record::

    17285 kept, 512 merged, 54 removed
    merged  u_gather.g_pair[c].data[b]  with u_gather.table_data[b]  (512 bits)
    removed u_gather.rr_mask[0]         constant 0
    removed u_offset_table.a_enable[0]  constant 1
    removed (also under keep) 52 unread bits

Of the kept registers it stores only the two clock controllers'
``trigger_seen_q`` in the complement, so a free polarity alone removes
almost no inverter (11,592 INVx1 against 11,976).

The RTL truly duplicates the table register: the four copies were the
floorplan's per-pair fan-out registers (specification, section 8.3). At
first they were kept for that reason and given the stored complement
(section 3.2); when rel-c2 showed what their fan-out cost at layout, they
were removed (commit ``7a54dc4``) and the eight buffers take
``u_gather.table_data``. Synthesis: 54,320 cells, 1,007 fewer than rel-b's,
with 512 fewer flops. At layout, counting every buffer, inverter and hold
cell from the flops' outputs to the 1,024 data pins of the pipe buffers and
the table register's other readers:

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Read-return write data
     - rel-b
     - rel-c2 (complements)
     - rel-c (one register)
   * - Flops
     - 640
     - 640
     - 128
   * - Buffers, inverters and hold cells behind them
     - 1,980 (1,790 behind the copies)
     - 2,313 (2,123 behind the copies)
     - 521

The two constant bits were left, one flop each.

3.2 Stored complements
----------------------

The cell table named the registers whose readers are all ports or macro
pins. Those whose D pin gives the complement at no cost stored it in rel-c1
(commit ``c1db252``, 832 bits). Synthesis against rel-b's, by cell type::

    INVx1     11976  11165   -811
    OAI22x1    1210   1009   -201
    OAI21x1     406    288   -118
    OA21x2      786    999   +213
    OR2x2       846   1019   +173
    OA22x2      480    594   +114
    AND3x1      629    733   +104
    OA332x1    1661   1734    +73
    total     55327  54727   -600

None was kept:

* Tokens (192 bits into ``pipe_tok_*``): 73 cells at synthesis. On rel-c1
  the sign-off's timing group (``--only slack,electrical,clocks``) failed
  ``port_buffers``: "158 ports meet logic with no buffer or pad between:
  pipe_tok_anchor[0], ...". The flops drove the link's ports directly, and
  a port buffer would take each inverter's place. Withdrawn in
  ``a955e96``; that run was stopped.
* Read-return copies (512 bits): with their inverters gone, the copies'
  flops drove the buffers' data pins, and the layout added repair
  inverters and hold cells (table above: 2,123 cells behind the copies on
  rel-c2, 2,071 on rel-c1, against 1,790 on rel-b, of which 510 were the
  synthesis inverters). 512 saved at synthesis, 843 added at layout.
* The reassembly's canvas beat register (128 bits): 337 cells behind it on
  rel-c2 and 252 on rel-c1, against 283 on rel-b (127 of them the synthesis
  inverters): on rel-c2 the layout added 181 cells for 128 saved.
* The payload queues' output entries (512 bits into ``pipe_pay_data``): a
  trial synthesis saved 36 cells more than rel-c1's set (the AO32x1 select
  has no inverting form among the allowed cells), and the flops would drive
  the ports directly; not laid out.

Layout rel-c2 also read its core tree later: the tree step stopped at
345.3 ps (global-route estimate, extraction rules) on the canvas buffer's
write clock pin, with the trunk's first branch 15 ps later than rel-c1's
(146.2 against 131.3 ps); extracted, 344.9 ps in capture at SS. Its record
sign-off was started at 22:25 and stopped at 22:55, after the checks up to
``crossings`` had passed, when the class counts above showed that its fixes
failed the rule.

3.3 Queues written in place
---------------------------

Not built. The estimate from the table and the review (P1, P2): about 776
of the 2,832 queue selects could go, the dispatcher's payload slots keep a
two-input select unless they are a word pair wide, the beat queue needs two
output entries, and written in place ``pipe_pix_data`` reaches 1,040 slot D
pins with no cell, where rel-b already holds 645 hold cells on those port
paths behind one AO32x1 each. Fix 3.1 brought the cells under the goal with
3,844 fewer final cells, so the rebuild, with its own trial layout and queue
unit test, was left for a later release. No queue changed, so no queue unit
test was written and the comparison with release 1.3 cuts no queue.

4 Trial through global route
============================

Rel-c's global-route database (``5_1_grt``) is the trial; the same run then
continued to the release layout, since nothing had to change between them.
Against rel-b and release 1.3 (release 1.3's figures from its clean-clone
build, on its own outline):

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Release 1.3
     - rel-b
     - rel-c
   * - Cells at synthesis (without macros)
     - 59,135
     - 55,327
     - 54,320
   * - Standard-cell area at synthesis (floorplan report)
     - 9,406.8 um2
     - 9,037.3 um2
     - 8,869.2 um2
   * - Utilization at the floorplan / placed
     - 51.80% (old outline)
     - 52.89% / 53.73%
     - 52.44% / 53.27%
   * - Cells at global route without taps and fill / hold cells
     - not read
     - not read
     - 70,481 / 10,238
   * - Tree step: latest sink before and after its resizes
     - no step
     - 357.9 to 326.3 ps (23)
     - 355.0 to 338.9 ps (56)
   * - Latest core sink after the tree step (``4_cts``), wire values,
       capture / func SS
     - 343.1 ps / not read
     - 344.8 ps / not read
     - 353.4 / 347.9 ps
   * - Latest core sink, capture SS, global route, extraction rules
     - 328.8 ps
     - 328.1 ps
     - 340.0 ps
   * - Latest core sink, func SS, global route, extraction rules
     - not read
     - not read
     - 336.6 ps
   * - Latest core sink, capture SS, global route, platform's wire values
     - 344.9 ps
     - 344.7 ps
     - 360.0 ps
   * - Core skew at global route (wire values), SS / FF
     - not read
     - not read
     - 44.8 / 32.0 ps
   * - Fabric skew at global route (wire values), SS / FF
     - not read
     - not read
     - 40.2 / 32.8 ps (func), 44.5 / 34.1 ps (capture)
   * - Setup at SS, core / fabric, global route before repair (flow)
     - not read
     - not read
     - +54.4 / +20.1 ps
   * - Hold at FF, core / fabric, global route before repair (flow)
     - not read
     - not read
     - +1.1 / +11.7 ps
   * - Gate enables, SS setup (wire values): synthesis / queue / macro
     - not read
     - not read
     - +40.2 / +58.7 / +296.4 ps
   * - Gate enables, FF hold: synthesis / queue / macro
     - not read
     - not read
     - +64.5 / +34.3 / +77.2 ps
   * - Worst queue gate enable from ``pipe_pay_ready``, SS setup
     - no queue gates
     - not read
     - +79.6 ps
   * - Global-route overflow, all with free tracks
     - not read
     - 64 tracks on 64 edges
     - 60 tracks on 57 edges

The tree's aim of 345 ps with global-route parasitics was met by the
extraction rules' estimate (340.0 ps), which read release 1.3 and rel-b
within 0.5 ps of their extracted figures, and missed by the platform's wire
values (360.0 ps, about 16 ps pessimistic); the insertion report by the
wire values at global route (``make insertion-delay INSERTION_STAGE=5_1_grt``)
read 353.4 ps in capture at SS and failed its limit there. The extracted
figure is 340.5 ps (section 5). The whole core tree is about 12 ps later
than rel-b's: its 200 latest sinks lie within 3 ps of each other, behind
synthesis, queue and no gates alike, so the tree builder balanced every
branch to a later mean rather than one branch standing out; the trunk to
the first branch (132.0 ps) is rel-b's.

5 Release layout rel-c
======================

The flow's reports, extracted, flow constraints:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - rel-b
     - rel-c
   * - Setup at SS, core / fabric
     - +47.2 / +53.5 ps
     - +55.9 / +30.4 ps
   * - Hold at FF, core / fabric / ring / scan
     - +7.1 / +11.6 / +7.9 / +6.0 ps
     - +5.6 / +11.3 / +5.6 / +1.8 ps
   * - Global-route overflow (all with free tracks), router violations
     - 64 tracks on 64 edges, 0
     - 60 tracks on 57 edges, 0
   * - Cells without fill, utilization at the end
     - 83,540, 56.4%
     - 79,696, 55.6%

Insertion delay (``make views``, extracted, derates of the constraints):

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Domain, mode, corner
     - rel-b
     - rel-c
   * - Core, func SS
     - 280.3 to 324.2 ps, skew 43.9
     - 296.4 to 337.4 ps, skew 41.0
   * - Core, capture SS
     - 284.2 to 328.1 ps, skew 43.9
     - 301.8 to 340.5 ps, skew 38.7
   * - Core, func / capture FF
     - 157.7-180.7 / 159.1-182.1 ps, skew 23.0
     - 165.9-191.8 / 167.8-192.3 ps, skew 26.0 / 24.5
   * - Core macro pins, func SS
     - 303.9 to 321.3 ps
     - 314.9 to 324.9 ps
   * - Fabric, func / capture SS
     - 252.9-289.2 / 257.3-290.6 ps, skew 36.3
     - 251.3-284.8 / 255.2-288.7 ps, skew 33.5
   * - Fabric, func FF
     - 143.2 to 161.7 ps, skew 18.5
     - 145.0 to 165.5 ps, skew 20.5

The latest core sink, capture at SS, is 340.5 ps against the limit of 350
ps, 9.5 ps of margin (rel-b: 21.9 ps).

6 Sign-off of rel-c
===================

``signoff run signoff/tfe.toml --record -j 10`` on rel-c (commit
``453d12f``, 23:05 to 00:30) wrote ``runs/signoff.csv``::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         3 of 3 items passed, 0 s
    PASS  rebuilt      6 of 6 items passed, 0 s
    PASS  size         2 of 2 items passed, 75 s
    PASS  design       14 of 14 items passed, 88 s
    PASS  structure    7 of 7 items passed, 89 s
    N/A   antenna      the kit has no antenna rules
    PASS  bench        18 of 18 items passed, 158 s
    PASS  placement    4 of 4 items passed, 256 s
    PASS  coverage     3 of 3 items passed, 316 s
    PASS  equiv        6 of 6 items passed, 371 s
    PASS  crossings    15 of 15 items passed, 379 s
    PASS  rtl          6 of 6 items passed, 783 s
    PASS  grid         7 of 7 items passed, 895 s
    PASS  lvs          7 of 7 items passed, 960 s
    PASS  parasitics   3 of 3 items passed, 1389 s
    PASS  electrical   19 of 19 items passed, 1390 s
    PASS  slack        54 of 54 items passed, 1406 s
    PASS  corners      14 of 14 items passed, 1409 s
    PASS  macros       15 of 15 items passed, 2134 s
    PASS  power        6 of 6 items passed, 2193 s
    PASS  routing      5 of 5 items passed, 2573 s
    PASS  gatesim      24 of 24 items passed, 2614 s
    PASS  ir           2 of 2 items passed, 2796 s
    PASS  drc          3 of 3 items passed, 3028 s
    PASS  mutants      2 of 2 items passed, 3144 s
    PASS  exceptions   3 of 3 items passed, 4518 s
    PASS  clocks       27 of 27 items passed, 4519 s
    PASS  constrained  26 of 26 items passed, 4520 s
    PASS  sdc          35 of 35 items passed, 4525 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        9 of 9 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       23 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS tfe: 29 passed; not applicable: frozen, antenna, levels, faults, record

Worst paths (sign-off reports, ``timing/MODE/CORNER/sta.tsv``)::

    setup/func/SS      +37.4 ps  axi_bvalid to u_axi_write.owed[5]
    setup/capture/SS   +37.1 ps  the same path
    setup/shift/SS   +1133.1 ps  core_rst_n to u_core_reset.u_pin_sync.meta_q
    hold/func/FF        +7.7 ps  u_reassembly.out_data[97]
                                 to u_canvas_buffer.u_sram_high.u_macro/wdata_in[33]
    hold/capture/FF     +7.7 ps  the same path
    hold/shift/FF       +1.2 ps  scan_in[13] to u_reassembly.g_pipe[3].beat_entry[166]/SI

Against rel-b, setup lost 21.1 ps (+58.5 ps, on the reassembly's address
sum) to a fabric input path from ``axi_bvalid`` (550 ps of input delay in
the 1,000 ps period), and hold at FF lost 2.3 ps in func and capture and 5.9
ps in shift. The goals read 54,320 cells at synthesis (at most 55,000),
69.91 mW of power (at most 73.5), 9.58 mW for registers and clock network
(at most 12.5), 70 stall beats (at least 56) and a die of 46,893 um2
(46,424 to 47,362). Power by group: macros 57.28 mW, sequential 4.49, clock
network 5.09 and combinational 3.05 mW, leakage 3.33 mW of the total (rel-b:
57.28, 5.19, 5.09 and 3.36 mW, 70.93 mW in all). IR drop read 1.45% on VDD
and 1.28% on VSS, coverage 100% of lines and 99.8% of branches, and the
mutants 29 of 30 and 18 of 20. The survivors were 24 (the scoreboard's mark
bit 3 stuck at 0), 104 (``fab_hold`` stuck at 0) and 110
(``dispatch_busy`` stuck at 0), rel-b's three; the scoreboard and
dispatcher unit tests catch 24 and 110 (``make test-scoreboard``,
``make test-dispatch``), and the README gives 104's cause.

7 Project scripts on rel-c
==========================

Each ran on rel-c's databases and netlists (``build/flow``), with the make
target named.

.. list-table::
   :header-rows: 1
   :widths: 24 56 20

   * - Script
     - Result
     - Verdict
   * - Insertion delay (``make views``)
     - Section 5's table; every domain within 350 ps and 80 ps of skew
     - pass
   * - Gate timing (``make gate-timing``)
     - 897 register gates (572 synthesis, 325 queue, no copies) and 20 macro
       gates, every enable timed. SS setup: synthesis +129.8, queue +73.2
       (from ``pipe_pay_ready[3]``), macro +304.1 ps; FF hold: synthesis
       +63.0, queue +34.8 (from ``axi_arready``), macro +76.6 ps; func and
       capture within 0.2 ps. From ``axi_wready``: +87.6 ps
     - pass
   * - Scan enable (``make scan-enable``)
     - 17,268 SE pins (latest 1.71 ns), 572 register, 325 queue and 20 macro
       gate test enables (latest 1.39, 1.69 and 1.09 ns) reached; worst
       slack 4.15 ns in the 6 ns window
     - pass
   * - Floorplan check
     - Die 273.942 x 171.180 um as frozen; 53.27% placed, 55.57% final;
       SLVT 7.06% of 73,198 logic cells
     - pass
   * - Pin order (``flow/check_pin_order.tcl``)
     - 178 west, 368 north and 1,312 south pins in the committed order
     - pass
   * - Scan shift (``make scan-shift``)
     - 32 of 32 chains on the final netlist, 17,268 flops, longest 555
     - pass
   * - Four-state reset (``make reset-x``)
     - 3,753 samples, none with an unknown control output
     - pass
   * - Equivalence (``make equivalence``)
     - Final netlist EQUIVALENT to the changed RTL in functional mode
     - pass
   * - Equivalence with release 1.3 (``make equivalence-release``)
     - Synthesized netlist EQUIVALENT to release 1.3's RTL (commit
       ``d847c74``), with the four read-return copies re-created in the
       netlist copy (specification, section 16.7)
     - pass
   * - Entry hold (``make entry-hold``)
     - 14 pairs of launching and capturing entries, the reassembly's entry 2
       into entry 0 included; after the tree's repair the worst is +12.2 ps
       (dispatcher entry 3 into 2) and +16.3 ps for entry 2 into 0, with
       144 delay cells on those paths
     - pass
   * - Cell table (``make cell-table``)
     - 54,320 cells, 17,284 flops
     - report
   * - Wrapper test, controller testbench, scoreboard, handshake, dispatcher
     - 21 of 21 checks; 774 checks; 13,038 checks; 102 releases and 113
       holds; 19,590 cycles with work in flight, none with
       ``dispatch_busy`` low
     - pass

The bad inputs failed as they must: ``make test-entry-hold`` (an entry bit
cut from its select: "dispatch queue_data[2] to queue_data[1] has 512
endpoints and 511 timed paths"), ``make test-cell-table`` (a pin line
without its dot), ``make test-dispatch`` and the controller testbench's
self-test. The locked testbench, coverage and mutants ran in the sign-off
(section 6).

The worst queue gate from ``pipe_pay_ready`` reads +73.2 ps against rel-b's
+111.0 ps. Its logic is rel-b's, seven cells from the port to the gate's
enable; the hold repair put a delay cell as the port's input buffer (109.4
ps, driving 8.6 fF) and another behind it (73.4 ps), because the same port
also reaches flops whose hold needs that delay. The other pipes read +102.0
to +162.0 ps.

8 Cells and hold cells
======================

Final cells by class (``make cell-classes``):

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Class
     - Release 1.3
     - rel-b
     - rel-c
     - rel-c - rel-b
   * - Flops
     - 17,796
     - 17,796
     - 17,284
     - -512
   * - Register gates, synthesis / RTL queue / macro / controllers
     - 573 / 0 / 20 / 4
     - 572 / 325 / 20 / 4
     - 572 / 325 / 20 / 4
     - 0
   * - Other logic
     - 46,140
     - 41,520
     - 40,486
     - -1,034
   * - Clock-tree buffers
     - 1,179
     - 1,153
     - 1,203
     - +50
   * - Hold cells (delay cells and buffers named hold*)
     - 12,268
     - 15,388
     - 13,040
     - -2,348
   * - Ties
     - 264
     - 264
     - 264
     - 0
   * - Cells without taps, fill and macros
     - 78,244
     - 77,042
     - 73,198
     - -3,844
   * - Taps / fill
     - 6,779 / 594,138
     - 6,498 / 516,466
     - 6,498 / 529,446
     -

Hold cells by the class of path (``make hold-cells``), the largest classes
and those that moved:

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Start, end
     - Release 1.3
     - rel-b
     - rel-c
   * - Flop to other flop
     - 6,475
     - 7,294
     - 6,562
   * - Flop to queue entry
     - 1,774
     - 2,129
     - 2,092
   * - Logic to macro pin
     - 1,068
     - 1,470
     - 450
   * - Input port to queue entry, alone or with other loads
     - 4
     - 654
     - 763
   * - Flop to done bit
     - 361
     - 555
     - 481
   * - Flop to ring register
     - 445
     - 524
     - 513

The macro-pin class fell by 1,020: the pipe buffers' data pins now hang on
one buffered net per bit from the table register, where each copy's
inverter reached its two buffers' pins with its own delay cells. At global
route, before the route stage's hold repair, rel-c held 10,238 hold cells
and 70,481 cells without taps and fill.

Cells across part 3's layouts (final, without taps, fill and macros):
rel-c1 76,947 (hold cells 14,909), rel-c2 77,764 (15,448), rel-c 73,198
(13,040).

9 What limits the design now
============================

Read from the picture (``runs/release-1.4-layout.png``) and the worst paths
above before the clean-clone run:

* Insertion delay: the core's latest sink is 340.5 ps in capture at SS,
  9.5 ps inside the limit of 350 ps. The tree step brought it from 355.0 to
  338.9 ps by its estimate and then ran out of resizes that gain; the whole
  tree sits about 12 ps later than rel-b's, evenly, so the next gain lies
  in the tree builder's balance or a lower-resistance trunk, not in one
  branch.
* Hold: +1.2 ps in shift at FF (a scan input into a beat entry) and +7.7
  ps in func at FF (the canvas beat register into the canvas buffer); the
  hold cells are 18% of the logic cells. The hold repair also put delay
  cells on ``pipe_pay_ready[3]``'s input net, which the queue gates' enable
  shares, so that enable has +73.2 ps where rel-b had +111.0 ps.
* Setup: +37.1 ps on the fabric input path from ``axi_bvalid``; the core's
  worst reads +55.9 ps in the flow's report.
* Cells: 54,320 at synthesis against about 50,000 in the requirements; the
  queues' data selects and the flops' inverters (the kit's scan flops drive
  QN alone) hold most of the rest (specification, section 16.5.1).
* The picture shows the channels between the pipe buffers lighter than in
  rel-b, since the read-return copies left them; global routing ended with
  60 tracks over the adjusted capacity on 57 edges, all with free tracks,
  and detailed routing with no violation.

10 Clean run of the release commit
==================================

Commit ``3543f9e`` (rel-c's flow inputs and views, its sign-off record, the
README and the records) was cloned into an empty folder on this machine and
``make signoff`` was run there with an empty build folder and an empty
``HOME`` (``CPUS=0-7``, 8 threads), from 00:31 to 01:54. It synthesized the
RTL, ran the flow to GDS, built the views, ran
``signoff run signoff/tfe.toml --release -j 8`` and then the project's
scripts. The final DEF and the six committed views were equal, byte for
byte, to those of rel-c. The sign-off with the release bars ended::

    PASS  clocks       27 of 27 items passed, 4230 s
    PASS  constrained  26 of 26 items passed, 4230 s
    PASS  sdc          35 of 35 items passed, 4235 s
    PASS  goals        9 of 9 items passed, 0 s
    PASS  record       25 of 25 items passed, 0 s
    SIGNOFF PASS tfe: 30 passed; not applicable: frozen, antenna, levels, faults

Every project script of ``make signoff`` passed: insertion delay (core
296.4 to 337.4 ps func at SS, as rel-c), scan enable, gate timing, the
floorplan and pin-order checks, the scan shift (32 of 32 chains), the
four-state reset run, equivalence of the final netlist with the RTL and of
the synthesized netlist with release 1.3's RTL with its bad input refused,
entry hold, the controller testbench (774 checks), the wrapper (21 of 21),
scoreboard, dispatcher and handshake tests; ``make signoff`` exited 0.
Commit ``3543f9e`` is tagged ``v1.4``; release 1.4 is signed off and is the
release of record.
