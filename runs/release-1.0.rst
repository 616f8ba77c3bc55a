.. ===========================================================================
.. release-1.0.rst  Release 1.0: make signoff from a clean clone
.. ===========================================================================

=============================================
Release 1.0: make signoff from a clean clone
=============================================

Commit ``86d500a`` was cloned into an empty folder on this machine and
``make signoff`` was run there with an empty build folder. The target
synthesized the RTL of the RTL freeze (commit ``daa3c72``, ``CONTEXT_DEPTH``
2), ran the flow to GDS with its ECO stage, built the hand-off views, ran the
whole sign-off command (8 jobs) and then the project's scripts and the
controller testbench. It ended with exit 0 after 108 minutes 24 seconds, of
which the sign-off command took 96. The layout is the same, byte for byte, as
that of run pass2-c (``6_final.def`` and the committed views compared equal),
so the flow repeats exactly at 8 threads.

1 Sign-off verdict
==================

The report's check lines, in the order in which the checks ended::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      6 of 6 items passed, 0 s
    PASS  design       14 of 14 items passed, 75 s
    PASS  size         2 of 2 items passed, 76 s
    PASS  structure    7 of 7 items passed, 97 s
    N/A   antenna      the kit has no antenna rules
    PASS  bench        18 of 18 items passed, 121 s
    PASS  coverage     3 of 3 items passed, 332 s
    PASS  crossings    14 of 14 items passed, 421 s
    PASS  equiv        6 of 6 items passed, 424 s
    PASS  placement    4 of 4 items passed, 459 s
    PASS  rtl          6 of 6 items passed, 750 s
    PASS  grid         7 of 7 items passed, 974 s
    PASS  lvs          7 of 7 items passed, 1308 s
    PASS  macros       15 of 15 items passed, 1726 s
    PASS  parasitics   3 of 3 items passed, 1736 s
    PASS  electrical   19 of 19 items passed, 1736 s
    PASS  slack        54 of 54 items passed, 1744 s
    PASS  corners      14 of 14 items passed, 1744 s
    PASS  gatesim      24 of 24 items passed, 1817 s
    PASS  power        6 of 6 items passed, 1910 s
    PASS  mutants      2 of 2 items passed, 2518 s
    PASS  ir           2 of 2 items passed, 2659 s
    PASS  drc          3 of 3 items passed, 2686 s
    PASS  routing      5 of 5 items passed, 3056 s
    PASS  constrained  26 of 26 items passed, 5733 s
    PASS  exceptions   3 of 3 items passed, 5734 s
    PASS  clocks       27 of 27 items passed, 5734 s
    PASS  sdc          35 of 35 items passed, 5738 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        5 of 5 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS tfe: 30 passed; not applicable: frozen, antenna, levels, faults

The figures agreed with ``runs/signoff.csv`` (record, 20 of 20), so the file
was not renewed. Coverage was 100% of 1,045 lines and 504 branches, with no
exclusion, and the mutant check caught 29 of 30 and 19 of 20. The die area
goal of the locked limits (48,800 to 49,800 um2) read 49,318 um2. Setup and
hold slack per mode and corner, in ns, were those of pass2-c:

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

Static IR drop was 2.14% on VDD and 1.79% on VSS, and the power on the
workload run 113.9 mW. Both are estimates, because they rest on the macros'
typical-only views and the specification's macro powers.

2 Project scripts
=================

The scripts that ``make signoff`` runs after the sign-off command gave the
results below, all on the final database or netlist of the same run.

.. list-table::
   :header-rows: 1
   :widths: 24 56 20

   * - Script
     - Result
     - Verdict
   * - Insertion delay
     - Core 277.8 to 315.4 ps (func) and 284.0 to 321.6 ps (capture) at SS,
       skew 37.6 ps; 162.0 to 188.5 and 164.4 to 191.0 ps at FF, skew 26.5 ps.
       Fabric 254.3 to 267.0 and 260.8 to 270.3 ps at SS, skew 12.7 and
       9.5 ps; 143.7 to 156.7 and 146.2 to 159.2 ps at FF, skew 13.0 ps.
       67,372 sink arrivals written.
     - pass
   * - Scan enable
     - 17,281 SE pins reached, latest 1.73 ns after the port; scan gates
       0.97 ns; worst slack 4.12 ns in the 6 ns window
     - pass
   * - Floorplan check
     - Utilization 55.40% at the end (52.83% at the floorplan), 32 chains,
       SLVT 5.52% of 88,830 logic cells
     - pass
   * - Scan shift
     - 32 of 32 chains on the final netlist, longest 553 flops, 1,186 cycles
     - pass
   * - Four-state reset
     - 3,753 samples, none with an unknown control output
     - pass
   * - Equivalence
     - Final netlist and RTL proved equivalent in functional mode
     - pass
   * - Controller testbench
     - 774 checks passed, 0 failed; its clipping controller failed 88
     - pass

``make ci`` on a separate clean clone of the same commit passed in 23 minutes
beside this run (``CPUS=8-14``, so that the two shared the machine).
``make bench-depth6`` at the same commit passed its workload, long_latency
and sizes runs at ``CONTEXT_DEPTH`` 6 (gather and canvas 1.000 beats per core
cycle, payload latency 3 cycles, long-latency gather 0.998, at most 6 tiles
held by one pipe), and its self-test caught the sixth context.

