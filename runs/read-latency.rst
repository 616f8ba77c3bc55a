.. ===========================================================================
.. read-latency.rst  Supported read latency
.. ===========================================================================

======================
Supported read latency
======================

The testbench's long-latency run repeats the workload's traffic (256 tiles of
about 82 beats on average) with the memory model's read latency set to the
specification's supported latency, and fails below 0.98 gather beats per core
cycle over a steady window of at least 4,096 core cycles.

1 First attempt
===============

The specification first stated 996 core cycles (1.17 us), derived from the
request-order queue alone (63 bursts of 16 beats). At depth 2 the run gave a
gather rate of 0.636 (0.628 at depth 4)::

    BENCH FAIL: gather rate 0.636 ...
    FIGURE gather_beats_per_cycle_long_latency 0.636

The parser reserved its four-beat list buffer at issue, so only 8 list entries
were in flight per read round trip: 8 tiles of about 82 beats every 1,061
core cycles is about 0.62.

2 Fix
=====

The list buffer now holds eight beats, two four-beat bursts (408 more flops);
list bursts stay at most four beats. At 996 core cycles the rate rose to
0.865. The remaining limit is the number of tiles in flight: only tiles that
hold a context can be fetched, 16 at depth 2, and the parser keeps 16 list
entries in flight. The derivation that gave 996 cycles had left both out.

3 Rate against latency
======================

The same run at three latencies, depth 2, eight-beat list buffer:

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Read latency (core cycles)
     - Gather rate
     - Canvas rate
   * - 600
     - 1.000
     - 1.000
   * - 750
     - 0.994
     - 1.000
   * - 850
     - 0.977
     - 0.994
   * - 996
     - 0.865
     - not recorded

The specification now states 750 core cycles (882 ns) for the workload's
tiles at depth 2, with the derivation, and the long-latency run holds the
design to it. Sign-off's bench check with the twelve runs::

    PASS  bench        18 of 18 items passed, 121 s
    figures: ... bench_gather_beats_per_cycle_long_latency=0.994

The 600 and 850 points were run from copies of the bench with the latency
changed, outside sign-off.
