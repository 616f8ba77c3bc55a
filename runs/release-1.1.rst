.. ===========================================================================
.. release-1.1.rst  Release 1.1: register clock gating
.. ===========================================================================

=====================================
Release 1.1: register clock gating
=====================================

Release 1.1 gates the register clocks of the frozen RTL (commit ``daa3c72``,
``CONTEXT_DEPTH`` 2) to cut register and clock-network power, and keeps
release 1.0's outline, pins, ports and constraints. Synthesis infers the gates
from the RTL's enables; the layout keeps release 1.0's floorplan. The
specification's section 13 gives the rules and the trials behind them. This
record gives the runs in order: the trial synthesis, two trial trees (A and B),
the sign-off of layout gate-b with ``--record``, and the clean-clone run of the
release commit, which passed.

1 Trial synthesis
=================

The synthesis script frees ``ICGx4_ASAP7_75t_SL`` and gates every enable of
at least 4 and at most 24 bits, except in the clock controllers, the reset
synchronizers and the synchronizers. Its notes read::

    Note: [SEQ-011] module tfe: 519 clock gates for 9345 bits, of which 0 keep
    a multiplexer; no gate for 37 bits in small sets and 538 with a late or
    untimed enable
    Note: [FLOW-040] 57411 cells, 17297 of them registers, area 22664.0

The cells fell from 71,655 to 57,395 (AO32x1 -7,800, INVx1 -5,904, other logic
-1,075, gates +519); of the gated bits 9,236 have no reset and lost their hold
cell, 109 have a synchronous reset and keep a reset cell. About 6,180 bits
that are written under an enable got no gate, mostly the flop FIFOs'
per-entry writes (``queue_data``, ``beat_entry``, ``done_bits``,
``data_entry``). Two more trial syntheses, one with a power weight and one
naming those banks, gated the same 9,341 to 9,345 bits, so the script stays as
it is.

On this first gated netlist, before any layout:

.. list-table::
   :header-rows: 1
   :widths: 34 46 20

   * - Check
     - Result
     - Verdict
   * - ``signoff run --only gatesim`` on ``1_synth.v``
     - 12 of 12 bench runs pass from four start states each (the final-layout
       item could not run without a layout)
     - pass
   * - Equivalence of ``1_synth.v`` and the RTL
     - EQUIVALENT, with synthesis's gating hints, in about a minute
     - pass
   * - Four-state reset simulation
     - 3,753 samples, none with an unknown control output
     - pass
   * - Scan shift, placed netlist (first stitched netlist)
     - 32 of 32 chains, longest 553 flops, zero-delay
     - pass

No race between ungated and gated flops showed in the zero-delay runs
(finding G3), so the scan shift simulation stays without the cells' delays.

2 Trial trees
=============

Both trees were built on release 1.0's floorplan from the same placement and
taken to the final layout. Tree A let the tree builder copy each register gate
once for each leaf cluster of its flops; tree B keeps one gate a bank and puts
leaf buffers behind a gate whose bank spans clusters. A also needed the gate
cell freed in the layout, which let repair upsize the core controller's own
gate to ICGx4; B leaves the controllers' gates at ICGx2.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure (final layout)
     - A: copies
     - B: one gate a bank
   * - Gates
     - 519 + 765 copies
     - 519
   * - Tree buffers
     - 619
     - 1,425
   * - Core insertion, func SS / capture SS
     - 291.8 to 336.7 / 283.0 to 327.9 ps
     - 277.6 to 342.0 / 282.8 to 342.0 ps
   * - Core skew, SS / FF
     - 44.9 / 23.3 ps
     - 64.4 / 40.9 ps
   * - Sign-off setup at SS / hold at FF
     - +48.3 / +8.7 ps
     - +22.1 / +4.2 ps
   * - Sequential + clock-network power
     - 9.36 + 7.17 = 16.53 mW
     - 9.35 + 6.01 = 15.36 mW
   * - Total power
     - 107.65 mW
     - 106.44 mW

On A's power report (``power/instances.tsv``), a gate drew 1.43 uW, a gated
flop 0.19 uW and an ungated one 0.95 uW. Every copy's clock pin switches each
cycle, so the 765 copies cost about 1.1 mW, while the leaf buffers behind B's
gates switch only while the gate is open. A misses the 15.7 mW goal and B
meets it, so B is the release layout (run gate-b). B pays for it in skew and
setup slack, and keeps 8 ps of the 350 ps insertion limit; that margin is
listed in the README. The sign-off figures of A come from a run of the
power, IR, slack, clock and electrical checks alone.

3 Sign-off of gate-b
====================

``signoff run signoff/tfe.toml --record -j 10`` on layout gate-b took 63
minutes and wrote ``runs/signoff.csv``::

    PASS  rebuilt      6 of 6 items passed, 0 s
    PASS  gatesim      24 of 24 items passed, 1146 s
    PASS  power        6 of 6 items passed, 1199 s
    PASS  mutants      2 of 2 items passed, 1652 s
    PASS  ir           2 of 2 items passed, 1866 s
    PASS  clocks       27 of 27 items passed, 3751 s
    PASS  goals        8 of 8 items passed, 0 s
    N/A   record       19 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS tfe: 29 passed; not applicable: frozen, antenna, levels, faults, record

Its worst paths were::

    setup/func/SS    0.022085 ns, u_reassembly.g_pipe[5].started$_SDFFE_PP0P_/QN
                     to u_reassembly.g_pipe[5].beat_address[35]$_DFFE_PP_/D
    hold/func/FF     0.004239 ns, u_gather.g_pair[0].data[95]$_DFF_P_/QN
                     to pipe[1].u_buffer.u_sram.u_macro/wd_in[95]
    setup/shift/SS   1.137 ns, fab_rst_n to u_fabric_reset.u_pin_sync.meta_q$_DFF_P_/D