3 Worst paths
=============

The worst path of each clock, setup at SS and hold at FF, from the sign-off
reports of this run, is listed below with what limits it and what would be
tried next. Func and capture gave the same paths on the core and fabric
clocks.

.. list-table::
   :header-rows: 1
   :widths: 12 30 10 24 24

   * - Clock, check
     - Start and end
     - Slack (ps)
     - Limited by
     - Next step
   * - core_clk, setup
     - ``u_reassembly.g_pipe[5].started`` to ``row_address[35]``
     - +106.2
     - The 36-bit canvas address sum, about 30 cells, already SLVT
     - Carry-save form of the row address, or a pipeline stage (RTL)
   * - fab_clk, setup
     - ``axi_bvalid`` to ``u_axi_write.owed[6]``
     - +74.4
     - The port's 550 ps budget, then the input buffer and the owed count
     - Register ``axi_bvalid`` first (RTL), or place the counter at the north
       edge
   * - ring_clk, setup
     - ``ring_rst_n`` to ``u_ring_reset.u_pin_sync.meta_q``
     - +1,057.8
     - The 1 ns bound on the reset pin
     - Nothing needed
   * - scan_clk, setup (shift)
     - ``fab_rst_n`` to ``u_fabric_reset.u_pin_sync.meta_q``
     - +1,133.7
     - The 1 ns bound on the reset pin
     - Nothing needed
   * - core_clk, hold
     - ``u_gather.g_pair[0].data[8]`` to ``pipe[1].u_buffer`` macro ``wd_in[8]``
     - +11.3
     - The macro's 50 ps hold time against a direct flop-to-macro path
     - A larger hold margin for macro inputs in the flow
   * - fab_clk, hold
     - ``u_fabric_reset.u_ack_sync.meta_q`` to ``sync_q``
     - +13.1
     - Two adjacent synchronizer flops on different leaf buffers
     - Both stages on one leaf buffer
   * - ring_clk, hold
     - ``ring_in_addr[6]`` to ``u_ring_node.tail_q[38]``
     - +23.7 (func), +13.3 (capture)
     - The port's minimum input delay of 0 against the ring tree's latency
     - Delay cells at the ring inputs
   * - scan_clk, hold (shift)
     - ``u_dispatch.g_pipe[5].context_addr[1][6]`` to ``u_gather.cursor[5][2]``
     - +10.2
     - A short functional path under the shift tree's skew
     - A hold margin for shift in the flow's repair

4 Views read as the integrator would
====================================

The views of this run were read once against the layout and the sign-off
reports.

* LEF: 1,860 pins, the same names, layers and rectangles as the final DEF
  (every pin compared, none differed); size 280.584 x 175.77 um as the DEF's
  die; obstructions over the whole outline on M1 to M9. The obstructions also
  name the kit's threshold-voltage implant layers, which a chip's router
  ignores.
* Liberty: the arcs of ``axi_arvalid`` (clock to output 347.5 / 263.7 /
  217.3 ps at SS / TT / FF at the smallest load), ``pipe_pay_valid[0]``
  (413.9 / 311.9 / 253.3 ps) and the setup and hold of ``axi_bvalid`` (92.4
  and 132.9 ps at SS, 33.2 and 102.5 ps at FF). With the 550 ps budget counted
  from the reference register at about 259 ps, the ``axi_bvalid`` setup arc
  leaves about 69 ps, against the sign-off slack of 74.4 ps on that port.
* SDC: each port takes its budget from the mode's interface table (470 ps on
  the pipe links, 550 ps on AXI4, 5 ns on the ring, 4 ns on scan in func),
  counted from a ``-reference_pin`` near the mean arrival of its clock, with a
  minimum of 0; the reset pins take 0 on their clock without a reference; the
  36 exceptions appear as in the mode constraints.

5 Release run
=============

``signoff run signoff/tfe.toml --release -j 8`` was then run on the same
build, in the clean clone, and took 87 minutes. It ran every check again with
the release bars and gave the same verdict and figures::

    PASS  rebuilt      6 of 6 items passed, 0 s
    PASS  constrained  26 of 26 items passed, 5196 s
    PASS  exceptions   3 of 3 items passed, 5196 s
    PASS  clocks       27 of 27 items passed, 5197 s
    PASS  sdc          35 of 35 items passed, 5201 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS tfe: 30 passed; not applicable: frozen, antenna, levels, faults

Its report marks the run as a release. The project's own rows in
``signoff/pending`` (cell count, canvas absorption) are not keys of the
sign-off command, so no release bar read them; they stay open as listed in
the README. Among its notes: the DRC deck ran on 105 of the die's 522
windows, and 111,245 markers in 16 rules that stock blocks also break were
not judged; LVS traced metal and vias to the cells' pins, as the kit has no
LVS deck; timing, power and IR drop through the macros are estimates on their
typical-only views.

6 What was not run
==================

The Liberty views are not committed, as each is about 4.5 MB; the
``rebuilt`` check compares the SDC, LEF, pin order and insertion summary.
No ``[[fault]]`` of the project's own is listed, so the faults check had
nothing to plant. The layout picture was drawn from the same DEF by
``make picture`` after the run, outside ``make signoff``.
