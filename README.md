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

![Placed layout](runs/trial-placement.png)

The design is not signed off. It has been carried through placement; clock
tree, routing, GDS and the full sign-off run are the next stage. `tfe` is one
flat level, so it has no partition and no flat-timing script across a
hierarchy.

## Targets and results

Each figure names the run that made it (records in [runs/](runs/runs.rst)).
Runs were made on commit `0590686` (flow and RTL at `CONTEXT_DEPTH` 2) unless
the row says otherwise.

| Target | Limit | Measured | Run |
|---|---|---|---|
| core_clk setup at SS, func and capture, placed | WNS >= 0 ps | +113.2 ps | trial-d2 |
| fab_clk setup at SS, func and capture, placed | WNS >= 0 ps | +116.5 ps | trial-d2 |
| Gather beats per core cycle | >= 1.0 | 1.000 | tfe_tb workload |
| Canvas beats per core cycle | >= 1.0 | 1.000 | tfe_tb workload |
| Payload latency, ready to valid | <= 5 cycles | 3 cycles | tfe_tb workload |
| Capture pulses per trigger | exactly 2, none clipped | 774 checks pass | controller testbench |
| Cells | about 50,000 | 70,034 at depth 2 | trial-d2 synthesis |
| Outline aspect, east-west | 1.6:1 | 1.599 (279.34 x 174.69 um die) | trial-d2 |
| Starting utilization | 53% | 52.8% at floorplan, 54.0% placed | trial-d2 |
| Scan chain length | <= 600 flops | 539 | trial-d2 |
| Insertion delay, pin to every sink | <= 350 ps | not measured yet | |
| Clock skew | <= 80 ps | not measured yet | |
| SLVT share of cells | <= 35% | not measured yet | |
| Static IR drop per rail | <= 3% | not measured yet | |
| Hold at FF | >= 0 ps | not measured yet | |

## Build and test

The tools that the flow runs, with their versions and the step that each one
takes, are listed in [tools/README.rst](tools/README.rst). The project also
needs the `signoff` command, the sign-off tool of record: only its
`SIGNOFF PASS` counts as signed off. The ASAP7 platform is read from
`$FLOW_HOME/platforms/asap7`.

```
make ci                 # the test command: testbench, flow to placement, checks
make place              # synthesis, floorplan, placement (build/flow/)
make timing             # setup per clock in func and capture after placement
make check-place        # unconstrained endpoints, unmatched constraints, macros, supplies
make check-floorplan    # utilization, halos, pin sides and order, macros, chains
make early              # sign-off's constraint and tap checks on the placed DEF
make test-clock         # controller testbench and its fault
```

`make ci` runs the sign-off command's lock, design, bench and mutant checks,
the controller testbench, the flow through placement, the placement and
floorplan checks with their bad inputs, and the early sign-off on the placed
DEF.

## Documents

- [Specification](doc/specification.rst): units, pipeline, clocks and modes,
  resets, crossings, floorplan, power grid, scan and the derived sizes.
- [Interface](doc/interface.rst): ports, registers, memory formats, link
  protocols.
- [Design review](doc/design_review.rst): review findings and the test or run
  that covers each.
