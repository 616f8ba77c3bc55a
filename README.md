<!-- ======================================================================
     README.md  The tile front end block
     ====================================================================== -->

# tfe: tile front end

`tfe` is the AV1 large-scale-tile front end of a light-field decoder, one flat
ASAP7 block with 16 kit SRAM macros. For each viewport it reads a tile list
from memory, fetches only the stored tiles in view over a 128-bit AXI4 read
port, hands each of eight decode pipes a tile context token and the tile's
payload, and writes the pixels that the pipes return to the canvas over the
AXI4 write port. A 1,024-slot scoreboard flags the canvas complete, and
configuration travels on a register ring. The core runs at 850 MHz, the
fabric side at 1.0 GHz, and the ring and scan clocks at 100 MHz.

![Routed layout](runs/second-pass-layout.png)

The block is signed off: the whole sign-off run on layout pass2-c gave
`SIGNOFF PASS tfe` with 28 checks passed, and the project's own scripts
passed on the same layout (record
[runs/second-pass.rst](runs/second-pass.rst)). Open items stand in
[signoff/pending](signoff/pending): the cell count is 43% over the plan's
50,000, and the canvas FIFO absorbs 16 beats of NoC write stalls where the
plan has 128. Five mutants of the sign-off command survive without a better
test, each listed with its cause in the record. The layout was built by the
committed flow in this checkout (`make finish gds`), and a whole
`make signoff` from a clean clone has not been run.

`tfe` is one flat level, so it has no partition and no flat-timing script
across a hierarchy.

RTL freeze: commit `daa3c72`. After it an RTL change needs a reason from a
report, a review or a failing test.

## Targets and results

Each figure names the run that made it (records in [runs/](runs/runs.rst)).
Run pass2-c is the layout of the RTL of commit `daa3c72` at `CONTEXT_DEPTH` 2
built by the flow as committed; sign-off figures are its whole run, the others
the project's scripts on the same layout.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup at SS, func and capture, extracted | WNS >= 0 ps | +74.0 ps (capture), +74.4 ps (func) | pass2-c sign-off |
| Hold at SS, TT and FF, func and capture | >= 0 ps | +11.3 ps at FF, worst | pass2-c sign-off |
| Hold in shift | >= 0 ps | +10.2 ps at FF | pass2-c sign-off |
| Insertion delay, pin to every sink, core | <= 350 ps | 277.8 to 315.4 ps (func), 284.0 to 321.6 ps (capture) | pass2-c insertion report |
| Insertion delay, fabric | <= 350 ps | 254.3 to 267.0 ps (func), 260.8 to 270.3 ps (capture) | pass2-c insertion report |
| Clock skew, core and fabric | <= 80 ps | 37.6 ps, 12.7 ps | pass2-c insertion report |
| Static IR drop | <= 3% | 2.14% VDD, 1.79% VSS (estimate) | pass2-c sign-off |
| SLVT share of cells | <= 35% | 5.5% | pass2-c floorplan check |
| Gather beats per core cycle | >= 1.0 | 1.000 | tfe_tb workload |
| Canvas beats per core cycle | >= 1.0 | 1.000 | tfe_tb workload |
| Payload latency, ready to valid | <= 5 cycles | 3 cycles | tfe_tb workload |
| Gather rate at the supported read latency (750 core cycles) | >= 0.98 | 0.994 | tfe_tb long_latency |
| Capture pulses per trigger | exactly 2, none clipped | 774 checks pass | controller testbench |
| Cells | about 50,000 | 71,655 at depth 2 (missed) | first-pass synthesis |
| Outline aspect, east-west | 1.6:1 | 1.596 (280.58 x 175.77 um die) | pass2-c |
| Utilization, start and end | 53% at start | 52.8%, 55.4% | pass2-c |
| Scan chain length | <= 600 flops | 553, shift passes on all 32 | pass2-c scan-shift |
| Line and branch coverage | >= 90% | 100% of 1,032 lines, 100% of 496 branches (test-mode sequencer excluded) | pass2-c sign-off |

## Build and test

The tools that the flow runs, with their versions and the step that each one
takes, are listed in [tools/README.rst](tools/README.rst). The project also
needs the `signoff` command, the sign-off tool of record: only its
`SIGNOFF PASS` counts as signed off. The ASAP7 platform is read from
`$FLOW_HOME/platforms/asap7`.

```
make ci                 # the test command: testbench, flow to placement, checks
make place              # synthesis, floorplan, placement (build/flow/)
make gds picture        # clock trees, routing, ECO, final DEF, GDS and picture
make views              # hand-off views (also built by make)
make signoff            # every stage, the sign-off command and the project scripts
make timing             # setup per clock in func and capture after placement
make check-place        # unconstrained endpoints, unmatched constraints, macros, supplies
make check-floorplan    # utilization, halos, pin sides and order, macros, chains, SLVT
make insertion-delay    # insertion delay and skew per fast domain
make scan-shift         # shift through every chain of a netlist
make reset-x            # four-state reset simulation
make equivalence        # stitched netlist against the RTL
make early              # sign-off's constraint and tap checks on the placed DEF
make test-clock         # controller testbench and its fault
```

`make` builds the hand-off views into `build/flow/views`: GDS, final
netlist, abstract LEF, SPEF, Liberty for SS, TT and FF (each corner in a
session of its own), one flat SDC for each mode and the pin order. The
insertion delay report is `build/flow/insertion_delay.txt`. The views are
listed in the specification, section 12.

`make ci` runs the sign-off command's lock, design, bench, coverage and mutant
checks, the controller testbench, the flow through placement, the placement
and floorplan checks with their bad inputs, the equivalence of the placed
netlist and the RTL, the scan shift and the four-state reset simulation, each
with its bad input, and the early sign-off on the placed DEF. A clean clone
ran it in 22 minutes on this machine while a sign-off run shared it.

## Documents

- [Specification](doc/specification.rst): units, pipeline, clocks and modes,
  resets, crossings, floorplan, power grid, scan and the derived sizes.
- [Interface](doc/interface.rst): ports, registers, memory formats, link
  protocols.
- [Design review](doc/design_review.rst): review findings and the test or run
  that covers each.
