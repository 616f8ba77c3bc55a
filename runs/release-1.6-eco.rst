.. ===========================================================================
.. release-1.6-eco.rst  Release 1.6: fabric reset mends, as an ECO
.. ===========================================================================

====================================================
Release 1.6: fabric reset mends, as a functional ECO
====================================================

Release 1.6 is release 1.5's ECO on rel-c with three mends added to its RTL
patch. Simulation of the top level with release 1.5's patched RTL showed
three faults around a fabric reset:

1. A start that met the fabric's abort could hang, be lost or show a stale
   count. The ring node's core side takes a start whatever the abort does.
   The parser and the offset table dropped a start that came with the
   abort, but the scoreboard took a viewport start, set VIEWPORT_BUSY and
   cleared its aborting state, so nothing ended the viewport once the abort
   fell. A dropped table start set nothing, since the scoreboard sets
   ABORTED for a table load only while the load is busy, and a viewport
   start dropped early in the abort ended with ABORTED but left TILE_COUNT
   at the previous viewport's count.
2. A fabric reset with no job busy cleared CANVAS_COMPLETE and TABLE_DONE,
   because the parser cleared ``tile_count_valid`` and the offset table
   ``table_done`` on the abort.
3. ``axi_arvalid``, ``axi_awvalid`` and ``axi_wvalid`` stayed high for three
   fabric edges after ``fab_rst_n`` fell (four if the synchronizer's first
   stage resolved late), while AXI4 asks for them low at every edge while
   ARESETn is low. The pin reached the masters only through the reset
   synchronizer and its registered logic reset.

The mends (specification, sections 5.2, 5.3 and 14.3.2; interface
specification, sections 2.9, 7.3 and 8): every unit that sees a start takes
one that comes with the abort as accepted and ended at once, so the
scoreboard sets ABORTED and no busy bit, and the parser and offset table
clear TILE_COUNT and TABLE_DONE as at any start; the abort no longer clears
the done bits; and the pin gates the three valids at the top level, while
the masters' own logic still reads the flops. Every figure below is from the
runs named here, on this machine, at 8 threads.

1 Testbench and faults
======================

``eco/testbench.patch`` gained 534 lines (the twelve runs kept). The
fabric-reset run sweeps a viewport start, and the all-resets run a table
load start, in 0.5 ns steps against the fall and the rise of a 40 ns pulse,
which puts the start into the core in every core cycle around both ends of
the abort. Each job must end with CANVAS_COMPLETE or TABLE_DONE (a table
load having read its whole table, and the next viewport using its offsets)
or with ABORTED within 1 us, must not be refused, and a viewport ended
before its header was read must leave TILE_COUNT at 0. Idle fabric resets of
4.0 to 150 ns must leave STATUS at 0x0C and both counts as they were. A
monitor in both runs fails any fabric edge that sees ``fab_rst_n`` low with a
valid high, and five cases drop the pin with an AR and an AW or W beat held
by the NoC model. On release 1.5's patched RTL the new checks failed in both
runs (76 failed checks in reset_fabric, 42 in reset_all), for instance::

    viewport start taken at ring_in 8.0 ns before fab_rst_n rose (low 40.0 ns):
      neither CANVAS_COMPLETE nor ABORTED 1000 ns after the later of the start
      and the pin rising (status 00000001)
    fabric reset of 4.0 ns with nothing running: status 00000000, DONE_COUNT 15,
      TILE_COUNT 15, expected 0c and 15 tiles
    AXI valid high with fab_rst_n low: axi_arvalid axi_awvalid axi_wvalid at
      fabric edge 0 of the reset, the pin low for 0.100 ns

The bench drives ``fab_rst_n`` through a module process, as it does the mode
pins, since the sign-off's simulator did not evaluate the new path from the
pin to the valids when class code wrote the pin. Five fault patches in
``eco/faults/``, each undoing one part of the mends, are ``[[fault]]``
entries of the ECO's sign-off; run by hand on the mended RTL, each failed its
run (reset_fabric, or reset_all for the table start).

2 Synthesis and change set
==========================

The patched copy synthesized to 54,557 cells by the netlist's own count
(rel-c 54,336, release 1.5 54,645). The first change set refused it::

    change set: clock gate clockgate$_141 (inferred:u_reassembly.g_pipe[2].beat_address[0],...)
      has no twin in the new netlist
    change set: register u_reassembly.g_pipe[2].burst_beats[0] has another clock:
      inferred:u_reassembly.g_pipe[2].beat_address[0],... to net:_018850_
    change set: 34 problem(s)

