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

![Layout without wires: macros, channels and placement density](runs/release-1.1-layout.png)

Release 1.1 is commit `ef84c33` (tag `v1.1`). It gates the register clocks
for power and is a drop-in for release 1.0: the same outline, pins, ports,
behaviour and constraints by mode. Synthesis infers 519 clock gates from the
enables that the frozen RTL (commit `daa3c72`, `CONTEXT_DEPTH` 2) already
writes, so the RTL is unchanged. From a clean clone of `ef84c33` with an empty
build folder, `make signoff` rebuilt the block from the RTL to GDS and the
hand-off views, and the sign-off command with the release bars gave
`SIGNOFF PASS tfe` (record [runs/release-1.1.rst](runs/release-1.1.rst)).

Release 1.0 is commit `86d500a` (tag `v1.0`, record
[runs/release-1.0.rst](runs/release-1.0.rst)). It stays buildable with one
command from this repository's root:

```
git clone --branch v1.0 . ../tfe-1.0 && make -C ../tfe-1.0 signoff
```

`tfe` is one flat level, so it has no partition and no flat-timing script
across a hierarchy.

## Targets and results

Each figure names the run that made it (records in [runs/](runs/runs.rst)).
Run gate-b is the release layout of 1.1; its sign-off figures come from
`signoff run --record`, the others from the project's scripts on the same
layout, and the bench figures from the sign-off bench.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup at SS, func and capture, extracted | WNS >= 0 ps | +22.1 ps | gate-b sign-off |
| Hold at SS, TT and FF, every mode | >= 0 ps | +4.2 ps at FF, worst (func, capture and shift) | gate-b sign-off |
| Insertion delay, pin to every sink, core | <= 350 ps | 277.6 to 342.0 ps at SS (func and capture) | gate-b insertion report |
| Insertion delay, fabric | <= 350 ps | 236.8 to 263.3 ps (func), 240.8 to 267.4 ps (capture) at SS | gate-b insertion report |
| Clock skew, core and fabric | <= 80 ps | 64.4 ps, 26.6 ps (40.9 ps, 16.1 ps at FF) | gate-b insertion report |
| Register and clock-network power | <= 15.7 mW (goal) | 15.36 mW | gate-b sign-off |
| Power on the workload | <= 113.8 mW (goal) | 106.44 mW (estimate) | gate-b sign-off |
| Cells at synthesis | <= 71,655 (goal), about 50,000 | 57,395 (open, below) | gate-b sign-off |
| Static IR drop | <= 3% | 2.13%, worst rail (estimate) | gate-b sign-off |
| SLVT share of cells | <= 35% | 7.8% | gate-b floorplan check |
| Register gate enables, SS setup and FF hold | >= 0 ps | +91.1 ps, +52.8 ps | gate-b gate timing |
| scan_en at every SE pin and register gate | within the 6 ns window | 1.75 ns, 4.13 ns of slack | gate-b scan-enable check |
| Gather and canvas beats per core cycle | >= 1.0 | 1.000 and 1.000 | tfe_tb workload |
| Payload latency, ready to valid | <= 5 cycles | 3 cycles | tfe_tb workload |
| Gather rate at the supported read latency | >= 0.98 | 0.994 | tfe_tb long_latency |
| Capture pulses per trigger | exactly 2, none clipped | 774 checks pass | controller testbench |
| Outline | frozen at release 1.0 | 280.58 x 175.77 um, LEF and pins unchanged | gate-b rebuilt check |
| Utilization, start and end | 53% at start | 50.7%, 53.4% (open, below) | gate-b floorplan check |
| Scan chain length | <= 600 flops | 553, shift passes on all 32 chains | gate-b scan-shift |
| Line and branch coverage | >= 90% | 100%, 100% | gate-b sign-off |
| Mutants caught, all and control | >= 85%, >= 70% | 29 of 30, 19 of 20 | gate-b sign-off |

The testbench and reference model are those of release 1.0, unchanged.

### Release 1.0 and 1.1

