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

![Layout without wires: macros, channels and placement density](runs/release-1.3-layout.png)

Release 1.3 (commit `d847c74`) is the last signed-off release. It gates each
of the 20 macro clock pins in its SRAM wrapper on the port enable of that
cycle, so an idle macro's clock pin sees no edge, and it is a drop-in for
release 1.2: the same outline, pins, ports, behaviour at the ports, macros,
clocks, modes, constraints by mode and limits (specification, section 15). The
layout macro-a gave `SIGNOFF PASS tfe` with 76.08 mW on the workload, against
106.39 mW in release 1.2, and from a clean clone of `d847c74` with an empty
build folder `make signoff` rebuilt the block from the RTL to GDS and the
hand-off views, and the sign-off command with the release bars gave
`SIGNOFF PASS tfe`, with every project script passing (record
[runs/release-1.3.rst](runs/release-1.3.rst)). Every figure of the table
below, the picture, the views in [views/](views/) and
[runs/signoff.csv](runs/signoff.csv) come from that commit's layout macro-a,
not from later commits. The records of the commits after `d847c74` up to
`d0543fa` change only documents.

Release 1.4 is in progress and not signed off. Its RTL is frozen at commit
`b80de46`: it gates the flop queues' per-entry writes through 325 clock gates
in the RTL, so that 5,754 bits lose their hold form, and gives 55,327 cells at
synthesis against 59,135 (specification, section 16). Its outline is derived
from the frozen scan netlist at 53% starting utilization: 273.942 x 171.180 um
(46,893 um2), against release 1.3's 280.584 x 175.770 um. It is not a
drop-in, since the chip takes a new LEF; the pins keep their sides and order.
A later RTL change needs a reason from a report, a review or a failing test.
`make` on this commit builds release 1.4 on the derived outline; its trial
layout area-trial reached global route (record
[runs/release-1.4-trial.rst](runs/release-1.4-trial.rst)), and the release
layout and its sign-off follow once the outline is locked.

Releases 1.2 (commit `1f4bf7a`, record
[runs/release-1.2.rst](runs/release-1.2.rst)), 1.1 (commit `ef84c33`, record
[runs/release-1.1.rst](runs/release-1.1.rst)) and 1.0 (commit `86d500a`,
record [runs/release-1.0.rst](runs/release-1.0.rst)) stay buildable with one
command each from this repository's root, as does release 1.3. The commands
check out the commit, because a clone carries no release tags:

```
git clone . ../tfe-1.3 && git -C ../tfe-1.3 checkout -q d847c74 && make -C ../tfe-1.3 signoff
git clone . ../tfe-1.2 && git -C ../tfe-1.2 checkout -q 1f4bf7a && make -C ../tfe-1.2 signoff
git clone . ../tfe-1.1 && git -C ../tfe-1.1 checkout -q ef84c33 && make -C ../tfe-1.1 signoff
git clone . ../tfe-1.0 && git -C ../tfe-1.0 checkout -q 86d500a && make -C ../tfe-1.0 signoff
```

`tfe` is one flat level, so it has no partition and no flat-timing script
across a hierarchy.

## Targets and results