Capture gave the func figures, and shift hold the same path at +4.2 ps. The
goals read 15.359 mW for registers and clock network (at most 15.7), 106.44 mW
of power (at most 113.8) and 57,395 cells (at most 71,655). Coverage stayed at
100% of lines and branches, and the mutants at 29 of 30 and 19 of 20 (12 and
106 survive, as in release 1.0). IR drop read 2.13%. The sign-off's own
``clock_skew_ns`` figure, taken over all clocks, read 86.8 ps (119.0 ps in
release 1.0); it has no bound there, and the per-domain skew is the insertion
script's.

4 Project scripts on gate-b
===========================

.. list-table::
   :header-rows: 1
   :widths: 24 56 20

   * - Script
     - Result
     - Verdict
   * - Insertion delay
     - Core 277.6 to 342.0 ps (func) and 282.8 to 342.0 ps (capture) at SS,
       skew 64.4 and 59.2 ps; 152.4 to 193.3 and 154.3 to 193.3 ps at FF.
       Fabric 236.8 to 263.3 and 240.8 to 267.4 ps at SS, skew 26.6 ps;
       136.3 to 152.4 and 137.7 to 153.8 ps at FF. Core ungated flops
       287.1 to 342.0, gated 277.6 to 330.5, macros 305.0 to 321.9 ps (func
       SS).
     - pass
   * - Gate timing
     - 519 gates, every enable timed; setup +91.1 ps at SS (start
       ``u_dispatch.g_pipe[4].used_count[1]``, gate ``clockgate$_309``),
       hold +52.8 ps at FF (start ``u_gather.g_pipe[1].state[1]``, gate
       ``clockgate$_186``), in func and capture alike
     - pass
   * - Scan enable
     - 17,281 SE pins (latest 1.75 ns) and 519 register gate test enables
       (latest 1.57 ns) reached; worst slack 4.13 ns in the 6 ns window; a
       gate tied low fails the check (518 of 519 reached)
     - pass
   * - Floorplan check
     - Die 280.584 x 175.770 um as frozen; 50.66% at the floorplan, 51.25%
       placed, 53.44% final; SLVT 7.83% of 76,913 logic cells; the new bad
       input (die widened) fails
     - pass
   * - Scan shift
     - 32 of 32 chains on the final netlist, longest 553
     - pass
   * - Equivalence
     - Final netlist EQUIVALENT to the RTL in functional mode
     - pass
   * - Controller testbench
     - 774 checks passed, 0 failed; its clipping controller failed 88
     - pass

The committed LEF and pin order of release 1.0 are equal to the views built
from gate-b (rebuilt check and ``cmp``); the SDC and insertion views were
renewed, as their reference pins and arrivals follow the tree.

5 Clean run of the release commit
=================================

Commit ``ef84c33`` (tag ``v1.1``) was cloned into an empty folder on this
machine and ``make signoff`` was run there with an empty build folder
(``CPUS=0-7``, 8 threads). It synthesized the RTL, ran the flow to GDS,
built the views, ran the sign-off command with the release bars
(``signoff-release``, 8 jobs) and then the project's scripts and the
controller testbench. It ended with exit 0 after 82 minutes, of which the
sign-off command took 73. The final DEF and the committed views were equal,
byte for byte, to those of gate-b. The report is marked as a release::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  rebuilt      6 of 6 items passed, 0 s
    PASS  size         2 of 2 items passed, 64 s
    PASS  bench        18 of 18 items passed, 149 s
    PASS  equiv        6 of 6 items passed, 274 s
    PASS  coverage     3 of 3 items passed, 278 s
    PASS  rtl          6 of 6 items passed, 619 s
    PASS  slack        54 of 54 items passed, 1689 s
    PASS  gatesim      24 of 24 items passed, 1749 s
    PASS  power        6 of 6 items passed, 1755 s
    PASS  ir           2 of 2 items passed, 2157 s
    PASS  mutants      2 of 2 items passed, 2244 s
    PASS  drc          3 of 3 items passed, 2252 s
    PASS  clocks       27 of 27 items passed, 4380 s
    PASS  sdc          35 of 35 items passed, 4383 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS tfe: 30 passed; not applicable: frozen, antenna, levels, faults

The project's scripts in the same run::

    67372 sink arrivals in build/flow/6_final.insertion.tsv
    register clock gates 519, test enables reached 519
    scan enable: every sink settles within the window
    register gates 519, enables timed 519      (setup +91.1, hold +52.8 ps)
    outline: die 280.584 x 175.770 um (frozen 280.584 x 175.770)
    SLVT share 7.83% (6021 of 76913 logic cells)
    FLOORPLAN CHECK PASS
    SCAN SHIFT PASS: 32 of 32 chains
    RESET X PASS
    EQUIVALENCE PASS
    774 passed, 0 failed

``.ci/run`` on another clean clone of the same commit passed in 19 minutes
beside this run (``CPUS=11-14``). The project's own rows in
``signoff/pending`` (cells, canvas absorption, utilization) are not keys of
the sign-off command, so no release bar read them; they stay open in the
README.

6 What failed or was not run
============================

Trial tree A missed the power goal and was dropped. Synthesis left about
6,180 enable-written bits ungated, which the two further trial syntheses did
not change. The scan shift simulation with the cells' delays was not run,
since no race showed without them. Insertion delay keeps 8 ps of its limit
and setup 22 ps, both less than in release 1.0. The Liberty views are not
committed. No ``[[fault]]`` of the project's own is listed.
