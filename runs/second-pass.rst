.. ===========================================================================
.. second-pass.rst  Second pass: port buffers, slew, hold and the audit
.. ===========================================================================

==========================================================
Second pass: port buffers, slew, hold and the timing audit
==========================================================

The misses of the first full pass were taken in three layouts of the same
netlist (RTL freeze ``daa3c72``, ``CONTEXT_DEPTH`` 2), each built from
synthesis to GDS with 8 threads on cores 0 to 7 in about five minutes. Whole
sign-off runs (``signoff run signoff/tfe.toml --record``) were started on
each. The first two were stopped once their timing checks had reported,
because the next layout was ready. The third is the sign-off of record.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Run
     - Layout changes against the one before
   * - pass2-a
     - Input ports buffered before the tree, repair with a 10% slew margin,
       and the controllers' scan inputs balanced with the core tree in shift
   * - pass2-b
     - Every net priced exactly in the routed repair's extraction, and the
       ring's hold repaired with 15 ps more uncertainty (below)
   * - pass2-c
     - ECO stage on the routed database: 135 drivers near their slew limit
       swapped to SLVT

1 Findings and fixes
====================

*Port buffers and shift output hold.* Both passed from pass2-a on. The
input buffers are inserted before the clock tree, and the shift balance of
the scan inputs gave the ring's output flops a ``scan_clk`` arrival near the
mean.

*Capture hold on the ring inputs.* pass2-a missed hold in capture at FF by
1.7 ps on seven ring inputs::

    fail hold/capture/FF: -0.001684 ns (at least 0), ring_in_data[17] to
         u_ring_node.tail_q[17]$_DFFE_PP_/D; 7 of 18810 endpoints miss

In capture the ring runs on ``scan_clk``, whose path to the ring's clock
select passes seven tree buffers that ``ring_clk`` does not. The 5% derates
on that extra path take about 12 ps from the hold check, and the flow's
constraints time the ring on ``ring_clk`` alone. The flow constraints now give
``ring_clk`` 23 ps of hold uncertainty (8 ps plus 15 ps) for repair. The
sign-off constraints are unchanged.

*Slew of hold buffers.* Hold repair on the global routes adds the weakest hold
buffer (HB1xp67, RVT) on the write-data nets of adjacent payload buffers,
each net reaching two macro pins. Sign-off read their outputs at up to
0.3273 ns (pass2-a) against the kit's 0.32 ns::

    fail slew/func/SS: 20 pins over; worst hold20205/Y 0.3273 ns (at most 0.32)

Exact extraction in the routed repair (pass2-b) showed the same pins, and the
repair then swapped them to SLVT, but it undid each such round, because the
faster buffers lost hold slack (excerpt in ``tools/logs/routed-repair.txt``).
pass2-b still had 20 pins over (worst 0.3244 ns). The ECO stage
(``flow/eco.tcl``, ``make eco``) now reads the routed database, extracts every
net, and swaps each driver over 304 ps at SS (95% of the limit) to the SLVT
cell of the same footprint, which needs no new routing. In pass2-c it swapped
135 hold buffers; the worst of them read 323.9 ps before and 231.6 ps after,
and the flow's hold at FF stayed at +10.6 ps (core).

*Timing audit.* The clocks, sdc, constrained and exceptions checks share one
audit session for each mode at SS, which visits every port of about 1,800
in two passes. In pass2-b the audit of func had covered 966 ports in 12
minutes, so a whole audit needs about 50 minutes, and it ran past the first
pass's limit of 60 minutes on a loaded machine. The configuration now sets
``patience = 6``.

2 Sign-off of record (pass2-c)
==============================

The whole run on pass2-c took 100 minutes with 8 jobs, of which the timing
audit took 50. Its verdict was SIGNOFF PASS, 28 checks passed. Lines from its
report::

    PASS  bench        18 of 18 items passed
    PASS  coverage     8 of 8 items passed
    PASS  mutants      2 of 2 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  equiv        6 of 6 items passed
    PASS  rtl          6 of 6 items passed
    PASS  structure    7 of 7 items passed
    PASS  crossings    14 of 14 items passed
    PASS  lvs          7 of 7 items passed
    PASS  drc          3 of 3 items passed
    PASS  electrical   19 of 19 items passed
    PASS  slack        54 of 54 items passed
    PASS  power        6 of 6 items passed
    PASS  ir           2 of 2 items passed
    PASS  routing      5 of 5 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  constrained  26 of 26 items passed
    PASS  clocks       27 of 27 items passed
    PASS  sdc          35 of 35 items passed
    PASS  goals        3 of 3 items passed
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    figures: ... synth_cells=71655 die_area_um2=49318 core_area_um2=48337
             cell_area_um2=12818 wire_length_um=7.3664e+05 power_mw=113.88
             period_ns=1.176 setup_slack_ns=0.073981 hold_slack_ns=0.010181
    SIGNOFF PASS tfe: 28 passed; not applicable: frozen, antenna, rebuilt,
             levels, faults, record