These are release 1.3's figures, of commit `d847c74`. Each figure names the
run that made it (records in [runs/](runs/runs.rst)). Run macro-a is the
release layout of 1.3; its sign-off figures come from `signoff run --record`,
the others from the project's scripts on the same layout, and the bench
figures from the sign-off bench.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup at SS, func and capture, extracted | WNS >= 0 ps | +25.5 ps | macro-a sign-off |
| Hold at SS, TT and FF, every mode | >= 0 ps | +9.8 (func), +9.8 (capture), +6.4 ps (shift), at FF | macro-a sign-off |
| Insertion delay, pin to every sink, core | <= 350 ps | 275.3 to 324.3 ps (func), 279.4 to 328.4 ps (capture) at SS | macro-a insertion report |
| Insertion delay, core macro pins, behind their gates | <= 350 ps | 287.7 to 318.9 ps (func), at SS | macro-a insertion report |
| Insertion delay, fabric | <= 350 ps | 262.3 to 290.8 ps (func), 264.9 to 293.4 ps (capture) at SS | macro-a insertion report |
| Clock skew, core and fabric | <= 80 ps | 49.0 ps, 28.5 ps (32.9 ps, 18.4 ps at FF) | macro-a insertion report |
| Canvas write-stall absorption, full bursts, worst start | >= 56 beats (goal) | 70 beats | tfe_tb stalls |
| Register and clock-network power | <= 15.7 mW (goal) | 15.23 mW | macro-a sign-off |
| Power on the workload | <= 80.0 mW (goal) | 76.08 mW (estimate) | macro-a sign-off |
| Cells at synthesis | <= 71,655 (goal), about 50,000 | 59,135 (open, below) | macro-a sign-off |
| Static IR drop | <= 3% | 1.64%, worst rail (estimate) | macro-a sign-off |
| SLVT share of cells | <= 35% | 7.10% | macro-a floorplan check |
| Register and macro gate enables, SS setup and FF hold | >= 0 ps | register gates +66.7 ps, +46.5 ps; macro gates +317.1 ps, +82.3 ps | macro-a gate timing |
| scan_en at every SE pin, register gate and macro gate | within the 6 ns window | 1.36 ns, 4.51 ns of slack | macro-a scan-enable check |
| Macro clock edges against accesses, func, capture, shift | an edge in every access cycle, none with the enable low, every edge in shift | 21 of 21 checks | sram-clock |
| Gather and canvas beats per core cycle | >= 1.0 | 1.000 and 1.000 | tfe_tb workload |
| Payload latency, ready to valid | <= 5 cycles | 3 cycles | tfe_tb workload |
| Gather rate at the supported read latency | >= 0.98 | 0.994 | tfe_tb long_latency |
| Capture pulses per trigger | exactly 2, none clipped | 774 checks pass | controller testbench |
| Outline | frozen at release 1.0 | 280.58 x 175.77 um, LEF and pins unchanged | macro-a rebuilt check |
| Utilization, start and end | 53% at start | 51.8%, 53.9% (open, below) | macro-a floorplan check |
| Scan chain length | <= 600 flops | 573, shift passes on all 32 chains | macro-a scan-shift |
| Line and branch coverage | >= 90% | 100%, 99.8% | macro-a sign-off |
| Mutants caught, all and control | >= 85%, >= 70% | 30 of 30, 19 of 20 | macro-a sign-off |

### Releases 1.2 and 1.3