| Figure | Release 1.0 | Release 1.1 |
|---|---|---|
| Cells at synthesis | 71,655 | 57,395 |
| Register clock gates | 0 | 519 |
| Power, total | 113.88 mW | 106.44 mW |
| Macros | 87.53 mW | 87.54 mW |
| Sequential | 16.15 mW | 9.35 mW |
| Clock network | 6.33 mW | 6.01 mW |
| Combinational | 3.86 mW | 3.54 mW |
| Utilization, floorplan / final | 52.83% / 55.40% | 50.66% / 53.44% |
| Core insertion, func SS | 277.8 to 315.4 ps, skew 37.6 | 277.6 to 342.0 ps, skew 64.4 |
| Core insertion, capture SS | 284.0 to 321.6 ps, skew 37.6 | 282.8 to 342.0 ps, skew 59.2 |
| Core insertion, FF | 162.0 to 191.0 ps, skew 26.5 | 152.4 to 193.3 ps, skew 40.9 |
| Fabric insertion, func / capture SS | 254.3 to 267.0 / 260.8 to 270.3 ps, skew 12.7 / 9.5 | 236.8 to 263.3 / 240.8 to 267.4 ps, skew 26.6 |
| Fabric insertion, FF | 143.7 to 159.2 ps, skew 13.0 | 136.3 to 153.8 ps, skew 16.1 |
| Setup at SS, func / capture / shift | +74.4 / +74.0 / +1,134 ps | +22.1 / +22.1 / +1,137 ps |
| Hold at FF, func / capture / shift | +11.3 / +11.3 / +10.2 ps | +4.2 / +4.2 / +4.2 ps |
| Tree buffers | 821 | 1,425 |

Release 1.0's figures are those of run release-1.0, release 1.1's those of
run gate-b.

## Open items

Three differences from the requirements stand in
[signoff/pending](signoff/pending) as the project's own rows. The sign-off
command reads them, and they do not block `SIGNOFF PASS`.

| Item | Figure | Cause |
|---|---|---|
| Cell count | 57,395 against about 50,000 (15% over) | The flop FIFOs' per-entry writes, which synthesis did not gate, and registers that do not depend on `CONTEXT_DEPTH` hold most of the area, at the smallest depth that the requirements accept |
| Canvas write-stall absorption | 16 beats, where the plan had 128 | Every canvas beat also needs room in the 16-entry AW descriptor FIFO, so the canvas FIFO never fills; the rate at full write speed is met |
| Utilization | 50.66% at the floorplan, against 53% | The outline frozen at release 1.0 is kept so that the block stays a drop-in; 53% would need about 47,160 um2 |

Weaknesses of release 1.1, met but with less margin than release 1.0: the
core's latest sink is 8 ps inside the 350 ps insertion limit, setup keeps
22 ps and hold 4 ps. About 6,180 enable-written bits stay ungated because
synthesis gave their enables no gate (run record, section 1).

Two mutants of the sign-off command survive the testbench, without a better
test:

| Mutant | Cause |
|---|---|
| 12, a bit of the canvas FIFO's read pointer synchronizer inverted | Unreachable while every canvas beat needs an AW descriptor (the item above) |
| 106, `fab_hold` stuck at 0 | The hold only changes `axi_awaddr` and `axi_wdata` while their valid is low, which AXI4 leaves undefined; no transfer is lost or repeated in 23 runs aimed at its window |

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
make signoff            # every stage, the views, the sign-off command (release bars) and the project scripts
make timing             # setup per clock in func and capture after placement
make check-place        # unconstrained endpoints, unmatched constraints, macros, supplies
make check-floorplan    # utilization, halos, pin sides and order, macros, chains, SLVT
make insertion-delay    # insertion delay to every sink per fast domain, SS and FF
make scan-enable        # scan_en against the capture protocol's window, every register gate
make gate-timing        # register gates' enables, setup at SS and hold at FF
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
with its bad input, and the early sign-off on the placed DEF. `.ci/run` on a
clean clone of commit `ef84c33` passed in 19 minutes on this machine, beside
the release run (`CPUS=11-14`).

## Documents

- [Specification](doc/specification.rst): units, pipeline, clocks and modes,
  resets, crossings, floorplan, power grid, scan and the derived sizes.
- [Interface](doc/interface.rst): ports, registers, memory formats, link
  protocols.
- [Integration notes](doc/integration.rst): views, clocks, constraints, test,
  resets, ring, AXI4 ports, power and open items for the chip.
- [Design review](doc/design_review.rst): review findings and the test or run
  that covers each.
