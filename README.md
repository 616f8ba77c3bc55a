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

![Routed layout](runs/first-pass-layout.png)

The design is not signed off. The first full pass reached a routed, filled
GDS, and one whole sign-off run on it passed 21 checks; its misses stand in
[signoff/pending](signoff/pending) with their figures, and the record is
[runs/first-full-pass.rst](runs/first-full-pass.rst). `tfe` is one flat level,
so it has no partition and no flat-timing script across a hierarchy.

RTL freeze: commit `daa3c72`. After it an RTL change needs a reason from a
report, a review or a failing test.

## Targets and results

Each figure names the run that made it (records in [runs/](runs/runs.rst)).
The first pass ran on commit `daa3c72` at `CONTEXT_DEPTH` 2; figures of
sign-off are its whole run, the others the project's scripts on the same
layout.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup at SS, func and capture, extracted | WNS >= 0 ps | +49.6 ps | first-pass sign-off |
| Hold at FF, func and capture | >= 0 ps | +5.6 ps | first-pass sign-off |
| Hold in shift | >= 0 ps | -46.3 ps at FF, ring outputs (open) | first-pass sign-off |
| Insertion delay, pin to every sink, core | <= 350 ps | 318.0 to 346.4 ps | first-pass insertion report |
| Insertion delay, fabric | <= 350 ps | 255.4 to 272.8 ps | first-pass insertion report |
| Clock skew, core and fabric | <= 80 ps | 28.4 ps, 17.4 ps | first-pass insertion report |
| Static IR drop | <= 3% | 2.14% | first-pass sign-off |
| SLVT share of cells | <= 35% | 4.1% | first-pass flow report |
| Gather beats per core cycle | >= 1.0 | 1.000 | tfe_tb workload |
| Canvas beats per core cycle | >= 1.0 | 1.000 | tfe_tb workload |
| Payload latency, ready to valid | <= 5 cycles | 3 cycles | tfe_tb workload |
| Gather rate at the supported read latency (750 core cycles) | >= 0.98 | 0.994 | tfe_tb long_latency |
| Capture pulses per trigger | exactly 2, none clipped | 774 checks pass | controller testbench |
| Cells | about 50,000 | 71,655 at depth 2 (open) | first-pass synthesis |
| Outline aspect, east-west | 1.6:1 | 1.596 (280.58 x 175.77 um die) | first-pass |
| Utilization, start and end | 53% at start | 52.8%, 55.5% | first-pass |
| Scan chain length | <= 600 flops | 553, shift passes on all 32 | first-pass scan-shift |
| Line and branch coverage | >= 90% | 98.9%, 98.8% | sign-off coverage |

## Build and test

The tools that the flow runs, with their versions and the step that each one
takes, are listed in [tools/README.rst](tools/README.rst). The project also
needs the `signoff` command, the sign-off tool of record: only its
`SIGNOFF PASS` counts as signed off. The ASAP7 platform is read from
`$FLOW_HOME/platforms/asap7`.

```
make ci                 # the test command: testbench, flow to placement, checks
make place              # synthesis, floorplan, placement (build/flow/)
make gds picture        # clock trees, routing, fill, final DEF, GDS and picture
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

The hand-off views other than GDS and the netlist (abstract LEF, Liberty per
corner, SPEF, SDC per mode) are not built yet.

`make ci` runs the sign-off command's lock, design, bench, coverage and mutant
checks, the controller testbench, the flow through placement, the placement
and floorplan checks with their bad inputs, and the early sign-off on the
placed DEF. The project's own equivalence run of the placed netlist against
the RTL is not in CI yet: on the first pass it ended with no answer (exit 2,
no relation found between the registers), and it is listed as pending.
Sign-off's own equivalence and RTL checks passed on the final netlist.

## Documents

- [Specification](doc/specification.rst): units, pipeline, clocks and modes,
  resets, crossings, floorplan, power grid, scan and the derived sizes.
- [Interface](doc/interface.rst): ports, registers, memory formats, link
  protocols.
- [Design review](doc/design_review.rst): review findings and the test or run
  that covers each.
