.. ===========================================================================
.. first-full-pass.rst  First full pass to GDS and sign-off
.. ===========================================================================

=====================================
First full pass to GDS and sign-off
=====================================

The RTL of commit ``daa3c72`` (``CONTEXT_DEPTH`` 2, eight-beat list buffer)
was carried through synthesis, floorplan, scan swap and stitching, placement,
clock trees, routing, fill and the GDS stream (``make finish gds``), and the
whole sign-off command was run once on it (``signoff run signoff/tfe.toml
-j 8``), in func, shift and capture at SS, TT and FF with extracted
parasitics. The flow was run twice, on cores 0 to 7 with 8 threads and on
cores 8 to 14 with 6, and gave the same synthesized netlist and final DEF, bit
for bit.

1 Layout
========

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Figure
     - Value
   * - Synthesized cells
     - 71,655 (17,297 registers)
   * - Die, core
     - 280.58 x 175.77 um, 278.42 x 173.61 um
   * - Utilization, floorplan and final
     - 52.8%, 55.5%
   * - Placed cells, without fill
     - 89,693 (cell area 12,871 um2)
   * - SLVT share
     - 4.1% (3,962 cells)
   * - Router violations, wiring faults
     - 0, 0
   * - Wire length
     - 734,016 um, none on M8 or M9
   * - Scan chains
     - 32, longest 553 flops; shift of a known pattern passes on all 32
       (``make scan-shift`` on the final netlist)

2 Clock trees
=============

The insertion delay report (``make insertion-delay``, func, SS, extracted
wires, the constraints' derates) gives the delay from each clock pin to every
flop and macro clock pin, controller included::

    domain   clock       flops  macros earliest     mean   latest     skew   select verdict
    core     core_clk    15484      16    318.0    333.1    346.4     28.4     79.5    pass
    fabric   fab_clk      1339       4    255.4    261.7    272.8     17.4     78.7    pass

In capture the core reads 312.5 to 340.9 ps and the fabric 251.2 to 266.2 ps.
The core's latest sink is 3.6 ps inside the 350 ps limit.

3 Sign-off
==========

The run's verdict was SIGNOFF FAIL, 21 checks passed. Lines from its report::

    PASS  bench        18 of 18 items passed
    PASS  coverage     8 of 8 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  equiv        6 of 6 items passed
    PASS  rtl          6 of 6 items passed
    PASS  crossings    14 of 14 items passed
    PASS  lvs          7 of 7 items passed
    PASS  drc          3 of 3 items passed
    PASS  routing      5 of 5 items passed
    PASS  ir           2 of 2 items passed
    PASS  mutants      2 of 2 items passed
    FAIL  structure    4 of 6 items passed
            fail constant_output: 21 constant outputs not listed ...
            fail unread_input: 2 unread inputs not listed ...
    FAIL  electrical   15 of 19 items passed
            fail slew/func/SS: 32 pins over; worst hold21256/Y 0.3327 ns (at most 0.32)
            fail port_buffers: 118 ports meet logic with no buffer or pad between
    FAIL  slack        51 of 54 items passed
            fail output_hold/shift/FF: -0.046315 ns (at least 0),
                 u_ring_node.out_q[28]$_DFFE_PP_/QN to ring_out_data[28]
    ERROR clocks       openroad had not finished after 60 minutes
    ERROR sdc, constrained, exceptions   (the same time-out)
    ERROR record       runs/signoff.csv has no row for tfe

Setup and hold slack per mode and corner (ns):

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - Mode
     - Corner
     - Setup
     - Hold
     - Note
   * - func
     - SS / TT / FF
     - +0.050 / +0.162 / +0.214
     - +0.035 / +0.019 / +0.008
     -
   * - capture
     - SS / TT / FF
     - +0.050 / +0.163 / +0.215
     - +0.034 / +0.016 / +0.006
     -
   * - shift
     - SS / TT / FF
     - +1.098 / +1.067 / +1.050
     - -0.035 / -0.041 / -0.046
     - output hold on ``ring_out_data``

Power on the workload run was 113.8 mW (macros 87.5 mW with the
specification's additions), and the static IR drop 2.14% (13.5 mV) against 3%.

4 Causes and what follows
=========================

* Structure: the constant AXI fields (low address bits, high length bits,
  AWLEN, WLAST) and the unread low response bits were not listed. They are
  now, with reasons, and ``--only structure`` passes on the same layout.
* Slew: hold buffers added after routing drive long wires; repair needs a
  slew margin after hold repair.
* Port buffers: the placement stage buffers no ports.
* Shift output hold: in shift, ``scan_clk`` reaches the ring node's output
  flops well before its mean arrival over all sinks, which includes the long
  core tree, so ``ring_out_data`` changes too early against that reference.
  The flow repairs hold only with its own constraints, not the shift mode's.
* Clocks, sdc, constrained and exceptions were not judged: the timing audit of
  func at SS ran past its 60-minute limit while other runs loaded the
  machine. The early run on the placed DEF passed sdc, constrained and
  exceptions in every mode.

Each miss stands in ``signoff/pending``.
