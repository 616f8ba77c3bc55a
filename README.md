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

![Layout without wires: macros, channels and placement density](runs/release-1.2-layout.png)

Release 1.2 is commit `1f4bf7a` (tag `v1.2`). It writes the canvas in AXI4
bursts of up to eight beats from eight per-pipe regions of the canvas macros,
so a NoC write stall is absorbed in the block before the pipes stall, and it is
a drop-in for release 1.1: the same outline, pins, ports, macros, clocks,
modes and constraints by mode, and the same canvas contents. Only reassembly,
the write master, the new canvas buffer and the top's wiring changed
(specification, section 14). The testbench was changed from the
specification for the burst rules at the port; the reference model is
unchanged. From a clean clone of `1f4bf7a` with an empty build folder,
`make signoff` rebuilt the block from the RTL to GDS and the hand-off views,
and the sign-off command with the release bars gave `SIGNOFF PASS tfe`, with
every project script passing (record [runs/release-1.2.rst](runs/release-1.2.rst)).

Releases 1.1 (commit `ef84c33`, tag `v1.1`, record
[runs/release-1.1.rst](runs/release-1.1.rst)) and 1.0 (commit `86d500a`, tag
`v1.0`, record [runs/release-1.0.rst](runs/release-1.0.rst)) stay buildable
with one command each from this repository's root:

```
git clone --branch v1.1 . ../tfe-1.1 && make -C ../tfe-1.1 signoff
git clone --branch v1.0 . ../tfe-1.0 && make -C ../tfe-1.0 signoff
```

`tfe` is one flat level, so it has no partition and no flat-timing script
across a hierarchy.

## Targets and results

Each figure names the run that made it (records in [runs/](runs/runs.rst)).
Run burst-c is the release layout of 1.2; its sign-off figures come from
`signoff run --record`, the others from the project's scripts on the same
layout, and the bench figures from the sign-off bench.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup at SS, func and capture, extracted | WNS >= 0 ps | +46.1 ps | burst-c sign-off |
| Hold at SS, TT and FF, every mode | >= 0 ps | +8.3 (func), +7.7 (capture), +5.6 ps (shift), at FF | burst-c sign-off |
| Insertion delay, pin to every sink, core | <= 350 ps | 282.4 to 326.6 ps (func), 286.6 to 330.9 ps (capture) at SS | burst-c insertion report |
| Insertion delay, fabric | <= 350 ps | 244.6 to 263.8 ps (func), 249.0 to 268.1 ps (capture) at SS | burst-c insertion report |
| Clock skew, core and fabric | <= 80 ps | 44.2 ps, 19.2 ps (29.1 ps, 9.7 ps at FF) | burst-c insertion report |
| Canvas write-stall absorption, full bursts, worst start | >= 56 beats (goal) | 70 beats | tfe_tb stalls |
| Register and clock-network power | <= 15.7 mW (goal) | 15.24 mW | burst-c sign-off |
| Power on the workload | <= 113.8 mW (goal) | 106.39 mW (estimate) | burst-c sign-off |
| Cells at synthesis | <= 71,655 (goal), about 50,000 | 58,771 (open, below) | burst-c sign-off |
| Static IR drop | <= 3% | 2.12%, worst rail (estimate) | burst-c sign-off |
| SLVT share of cells | <= 35% | 6.35% | burst-c floorplan check |
| Register gate enables, SS setup and FF hold | >= 0 ps | +83.3 ps, +65.1 ps | burst-c gate timing |
| scan_en at every SE pin and register gate | within the 6 ns window | 1.91 ns, 3.95 ns of slack | burst-c scan-enable check |
| Gather and canvas beats per core cycle | >= 1.0 | 1.000 and 1.000 | tfe_tb workload |
| Payload latency, ready to valid | <= 5 cycles | 3 cycles | tfe_tb workload |
| Gather rate at the supported read latency | >= 0.98 | 0.994 | tfe_tb long_latency |
| Capture pulses per trigger | exactly 2, none clipped | 774 checks pass | controller testbench |
| Outline | frozen at release 1.0 | 280.58 x 175.77 um, LEF and pins unchanged | burst-c rebuilt check |
| Utilization, start and end | 53% at start | 51.1%, 54.1% (open, below) | burst-c floorplan check |
| Scan chain length | <= 600 flops | 573, shift passes on all 32 chains | burst-c scan-shift |
| Line and branch coverage | >= 90% | 100%, 99.8% | burst-c sign-off |
| Mutants caught, all and control | >= 85%, >= 70% | 30 of 30, 19 of 20 | burst-c sign-off |