Synthesis had kept the multiplexer of the ``burst_beats`` enable in the
reassembly's pipes 2 and 3, which it does with an enable that it judges
late, and gathered ``beat_address`` under one gate, so two gates of rel-c had
no twin and six registers changed their clock in a unit that the patch does
not touch. ``eco/change_set.py`` now compares such registers by their next
state, the enables of their gates folded in, on the patterns and then by
proof, and keeps a group whose every register keeps its next state as rel-c
has it. Its first form took the held value without the inversion of the
kit's QN-only flops and refused the group; with it, the 102 registers of the
two groups were proved alike and kept::

    roots compared                     22053
    roots proved equal                 21702
    roots undecided                        0
    roots changed                        337
    roots added                          173
    registers added                      153
    clock gates added                     10
    registers on a new gate                9
    registers regrouped, kept            102
    cells taken from the new netlist    1224
    problems                               0

The changed roots beyond release 1.5's lie in the parser (12 and one gate
enable), the offset table (1), the scoreboard (3) and the three valid
ports. The new bad input ``tests/cases/eco_regroup_unheld.py`` feeds one of
the kept registers its own QN, and ``make test-eco-change-set`` saw it
refused ("has another clock").

3 Layout eco-h
==============

``eco/edit.tcl`` gained the layout of a changed output port: the port moves
to a net of its own after its cone, the old net keeps its driver and readers
under a new name, and the cone's last cell goes to the port. A first build
(4.0 minutes from the change set to GDS) passed every project script but
the test named at the end of this section, and a partial sign-off (``--only
lock,rebuilt,design,bench,crossings,slack,electrical``) failed two checks::

    FAIL  electrical   18 of 19 items passed, 960 s
            fail port_buffers: 3 ports meet logic with no buffer or pad between:
            axi_arvalid, axi_awvalid, axi_wvalid
    FAIL  slack        51 of 54 items passed, 963 s
            fail output_setup/shift/SS: -3.2475 ns (at least 0), fab_rst_n to axi_wvalid;
            3 of 1066 endpoints miss, by 9.739 ns in all

Each changed port now gets a BUFx2 after its AND gate, both placed at the
port. The slack check found the reset pins' bound of 1.0 ns holding the new
paths from ``fab_rst_n`` to the AXI outputs in shift, where those outputs
take the scan budget of 4 ns. The tester holds the reset pins high in shift
(integration notes, section 9.1), so ``constraints/tfe_shift_eco.sdc`` holds
``fab_rst_n`` at 1 in the ECO's shift mode, in its sign-off and in its shift
view; release 1.4's constraints are unchanged. The test of the ECO's equivalence with the new netlist expected its bad
input on ``axi_arvalid``'s flop, which no longer drives a port; it now reads
the register from the case's own output.

The rebuilt eco-h, from the repair's report (flow constraints, extracted):

.. list-table::
   :header-rows: 1
   :widths: 30 16 18 18

   * - Flow constraints, worst (ps)
     - rel-c
     - first eco-h
     - eco-h
   * - core setup, SS
     - +55.9
     - +48.1
     - +30.8
   * - fabric setup, SS
     - 
     - +25.7
     - +22.3
   * - core / fabric hold, FF
     - 
     - +5.5 / +6.2
     - +5.5 / +6.3
   * - ``fab_rst_n`` to ``axi_arvalid``, SS
     - 
     - +204.8
     - +187.1

The core's worst path in eco-h runs from ``u_core_reset.rst_q`` into the
gather engine's credit counters, through cells of rel-c. Two cells of the
new cones, an INVx6 and a BUFx12 that the new netlist puts on the core
reset for the parser's and scoreboard's reset terms, load the flop's QN net
directly, and its slew rose to 207 ps. The sign-off reads it with margin
(section 4); a buffer between rel-c's register and the new loads was not
tried.

Against rel-c, from ``eco/cells_diff.py`` and ``make cell-classes``:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - rel-c
     - eco-g (release 1.5)
     - eco-h
   * - Cells added / removed / resized / moved
     - 
     - 1,360 / 732 / 0 / 0
     - 1,505 / 798 / 0 / 0
   * - Added: flops, gates, logic, buffers, hold cells
     - 
     - 153, 10, 1,099, 7, 91
     - 153, 10, 1,210, 24, 108
   * - Removed: logic, buffers, hold cells
     - 
     - 711, 10, 11
     - 776, 11, 11
   * - Final cells without taps, fill and macros
     - 73,198
     - 73,826
     - 73,905
   * - Hold cells
     - 13,040
     - 13,120
     - 13,137

4 Sign-off
==========