| Figure | Release 1.2 | Release 1.3 |
|---|---|---|
| Cells at synthesis | 58,771 | 59,135 |
| Clock gates: register, macro | 573, none | 573, 20 |
| Power, total | 106.39 mW | 76.08 mW |
| Macros | 87.58 mW | 57.28 mW |
| Macro clock pins (in the macros' figure) | 47.36 mW | 17.06 mW |
| Sequential | 9.23 mW | 9.21 mW |
| Clock network | 6.02 mW | 6.02 mW |
| Combinational | 3.56 mW | 3.57 mW |
| Core insertion, func SS | 282.4 to 326.6 ps, skew 44.2 | 275.3 to 324.3 ps, skew 49.0 |
| Core insertion, capture SS | 286.6 to 330.9 ps, skew 44.2 | 279.4 to 328.4 ps, skew 49.0 |
| Core macro pins, func SS | 308.5 to 326.0 ps | 287.7 to 318.9 ps |
| Core insertion, FF | 160.5 to 191.2 ps, skew 29.1 | 152.3 to 186.5 ps, skew 32.9 |
| Fabric insertion, func / capture SS | 244.6 to 263.8 / 249.0 to 268.1 ps, skew 19.2 | 262.3 to 290.8 / 264.9 to 293.4 ps, skew 28.5 |
| Fabric macro pins, func SS | 257.9 to 263.7 ps | 269.0 to 278.1 ps |
| Fabric insertion, FF | 141.0 to 152.2 ps, skew 9.7 | 153.3 to 172.2 ps, skew 18.4 |
| Enable slack at the macro gates, SS setup / FF hold | no gates | +317.1 / +82.3 ps |
| Setup at SS, func / capture / shift | +46.1 / +46.1 / +1,094 ps | +25.5 / +25.5 / +1,154 ps |
| Hold at FF, func / capture / shift | +8.3 / +7.7 / +5.6 ps | +9.8 / +9.8 / +6.4 ps |
| Utilization, placed / final | 51.13% / 54.09% | 51.80% / 53.94% |

Release 1.2's figures are those of run burst-c, release 1.3's those of run
macro-a. The power figures are estimates on the macros' typical-only views.
The core's latest sink moved 2.5 ps further inside the insertion limit. The
fabric tree arrives 25.3 ps later at its latest sink, and its skew is 9.3 ps
wider, because the tree builder gave it one more level for the changed
placement. Setup lost 20.7 ps on the 40-bit address sums, which synthesis
mapped differently for this netlist (record, section 6). Earlier releases'
figures stand in their records and in the README at their commits.

### Release 1.4 so far

The first synthesis of release 1.4's frozen RTL and its trial layout
area-trial (global route, placement-estimated wires) give the figures below,
against release 1.3. None of release 1.4's figures is signed off.

| Figure | Release 1.3 (macro-a) | Release 1.4 (area-trial) |
|---|---|---|
| Cells at synthesis (goal 55,000) | 59,135 | 55,327 |
| Standard-cell area at synthesis | 9,406.8 um2 | 9,037.3 um2 |
| Register gates: synthesis, RTL, macro | 573, none, 20 | 572, 325, 20 |
| Enable-written bits left ungated | 6,062 | 311 |
| Die | 280.584 x 175.770 um, 49,318 um2 | 273.942 x 171.180 um, 46,893 um2 |
| Utilization, derivation / placed | 51.80% placed | 53.02% / 53.74% |
| Setup at SS, core / fabric | +25.5 ps (sign-off) | +59.8 / +61.5 ps (flow, after global-route repair) |
| Hold at FF, core / fabric | +9.8 ps (sign-off) | +10.8 / +9.8 ps (flow) |
| Core insertion, func / capture SS | 275.3 to 324.3 / 328.4 ps (extracted) | 294.6 to 354.3 / 358.9 ps (estimate, over 350) |
| Core skew, SS / FF | 49.0 / 32.9 ps | 59.7 / 38.2 ps (estimate) |
| Fabric insertion, func SS, skew | 262.3 to 290.8 ps, 28.5 ps | 259.3 to 293.9 ps, 34.6 ps (estimate) |
| Queue-gate enables, SS setup / FF hold | no queue gates | +12.5 / +14.6 ps |
| Hold delay cells | 11,973 (final) | 13,857 (after global route) |
| Global-route overflow | 16 tracks on 15 edges | 14 tracks on 14 edges |

The trial's core tree arrives about 15 ps later than release 1.3's tree read
at the same stage (339.0 ps), so the release layout must win back insertion
delay at the latest core sinks (record, section 5).

## Open items

Differences from the requirements and the goals stand in
[signoff/pending](signoff/pending). The sign-off command reads them, and they
do not block `SIGNOFF PASS`.

| Item | Figure | Cause |
|---|---|---|
| Cell count | 55,327 at synthesis in release 1.4 against its goal of 55,000, and about 50,000 in the requirements; 59,135 in release 1.3 | The gated queues keep their data selects, the done bits keep their set term, and every flop of the kit has QN alone, so most flops keep an inverter |
| Utilization of release 1.3 | 51.80% at placement, against 53% | Release 1.3 keeps release 1.0's outline so that it stays a drop-in; release 1.4 derives a 53% outline (53.74% placed in area-trial) |
| Release 1.4 | not signed off | The release layout on the derived outline is the next job; the trial's latest core sink is over the insertion limit by the estimate |

With 16- and 32-byte rows the 16 canvas descriptors bind, and the block
absorbs 14 beats of write stall, no more than release 1.1; no target is set
for them (specification, section 14.6).

Weaknesses found and not closed: no testbench run delays B responses by 70 or
90 ns, where full rate with 1-beat bursts needs them within 75 ns (design
review, finding D9); a B response counted twice by the write master is caught
only indirectly; the status-read check after a reset was not seen to fail on
its own fault; the scan shift simulation runs without cell delays. The
testbench is locked, so these stay open. Scan does not test the macro gates'
enables and the other logic that feeds only the macros (specification,
section 11). The wrapper test runs each wrapper alone on zero-delay models,
so the gates' timing is left to the gate-timing check and the wiring of their
test enables to the scan-enable check. The Liberty views are not committed.

The mutant run of release 1.4's frozen RTL caught 28 of 30 and 18 of 20
(sign-off run on commit `b80de46`). Two survivors are caught by unit tests of
the project, and two change nothing that legal use can see at the ports:

| Mutant | Cause | Test |
|---|---|---|
| 24, bit 3 of the scoreboard's one-hot mark stuck at 0 | A slot whose low four bits are 3 never sets its done bit, so a second report of it would count twice. The parser numbers the slots, so the top never reports a slot twice in a viewport, and the testbench cannot see it | `make scoreboard` (`test-scoreboard` applies the mutant and fails on `done_count` and `canvas_complete`) |
| 15, `u_ring_reset.pin_n` inverted in the settle test | The ring's acknowledge of a core flush drops one ring cycle early, so the core leaves reset about one ring cycle sooner, inside the specification's bounds; the ring shares no FIFO pointers with the core | `make handshake` (`test-handshake` fails on the two-cycle wait of specification, section 5.1) |
| 104, `fab_hold` stuck at 0 | Without the hold, the write master pops descriptors during a fabric reset and loads their addresses into the AW skid entry while `axi_awvalid` is low, so only `axi_awaddr` and `axi_awlen` differ, with no meaning while valid is low (release 1.3's mutant 105 was the same) | none |
| 109, the offset table's `start` stuck at 0 in the beat count's load | `start` needs `!loading` and the load needs `loading`, so the two never meet: an equivalent mutant | none |

No drawn mutant held a queue gate open. A queue gate held open changes the
entry's value, since the data select no longer holds it, so it is a
functional mutant; a done-bit group's gate held open changes power only,
because each done bit keeps its set term.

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
make check-floorplan    # utilization, halos, pin sides, macros, chains, SLVT
make check-pin-order    # pin order on each side against the committed views
make insertion-delay    # insertion delay to every sink per fast domain, SS and FF
make scan-enable        # scan_en against the capture protocol's window, every register and macro gate
make gate-timing        # register, queue and macro gates' enables, setup at SS and hold at FF
make entry-hold         # hold at FF between neighbouring queue entries, before and after tree repair
make scan-shift         # shift through every chain of a netlist
make reset-x            # four-state reset simulation
make equivalence        # stitched netlist against the RTL
make equivalence-release # synthesized netlist against release 1.3's RTL (not in CI)
make early              # sign-off's constraint and tap checks on the placed DEF
make test-clock         # controller testbench and its fault
make sram-clock         # macro clock gates of the SRAM wrappers (test-sram-clock: its faults)
make scoreboard         # scoreboard with slots reported twice (test-scoreboard: its fault)
make handshake          # flush handshake of the reset units (test-handshake: its fault)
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
checks, the controller testbench, the SRAM wrapper test with its two faults,
the scoreboard and handshake unit tests with their faults,
the flow through placement, the placement, floorplan and pin-order checks
with their bad inputs, the equivalence of the placed netlist and the RTL, the scan shift and
the four-state reset simulation, each with its bad input, and the early
sign-off on the placed DEF. `.ci/run` on a clean clone of commit `f0dd669`
(release 1.4's frozen RTL on the derived outline) passed in 16 minutes on this
machine (`CPUS=0-7`, `CHECK_CPUS=8-11`).

## Documents

- [Specification](doc/specification.rst): units, pipeline, clocks and modes,
  resets, crossings, floorplan, power grid, scan and the derived sizes.
- [Interface](doc/interface.rst): ports, registers, memory formats, link
  protocols.
- [Integration notes](doc/integration.rst): views, clocks, constraints, test,
  resets, ring, AXI4 ports, power and open items for the chip.
- [Design review](doc/design_review.rst): review findings and the test or run
  that covers each.