### Releases 1.1 and 1.2

| Figure | Release 1.1 | Release 1.2 |
|---|---|---|
| Cells at synthesis | 57,395 | 58,771 |
| Register clock gates | 519 | 573 |
| Power, total | 106.44 mW | 106.39 mW |
| Macros | 87.54 mW | 87.58 mW |
| Sequential | 9.35 mW | 9.23 mW |
| Clock network | 6.01 mW | 6.02 mW |
| Combinational | 3.54 mW | 3.56 mW |
| Canvas beats per AW, workload | 1.000 | 2.000 |
| Stall absorption, full bursts, worst start | 13 beats | 70 beats |
| Stall absorption, from an empty buffer | 31 beats | 143 beats |
| Stall absorption, 16- and 32-byte rows | not reached | 14 beats |
| Core insertion, func SS | 277.6 to 342.0 ps, skew 64.4 | 282.4 to 326.6 ps, skew 44.2 |
| Core insertion, capture SS | 282.8 to 342.0 ps, skew 59.2 | 286.6 to 330.9 ps, skew 44.2 |
| Core insertion, FF | 152.4 to 193.3 ps, skew 40.9 | 160.5 to 191.2 ps, skew 29.1 |
| Fabric insertion, func / capture SS | 236.8 to 263.3 / 240.8 to 267.4 ps, skew 26.6 | 244.6 to 263.8 / 249.0 to 268.1 ps, skew 19.2 |
| Fabric insertion, FF | 136.3 to 153.8 ps, skew 16.1 | 141.0 to 152.2 ps, skew 9.7 |
| Setup at SS, func / capture / shift | +22.1 / +22.1 / +1,137 ps | +46.1 / +46.1 / +1,094 ps |
| Hold at FF, func / capture / shift | +4.2 / +4.2 / +4.2 ps | +8.3 / +7.7 / +5.6 ps |
| Utilization, floorplan / final | 50.66% / 53.44% | 51.13% / 54.09% |

Release 1.1's figures are those of run gate-b, release 1.2's those of run
burst-c; the stall figures of release 1.1 come from release 1.2's testbench
run on release 1.1's RTL, which stops at its first miss, before the short
bursts. Release 1.0's figures stand in its record and in the README at
commit `86d500a`.

## Open items

Two differences from the requirements stand in
[signoff/pending](signoff/pending) as the project's own rows. The sign-off
command reads them, and they do not block `SIGNOFF PASS`.

| Item | Figure | Cause |
|---|---|---|
| Cell count | 58,771 against about 50,000 (18% over) | The flop FIFOs' per-entry writes, which synthesis does not gate, and registers that do not depend on `CONTEXT_DEPTH` hold most of the area, at the smallest depth that the requirements accept; the canvas bursts added 499 flops |
| Utilization | 51.13% at the floorplan, against 53% | The outline frozen at release 1.0 is kept so that the block stays a drop-in; 53% would need about 47,580 um2 |

The canvas absorption row of release 1.1 is closed: 70 beats at the worst
start with full bursts, against the specification's target of at least 56
(section 14.6). With 16- and 32-byte rows the 16 descriptors bind, and the
block absorbs 14 beats, no more than release 1.1; no target is set for them.

Weaknesses found and not closed: no testbench run delays B responses by 70 or
90 ns, where full rate with 1-beat bursts needs them within 75 ns (design
review, finding D9); a B response counted twice by the write master is caught
only indirectly; the status-read check after a reset was not seen to fail on
its own fault. Synthesis leaves the per-entry writes of the flop FIFOs, the
descriptor queue and the W queue ungated. The 20 macro clock pins stay
ungated; the release record gives each one's power and its share of accessed
cycles for a later decision.

One mutant of the sign-off command survives the testbench, without a better
test:

| Mutant | Cause |
|---|---|
| 105, `fab_hold` stuck at 0 | The hold is redundant with the read and write masters' own flush gating (neither pops a descriptor while the core flushes) and with their resets; it only changes what the idle FIFO outputs show. Release 1.1's mutant 106 was the same. |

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
clean clone of commit `e4844aa` passed in 20 minutes on this machine, beside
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