``runs/signoff.csv`` is the figure file that this run wrote (``--record``).
Setup and hold slack per mode and corner (ns):

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - Mode
     - Corner
     - Setup
     - Hold
   * - func
     - SS / TT / FF
     - +0.074 / +0.170 / +0.218
     - +0.035 / +0.021 / +0.011
   * - capture
     - SS / TT / FF
     - +0.074 / +0.170 / +0.218
     - +0.035 / +0.021 / +0.011
   * - shift
     - SS / TT / FF
     - +1.134 / +1.107 / +1.092
     - +0.029 / +0.018 / +0.010

The static IR drop was 2.14% on VDD and 1.79% on VSS against 3%, and the power
on the workload run 113.9 mW. Both rest on the macros' typical-only views and
the specification's macro powers, so they are estimates.

The project's scripts on the same layout all passed: the insertion delay
report (core 277.8 to 315.4 ps in func and 284.0 to 321.6 ps in capture, skew
37.6 ps; fabric 254.3 to 267.0 ps and 260.8 to 270.3 ps, skew 12.7 and 9.5
ps), the floorplan check (utilization 55.40% at the end, 52.8% at the
floorplan, SLVT 5.52% of 88,830 logic cells, 32 chains), the scan shift on the
final netlist (32 of 32 chains, longest 553 flops), the four-state reset
simulation (3,753 samples, no unknown control output) and the equivalence of
the final netlist and the RTL (proved, in functional mode).

3 Figures before and after
==========================

Figures of each run's sign-off timing checks, on extracted wires with 5% derates
and slacks in ns.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Item
     - First pass
     - pass2-a
     - pass2-b
     - pass2-c
   * - Setup, func SS
     - +0.050
     - +0.074
     - +0.074
     - +0.074
   * - Hold, func FF
     - +0.008
     - +0.009
     - +0.011
     - +0.011
   * - Hold, capture FF
     - +0.006
     - -0.002
     - +0.011
     - +0.011
   * - Hold, shift FF
     - -0.046
     - +0.009
     - +0.010
     - +0.010
   * - Pins over the slew limit
     - 32 (0.3327)
     - 20 (0.3273)
     - 20 (0.3244)
     - 0
   * - Ports without a buffer
     - 118
     - 0
     - 0
     - 0

4 Left open
===========

Two items stand in ``signoff/pending`` as the project's own: the cell count
(71,655 against about 50,000) and the canvas FIFO's absorption of write
stalls (16 beats against the planned 128, found while looking into mutant 12
below).

Five mutants of the sign-off command's 50 survive. The mutant check passes
with them (27 of 30 and 18 of 20), but none got a better test in this pass.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Mutant
     - Why the testbench misses it
   * - 10, ``u_core_clock.trigger_seen_q`` inverted
     - Acts only with ``scan_mode`` at 1, and the top-level testbench runs in
       functional mode. A copy of the controller RTL with the same change in
       both controllers fails the controller testbench (512 of 774 checks),
       which runs in CI, but that bench is not one of the sign-off command's.
   * - 20, enable of a controller's scan clock gate inverted
     - As for 10. The same change in both controllers fails the controller
       testbench (512 of 774 checks).
   * - 12, bit 4 of the canvas FIFO's synchronized read pointer inverted
     - The canvas FIFO never fills, so its full test never decides. Reassembly
       pushes a canvas beat only with room in the 16-entry AW descriptor FIFO
       too, which fills first. A trial run of the stalls test with canvas
       writes held off four times for 1,500 fabric cycles, on a copy of the
       RTL that printed the canvas FIFO's pointers, showed pushes stop with
       the canvas FIFO far from full, and the mutant (made by hand in that
       copy) passed it. The trial was not kept in the testbench. No test can
       catch this mutant in the frozen RTL. The specification claimed that
       the canvas FIFO absorbs 128 beats of write stalls; it absorbs 16, and
       section 7.1 now says so.
   * - 99, reassembly's round-robin pointer bit 0 stuck at 1
     - The order in which pipes are granted is free in the specification, so
       the checks accept the changed order.
   * - 106, ``fab_hold`` stuck at 0
     - Not analysed in full. The fabric masters are held by their own reset
       as well, which may cover the FIFO hold in the runs that exist.