``signoff run signoff/tfe_eco.toml --record`` on eco-h (commit ``ea1ce21``,
started 18:26, 45 minutes at ``-j 7``) gave::

    PASS  equiv        6 of 6 items passed, 264 s
    PASS  frozen       6 of 6 items passed, 300 s
            note: placement: frozen.except allows 798 changes
    PASS  slack        54 of 54 items passed, 760 s
    PASS  power        6 of 6 items passed, 789 s
    PASS  ir           2 of 2 items passed, 1409 s
    PASS  gatesim      24 of 24 items passed, 1702 s
    PASS  mutants      2 of 2 items passed, 2262 s
    PASS  goals        14 of 14 items passed, 0 s
    PASS  faults       13 of 13 items passed, 280 s
    N/A   record       28 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS tfe-eco: 31 passed; not applicable: antenna, levels, record

Its figures against eco-g's record sign-off:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - Figure
     - eco-g
     - eco-h
   * - Setup at SS, func / capture / shift (ps)
     - +52.8 / +52.8 / +1,133.1
     - +51.5 / +51.5 / +1,133.5
   * - Hold at FF, func / capture / shift (ps)
     - +7.6 / +7.6 / +0.3
     - +7.6 / +7.6 / +0.6
   * - Power, total / registers and clock (mW)
     - 70.16 / 9.72
     - 70.18 / 9.72
   * - Cells at synthesis
     - 54,629
     - 54,541
   * - Cells added / removed; nets rerouted
     - 1,360 / 732; 3,034
     - 1,505 / 798; 3,484
   * - IR drop, worst rail
     - 1.45%
     - 1.45%
   * - Coverage, lines / branches
     - 100% / 99.8%
     - 100% / 99.8%
   * - Mutants, all / control
     - 29 of 30 / 18 of 20
     - 29 of 30 / 18 of 20

The five new faults were all caught, and the mutant run's survivors are
release 1.4's 24, 104 and 110, none in the changed code. The canvas rates
were those of release 1.5 (1.000 at 70, 90 and 140 ns, 0.855 at 170 ns,
0.817 behind a NoC of 64 writes), and a core reset with 128 bursts owed
drained in 154.2 to 171.2 ns.

5 Project scripts
=================

``make eco-checks`` on eco-h passed every part (13.6 minutes):

* insertion: core 296.4 to 337.4 ps in func and 301.8 to 340.9 ps in
  capture at SS (skew 41.1 and 39.1 ps), fabric 251.8 to 303.5 ps in func
  (skew 51.7 ps, 30.2 ps at FF);
* scan enable: latest SE pin 1.71 ns after the edge, 4.16 ns of slack;
* gate timing: synthesis gates +81.2 ps setup and +64.9 ps hold, queue gates
  +69.9 and +35.8 ps, macro gates +303.9 and +76.7 ps;
* floorplan (utilization 55.82%, SLVT 8.59%) and pin order;
* scan shift on all 32 chains (longest 555 flops; fabric 474, 473, 474),
  the four-state reset simulation and the proof of the final netlist against
  the patched RTL;
* the comparison with rel-c outside the change set (337 changed and 173
  added roots in it, 21,720 proved equal), the comparison with the new
  netlist at every root (21,255 equal), each with its bad input, and the
  change set's two bad inputs;
* entry hold and the unit tests (controllers, SRAM wrappers, scoreboard,
  dispatcher, handshake).

``.ci/run`` on a clean clone of ``ea1ce21`` with an empty ``HOME`` passed in
11 minutes (``CPUS=8-14``, beside the record sign-off).

6 Release run
=============

The release run cloned commit ``adbaee0`` into a new folder, with an empty
build folder and an empty ``HOME``, and ran ``make signoff`` at 8 threads
(``CPUS=0-7``, ``CHECK_CPUS=8-11``). It took 93 minutes 16 seconds and
exited 0. rel-c's final DEF, and eco-h's final DEF and netlist, were byte
for byte those of the build above. The sign-off with the release bars gave::

    SIGNOFF PASS tfe: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS tfe-eco: 32 passed; not applicable: antenna, levels

eco-h's figures were those of its record sign-off (section 4): setup
+51.5 ps and +1,133.5 ps, hold +7.6 ps and +0.6 ps, 70.18 mW, 54,541 cells
at synthesis, IR drop 1.45%. Every project script passed on both layouts.
Commit ``adbaee0`` is release 1.6 and carries the tag ``v1.6``.

7 What failed or was not run
============================

* The partial sign-off of the first eco-h failed port_buffers and the shift
  output setup (section 3); eco-h was rebuilt for both.
* Pulses of ``fab_rst_n`` shorter than the minimum low time were not
  simulated. While one lasts the three valids are low; one that the
  synchronizer misses while the NoC holds a ready high can lose the beat
  offered at that edge, since the masters' logic reads the flops.
* A buffer between rel-c's core reset flop and the new cones' reset loads
  was not tried (section 3).
