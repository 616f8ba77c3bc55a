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

![Layout without wires: macros, channels and placement density](runs/release-1.0-layout.png)

Release 1.0 is commit `86d500a`. From a clean clone of that commit with an
empty build folder, `make signoff` rebuilt the block from the RTL to GDS and
the hand-off views, and the sign-off command gave `SIGNOFF PASS tfe`;
every project script that the target runs passed as well (record
[runs/release-1.0.rst](runs/release-1.0.rst)). The RTL is that of the RTL
freeze, commit `daa3c72`, at `CONTEXT_DEPTH` 2, and the flow that built the
layout is the one of commit `86d500a`. The layout is the same, byte for byte,
as that of run pass2-c.

`tfe` is one flat level, so it has no partition and no flat-timing script
across a hierarchy.

## Targets and results

Each figure names the run that made it (records in [runs/](runs/runs.rst)).
Run release-1.0 is `make signoff` on a clean clone of commit `86d500a`:
sign-off figures come from its sign-off command, the others from the project's
scripts in the same run, and the bench figures from the sign-off bench.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup at SS, func and capture, extracted | WNS >= 0 ps | +74.0 ps (capture), +74.4 ps (func) | release-1.0 sign-off |
| Hold at SS, TT and FF, func and capture | >= 0 ps | +11.3 ps at FF, worst | release-1.0 sign-off |
| Hold in shift | >= 0 ps | +10.2 ps at FF | release-1.0 sign-off |
| Insertion delay, pin to every sink, core | <= 350 ps | 277.8 to 315.4 ps (func), 284.0 to 321.6 ps (capture) at SS | release-1.0 insertion report |
| Insertion delay, fabric | <= 350 ps | 254.3 to 267.0 ps (func), 260.8 to 270.3 ps (capture) at SS | release-1.0 insertion report |
| Clock skew, core and fabric | <= 80 ps | 37.6 ps, 12.7 ps (26.5 ps, 13.0 ps at FF) | release-1.0 insertion report |
| Static IR drop | <= 3% | 2.14% VDD, 1.79% VSS (estimate) | release-1.0 sign-off |
| SLVT share of cells | <= 35% | 5.5% | release-1.0 floorplan check |
| Gather beats per core cycle | >= 1.0 | 1.000 (1.000 at depth 6) | tfe_tb workload |
| Canvas beats per core cycle | >= 1.0 | 1.000 (1.000 at depth 6) | tfe_tb workload |
| Payload latency, ready to valid | <= 5 cycles | 3 cycles (3 at depth 6) | tfe_tb workload |
| Gather rate at the supported read latency (750 core cycles) | >= 0.98 | 0.994 (0.998 at depth 6) | tfe_tb long_latency |
| Capture pulses per trigger | exactly 2, none clipped | 774 checks pass; 2 core and 2 fabric cycles a trigger at the ports | controller testbench, tfe_tb reset_all |
| scan_en at every SE pin and scan gate | within the 6 ns window | 1.73 ns, 4.12 ns of slack | release-1.0 scan-enable check |
| Cells | about 50,000 | 71,655 at depth 2 (open, below) | release-1.0 sign-off |
| Outline aspect, east-west | 1.6:1 | 1.596 (280.58 x 175.77 um die) | release-1.0 |
| Utilization, start and end | 53% at start | 52.8%, 55.4% | release-1.0 floorplan check |
| Scan chain length | <= 600 flops | 553, shift passes on all 32 chains | release-1.0 scan-shift |
| Line and branch coverage | >= 90% | 100% of 1,045 lines, 100% of 504 branches | release-1.0 sign-off |
| Mutants caught, all and control | >= 85%, >= 70% | 29 of 30, 19 of 20 | release-1.0 sign-off |

The depth-6 figures are from `make bench-depth6` at commit `86d500a`, which
runs the sign-off bench's workload, long_latency and sizes runs on the top
built at `CONTEXT_DEPTH` 6.

## Open items

Two differences from the requirements stand in
[signoff/pending](signoff/pending) as the project's own rows. The sign-off
command reads them, and they do not block `SIGNOFF PASS`.

| Item | Figure | Cause |
|---|---|---|
| Cell count | 71,655 against about 50,000 (43% over) | The requirements' estimate; registers that do not depend on `CONTEXT_DEPTH` hold most of the area, at the smallest depth that the requirements accept, with no function cut and nothing added |
| Canvas write-stall absorption | 16 beats, where the plan had 128 | Every canvas beat also needs room in the 16-entry AW descriptor FIFO, so the canvas FIFO never fills; the rate at full write speed is met |

Two mutants of the sign-off command survive the testbench, without a better
test:

| Mutant | Cause |
|---|---|
| 12, a bit of the canvas FIFO's read pointer synchronizer inverted | Unreachable while every canvas beat needs an AW descriptor (the item above) |
| 106, `fab_hold` stuck at 0 | The hold only changes `axi_awaddr` and `axi_wdata` while their valid is low, which AXI4 leaves undefined; no transfer is lost or repeated in 23 runs aimed at its window |

`signoff run signoff/tfe.toml --release` on the same build also gave
`SIGNOFF PASS tfe`, 30 checks passed; the project's own rows are not keys of
the sign-off command, so no release bar read them, and they stay open here.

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
make signoff            # every stage, the views, the sign-off command and the project scripts
make timing             # setup per clock in func and capture after placement
make check-place        # unconstrained endpoints, unmatched constraints, macros, supplies
make check-floorplan    # utilization, halos, pin sides and order, macros, chains, SLVT
make insertion-delay    # insertion delay to every sink per fast domain, SS and FF
make scan-enable        # scan_en against the capture protocol's window
make scan-shift         # shift through every chain of a netlist
make reset-x            # four-state reset simulation
make equivalence        # stitched netlist against the RTL
make early              # sign-off's constraint and tap checks on the placed DEF
make test-clock         # controller testbench and its fault
make bench-depth6       # sign-off bench at CONTEXT_DEPTH 6 (not in CI)
```

`make views` builds the hand-off views into `build/flow/views`: GDS, final
netlist, abstract LEF, SPEF, Liberty for SS, TT and FF (each corner in a
session of its own), one flat SDC for each mode, the pin order, the insertion
delay of every sink (`tfe.insertion.txt` and `tfe.insertion.tsv`) and a
manifest. The small text views are committed in [views/](views/), and the
sign-off command proves them equal to the ones just built. The
[integration notes](doc/integration.rst) say how to use them.

`make ci` runs the sign-off command's lock, design, bench, coverage and mutant
checks, the controller testbench, the flow through placement, the placement
and floorplan checks with their bad inputs, the equivalence of the placed
netlist and the RTL, the scan shift and the four-state reset simulation, each
with its bad input, and the early sign-off on the placed DEF. A clean clone of
commit `86d500a` ran it in 23 minutes on this machine beside the release run.

## Documents

- [Specification](doc/specification.rst): units, pipeline, clocks and modes,
  resets, crossings, floorplan, power grid, scan and the derived sizes.
- [Interface](doc/interface.rst): ports, registers, memory formats, link
  protocols.
- [Integration notes](doc/integration.rst): views, clocks, constraints, test,
  resets, ring, AXI4 ports, power and open items for the chip.
- [Design review](doc/design_review.rst): review findings and the test or run
  that covers each.
