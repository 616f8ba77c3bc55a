.. ===========================================================================
.. runs.rst  Table of flow runs
.. ===========================================================================

====
Runs
====

Each run below decided something, and its record in this folder gives the
reports and the reasons. Slacks are setup at the slow corner (SS, 0.63 V,
100 C) in the functional and capture modes, which gave the same figures, with
5% derates and the specification's uncertainty. Area is the die area.

.. list-table::
   :header-rows: 1
   :widths: 16 10 12 12 8 8 8 8 18

   * - Run
     - Depth
     - Stage reached
     - WNS core / fabric (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
   * - trial-d4
     - 4
     - placement
     - +105.6 / +112.8
     - 0
     - not run
     - not routed
     - not routed
     - 52,428 (289.39 x 181.17)
   * - trial-d2
     - 2
     - placement
     - +113.2 / +116.5
     - 0
     - not run
     - not routed
     - not routed
     - 48,798 (279.34 x 174.69)
   * - first-pass
     - 2
     - GDS, full sign-off
     - +49.6, worst of both (sign-off, SS)
     - 0
     - -46.3 (shift, FF); +5.6 (func and capture)
     - 0
     - 0
     - 49,318 (280.58 x 175.77)
   * - pass2-a
     - 2
     - GDS, sign-off timing
     - +73.2, worst of both (sign-off, SS)
     - 0
     - -1.7 (capture, FF); +8.7 (func, FF); +9.4 (shift, FF)
     - 0
     - 0
     - 49,318 (280.58 x 175.77)
   * - pass2-b
     - 2
     - GDS, sign-off timing
     - +74.0, worst of both (sign-off, SS)
     - 0
     - +10.2 (shift, FF); +11.3 (func and capture, FF)
     - 0
     - 0
     - 49,318 (280.58 x 175.77)
   * - pass2-c
     - 2
     - GDS, full sign-off
     - +74.0, worst of both (sign-off, SS)
     - 0
     - +10.2 (shift, FF); +11.3 (func and capture, FF)
     - 0
     - 0
     - 49,318 (280.58 x 175.77)
   * - release-1.0
     - 2
     - GDS, full sign-off from a clean clone (``make signoff``)
     - +74.0, worst of both (sign-off, SS)
     - 0
     - +10.2 (shift, FF); +11.3 (func and capture, FF)
     - 0
     - 0
     - 49,318 (280.58 x 175.77)
   * - trial-a
     - 2
     - GDS, sign-off power, IR, slack, clocks, electrical
     - +48.3, worst of both (sign-off, SS)
     - 0
     - +8.7 (shift, FF); +9.1 (func and capture, FF)
     - 0
     - 0
     - 49,318 (280.58 x 175.77)
   * - gate-b
     - 2
     - GDS, full sign-off with ``--record``
     - +22.1, worst of both (sign-off, SS)
     - 0
     - +4.2 (every mode, FF)
     - 0
     - 0
     - 49,318 (280.58 x 175.77)
   * - burst-a
     - 2
     - GDS, flow report
     - +58.6 / +42.0 (flow, SS)
     - 0
     - +8.5 (core, FF, flow)
     - 0
     - 0
     - 49,318 (280.58 x 175.77)
   * - burst-b
     - 2
     - GDS, flow report; ECO hold repair tried on its routed database
     - +60.0 / +33.4 (flow, SS)
     - 0
     - -3.9 (core, FF, flow), +14.5 after the ECO trial
     - 0
     - 0
     - 49,318 (280.58 x 175.77)
   * - burst-c
     - 2
     - GDS, full sign-off with ``--record``
     - +46.1, worst of both (sign-off, SS)
     - 0
     - +8.3 (func), +7.7 (capture), +5.6 (shift), FF
     - 0
     - 0
     - 49,318 (280.58 x 175.77)
   * - macro-trial
     - 2
     - clock tree, placement-estimated wires
     - +12.7 / +13.4 (flow constraints, after repair)
     - 0
     - +8.0 (core), +11.3 (fabric), FF, flow constraints
     - not routed
     - not routed
     - 49,318 (280.58 x 175.77)
   * - macro-a
     - 2
     - GDS, full sign-off with ``--record``
     - +25.5, worst of both (sign-off, SS)
     - 0
     - +9.8 (func), +9.8 (capture), +6.4 (shift), FF
     - 0
     - 0
     - 49,318 (280.58 x 175.77)
   * - area-trial
     - 2
     - global route and its repair, placement-estimated wires
     - +59.8 / +61.5 (flow constraints, after repair)
     - 0
     - +10.8 (core), +9.8 (fabric), FF, flow constraints
     - 14 tracks on 14 edges
     - not routed
     - 46,893 (273.94 x 171.18)
   * - t10
     - 2
     - global route, tree trial
     - +50.5 / +47.9 (flow, after global-route repair)
     - 0
     - +10.4 (core), +9.3 (fabric), FF, flow constraints
     - 18 tracks on 17 edges
     - not routed
     - 46,893 (273.94 x 171.18)
   * - rel-a
     - 2
     - GDS, sign-off stopped at the RTL check
     - +56.5 / +48.2 (flow, extracted)
     - 0
     - +9.7 (core), +10.4 (fabric), FF, flow constraints
     - 21 tracks on 20 edges
     - 0
     - 46,893 (273.94 x 171.18)
   * - rel-b
     - 2
     - GDS, full sign-off
     - +58.5, worst of both (sign-off, SS)
     - 0
     - +10.0 (func and capture), +7.1 (shift), FF
     - 64 tracks on 64 edges
     - 0
     - 46,893 (273.94 x 171.18)
   * - rel-c1
     - 2
     - GDS, sign-off timing group failed on port buffers
     - +32.1 / +11.9 (flow, extracted)
     - 0
     - +11.7 (core), +10.9 (fabric), FF, flow constraints
     - 90 tracks on 84 edges
     - 0
     - 46,893 (273.94 x 171.18)
   * - rel-c2
     - 2
     - GDS, sign-off stopped after the crossings check
     - +47.6 / +25.0 (flow, extracted)
     - 0
     - +7.9 (core), +10.1 (fabric), FF, flow constraints
     - 40 tracks on 39 edges
     - 0
     - 46,893 (273.94 x 171.18)
   * - rel-c
     - 2
     - GDS, full sign-off
     - +37.1, worst of both (sign-off, SS)
     - 0
     - +7.7 (func and capture), +1.2 (shift), FF
     - 60 tracks on 57 edges
     - 0
     - 46,893 (273.94 x 171.18)
   * - eco-a
     - 2
     - ECO, repaired
     - +28.5 fabric (flow, SS)
     - 0
     - +8.3 fabric (flow, FF)
     - incremental route, not read
     - 0
     - 46,893 (273.94 x 171.18)
   * - eco-b
     - 2
     - ECO, repaired
     - +12.9 fabric (flow, SS)
     - 0
     - +4.2 fabric (flow, FF)
     - incremental route, not read
     - 0
     - 46,893 (273.94 x 171.18)
   * - eco-c
     - 2
     - ECO, repaired
     - -56.3 fabric (flow, SS)
     - -1,431.4
     - +4.4 fabric (flow, FF)
     - incremental route, not read
     - 0
     - 46,893 (273.94 x 171.18)
   * - eco-d
     - 2
     - ECO, repaired
     - +7.9 fabric (flow, SS)
     - 0
     - +3.8 fabric (flow, FF)
     - incremental route, not read
     - 0
     - 46,893 (273.94 x 171.18)
   * - eco-e
     - 2
     - ECO, repaired
     - +16.7 fabric (flow, SS)
     - 0
     - +5.2 fabric (flow, FF)
     - incremental route, not read
     - 0
     - 46,893 (273.94 x 171.18)
   * - eco-f
     - 2
     - GDS, sign-off failed (equiv)
     - +25.0 fabric (flow, SS)
     - 0
     - +8.4 fabric (flow, FF)
     - incremental route, not read
     - 0
     - 46,893 (273.94 x 171.18)
   * - eco-g
     - 2
     - GDS, full sign-off
     - +52.8, worst of both (sign-off, SS)
     - 0
     - +7.6 (func and capture), +0.3 (shift), FF
     - incremental route, not read
     - 0
     - 46,893 (273.94 x 171.18)
   * - eco-h (first)
     - 2
     - GDS, partial sign-off failed (port buffers, shift output setup)
     - +25.7 fabric (flow, SS)
     - 0
     - +5.5 core (flow, FF)
     - incremental route, not read
     - 0
     - 46,893 (273.94 x 171.18)
   * - eco-h
     - 2
     - GDS, full sign-off
     - +51.5, worst of both (sign-off, SS)
     - 0
     - +7.6 (func and capture), +0.6 (shift), FF
     - incremental route, not read
     - 0
     - 46,893 (273.94 x 171.18)

Records:

* *Trial netlist and placement* (``trial-netlist.rst``): trial-d4 and
  trial-d2.
* *Supported read latency* (``read-latency.rst``): the testbench's
  long-latency run, before and after the parser's list buffer grew to eight
  beats.
* *First full pass to GDS and sign-off* (``first-full-pass.rst``):
  first-pass.
* *Second pass: port buffers, slew, hold and the timing audit*
  (``second-pass.rst``): pass2-a, pass2-b and pass2-c.
* *Release 1.0: make signoff from a clean clone* (``release-1.0.rst``):
  release-1.0, the same layout as pass2-c, built at commit ``86d500a``.

* *Release 1.1: register clock gating* (``release-1.1.rst``): the trial
  synthesis, trial-a and gate-b (trial trees A and B), and the clean-clone run
  of release 1.1, the same layout as gate-b.

* *Release 1.2: canvas write bursts* (``release-1.2.rst``): burst-a, burst-b
  and burst-c, and the clean-clone run of release 1.2, the same layout as
  burst-c.

* *Release 1.3: macro clock gating* (``release-1.3.rst``): the trial tree
  macro-trial, macro-a, and the clean-clone run of release 1.3, the same
  layout as macro-a.

* *Release 1.4, inventory and trial layout* (``release-1.4-trial.rst``): the
  inventory synthesis of release 1.3's RTL, the first synthesis of release
  1.4's frozen RTL, and the trial layout area-trial on the derived outline.

* *Release 1.4: the release layout on the locked outline*
  (``release-1.4.rst``): the reading of area-trial's core tree, the trial
  trees t1 to t10, rel-a, rel-b, and the clean-clone run of commit
  ``a44ce01``, the same layout as rel-b.

* *Release 1.4, part 3: cells at their cause* (``release-1.4-part3.rst``):
  the cell table, the trial syntheses, rel-c1, rel-c2, rel-c (the release
  layout, with its trial at global route), and the clean-clone run of
  release 1.4, the same layout as rel-c.

* *Release 1.5: write responses in flight, as a functional ECO*
  (``release-1.5-eco.rst``): the change set, the ECO layouts eco-a to eco-g
  on rel-c's database, the sign-off of eco-g, and the clean-clone run of
  release 1.5, the same layout as eco-g.

* *Release 1.6: fabric reset mends, as a functional ECO*
  (``release-1.6-eco.rst``): the testbench's new checks, the change set with
  registers that synthesis regrouped, the first eco-h and its partial
  sign-off, the sign-off of eco-h, and the clean-clone run of release 1.6,
  the same layout as eco-h.

``signoff.csv`` holds the main figures of the sign-off of rel-c (name
``tfe``) and of the ECO's layout eco-h (name ``tfe-eco``), as the sign-off
command wrote them with ``--record``; those of eco-g stand in the file at
commit ``4835fa9``, those of rel-b stand in the
file at commit ``a44ce01``, those of macro-a stand in the
file at commit ``d847c74``, those of burst-c at commit ``1f4bf7a``, those of gate-b at commit ``ef84c33`` and those of
pass2-c, which release 1.0 matched, at commit ``86d500a``.
