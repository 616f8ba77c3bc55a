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

![Layout of release 1.4 (rel-c): macros, channels and placement density](runs/release-1.4-layout.png)

Release 1.4 (tag `v1.4`, commit `3543f9e`) is signed off and is the release
of record. From a clean clone of that commit with an empty build folder and
an empty `HOME`, `make signoff` rebuilt layout rel-c byte for byte, the
sign-off with the release bars gave `SIGNOFF PASS tfe` (30 checks passed)
and every project script passed (record
[runs/release-1.4-part3.rst](runs/release-1.4-part3.rst), section 10). The
cells at synthesis are 54,320 against the goal of 55,000.

Release 1.4 gates the flop queues' per-entry writes through 325 clock gates
in the RTL, so that 5,754 bits lose their hold form, drives the eight pipe
buffers' write data from one table register in place of four equal copies,
and lays the block out on the locked outline derived at 53% starting
utilization, 273.942 x 171.180 um (46,893 um2), against release 1.3's
280.584 x 175.770 um (specification, section 16). It is not a drop-in for
release 1.3: the chip takes the new LEF, and the pins keep their sides and
their order along each side. Every figure of the tables below, the picture,
the views in [views/](views/) and [runs/signoff.csv](runs/signoff.csv) come
from layout rel-c, built from the RTL of commit `7a54dc4` with the flow
inputs of commit `453d12f`, at which its sign-off record was run; the
commits after it up to the release commit `3543f9e` change only tests,
reports and records
(record [runs/release-1.4-part3.rst](runs/release-1.4-part3.rst)).

Releases 1.4 (commit `3543f9e`, record
[runs/release-1.4-part3.rst](runs/release-1.4-part3.rst)), 1.3 (commit `d847c74`, record
[runs/release-1.3.rst](runs/release-1.3.rst)), 1.2 (commit `1f4bf7a`, record
[runs/release-1.2.rst](runs/release-1.2.rst)), 1.1 (commit `ef84c33`, record
[runs/release-1.1.rst](runs/release-1.1.rst)) and 1.0 (commit `86d500a`,
record [runs/release-1.0.rst](runs/release-1.0.rst)) stay buildable with one
command each from this repository's root. The commands check out the
commit, because a clone carries no release tags:

```
git clone . ../tfe-1.4 && git -C ../tfe-1.4 checkout -q 3543f9e && make -C ../tfe-1.4 signoff
git clone . ../tfe-1.3 && git -C ../tfe-1.3 checkout -q d847c74 && make -C ../tfe-1.3 signoff
git clone . ../tfe-1.2 && git -C ../tfe-1.2 checkout -q 1f4bf7a && make -C ../tfe-1.2 signoff
git clone . ../tfe-1.1 && git -C ../tfe-1.1 checkout -q ef84c33 && make -C ../tfe-1.1 signoff
git clone . ../tfe-1.0 && git -C ../tfe-1.0 checkout -q 86d500a && make -C ../tfe-1.0 signoff
```

Release 1.4's first layout rel-b (commit `a44ce01`, record
[runs/release-1.4.rst](runs/release-1.4.rst)) was not signed off: it missed
the goal of 55,000 cells at synthesis with 55,327.

`tfe` is one flat level, so it has no partition and no flat-timing script
across a hierarchy.

## Targets and results

These are release 1.4's figures, of layout rel-c. Each figure names the run
that made it (records in [runs/](runs/runs.rst)). Its sign-off figures come
from `signoff run --record`, the others from the project's scripts on the
same layout, and the bench figures from the sign-off bench. Release 1.3's
figures stand in the table below and in the README at commit `d0543fa`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup at SS, func and capture, extracted | WNS >= 0 ps | +37.4 ps (func), +37.1 ps (capture) | rel-c sign-off |
| Setup at SS, shift | WNS >= 0 ps | +1,133.1 ps | rel-c sign-off |
| Hold at SS, TT and FF, every mode | >= 0 ps | +7.7 (func), +7.7 (capture), +1.2 ps (shift), at FF | rel-c sign-off |
| Insertion delay, pin to every sink, core | <= 350 ps | 296.4 to 337.4 ps (func), 301.8 to 340.5 ps (capture) at SS; 9.5 ps of margin | rel-c insertion report |
| Insertion delay, core macro pins, behind their gates | <= 350 ps | 314.9 to 324.9 ps (func), at SS | rel-c insertion report |
| Insertion delay, fabric | <= 350 ps | 251.3 to 284.8 ps (func), 255.2 to 288.7 ps (capture) at SS | rel-c insertion report |
| Clock skew, core and fabric | <= 80 ps | 41.0 ps, 33.5 ps (26.0 ps, 20.5 ps at FF) | rel-c insertion report |
| Canvas write-stall absorption, full bursts, worst start | >= 56 beats (goal) | 70 beats | tfe_tb stalls |
| Register and clock-network power | <= 12.5 mW (goal) | 9.58 mW | rel-c sign-off |
| Power on the workload | <= 73.5 mW (goal) | 69.91 mW (estimate) | rel-c sign-off |
| Cells at synthesis | <= 55,000 (goal), about 50,000 | 54,320; about 50,000 stays open (below) | rel-c sign-off |
| Die area | 46,424 to 47,362 um2 (goal) | 46,893.4 um2 (273.942 x 171.180 um) | rel-c sign-off |
| Utilization, start and end | 53% at start | 52.44% at the floorplan, 53.27% placed, 55.57% final | rel-c floorplan check |
| Static IR drop | <= 3% | 1.45%, worst rail (estimate) | rel-c sign-off |
| SLVT share of cells | <= 35% | 7.06% | rel-c floorplan check |
| Register, queue and macro gate enables, SS setup and FF hold | >= 0 ps | synthesis gates +129.8, +63.0 ps; queue gates +73.2, +34.8 ps; macro gates +304.1, +76.6 ps | rel-c gate timing |
| scan_en at every SE pin, register, queue and macro gate | within the 6 ns window | 1.71 ns, 4.15 ns of slack | rel-c scan-enable check |
| Macro clock edges against accesses, func, capture, shift | an edge in every access cycle, none with the enable low, every edge in shift | 21 of 21 checks | sram-clock |
| Gather and canvas beats per core cycle | >= 1.0 | 1.000 and 1.000 | tfe_tb workload |
| Payload latency, ready to valid | <= 5 cycles | 3 cycles | tfe_tb workload |
| Gather rate at the supported read latency | >= 0.98 | 0.994 | tfe_tb long_latency |
| Capture pulses per trigger | exactly 2, none clipped | 774 checks pass | controller testbench |
| Pin order | every side and sequence of release 1.3 | 178 west, 368 north, 1,312 south pins in order | rel-c pin-order check |
| Scan chain length | <= 600 flops | 555, shift passes on all 32 chains | rel-c scan-shift |
| Line and branch coverage | >= 90% | 100%, 99.8% | rel-c sign-off |
| Mutants caught, all and control | >= 85%, >= 70% | 29 of 30, 18 of 20 | rel-c sign-off |

### Releases 1.3 and 1.4

| Figure | Release 1.3 (macro-a) | Release 1.4 (rel-c) |
|---|---|---|
| Cells at synthesis | 59,135 | 54,320 |
| Standard-cell area at synthesis | 9,406.8 um2 | 8,869.2 um2 |
| Final cells without taps, fill and macros | 78,244 | 73,198 |
| Flops | 17,796 | 17,284 |
| Register gates: synthesis / RTL queue / macro / controllers | 573 / 0 / 20 / 4 | 572 / 325 / 20 / 4 |
| Other logic (final) | 46,140 | 40,486 |
| Clock-tree buffers | 1,179 | 1,203 |
| Hold cells (delay cells and buffers named hold*) | 12,268 | 13,040 |
| Taps / fill | 6,779 / 594,138 | 6,498 / 529,446 |
| Power, total | 76.08 mW | 69.91 mW |
| Registers plus clock network | 15.23 mW | 9.58 mW |
| Macros | 57.28 mW | 57.28 mW |
| Sequential | 9.21 mW | 4.49 mW |
| Clock network | 6.02 mW | 5.09 mW |
| Combinational | 3.57 mW | 3.05 mW |
| Die | 280.584 x 175.770 um, 49,318 um2 | 273.942 x 171.180 um, 46,893 um2 |
| Utilization, placed / final | 51.80% / 53.94% | 53.27% / 55.57% |
| Core insertion, func SS: ungated / gated / macro pins | 281.2-322.7 / 275.3-324.3 / 287.7-318.9 ps | 309.4-337.4 / 296.4-334.3 / 314.9-324.9 ps |
| Core insertion, capture SS, skew | 279.4 to 328.4 ps, 49.0 ps | 301.8 to 340.5 ps, 38.7 ps |
| Core insertion, func / capture FF, skew | 152.3-185.1 / 153.6-186.5 ps, 32.9 ps | 165.9-191.8 / 167.8-192.3 ps, 26.0 ps |
| Fabric insertion, func / capture SS, skew | 262.3-290.8 / 264.9-293.4 ps, 28.5 ps | 251.3-284.8 / 255.2-288.7 ps, 33.5 ps |
| Fabric insertion, func FF, skew | 153.3 to 171.7 ps, 18.4 ps | 145.0 to 165.5 ps, 20.5 ps |
| Setup at SS, func / capture / shift | +25.5 / +25.5 / +1,154 ps | +37.4 / +37.1 / +1,133.1 ps |
| Hold at FF, func / capture / shift | +9.8 / +9.8 / +6.4 ps | +7.7 / +7.7 / +1.2 ps |
| Enable slack, SS setup / FF hold: synthesis gates | +66.7 / +46.5 ps | +129.8 / +63.0 ps |
| Enable slack, SS setup / FF hold: queue gates | no queue gates | +73.2 / +34.8 ps |
| Enable slack, SS setup / FF hold: macro gates | +317.1 / +82.3 ps | +304.1 / +76.6 ps |
| Static IR drop, worst rail | 1.64% | 1.45% |
| SLVT share | 7.10% | 7.06% |

Release 1.3's figures are those of run macro-a, release 1.4's those of run
rel-c; the final cells by class come from `make cell-classes` on both final
databases. The power figures are estimates on the macros' typical-only
views. Against rel-b, release 1.4's earlier layout, rel-c has 512 fewer
flops (the read-return copies), 3,844 fewer final cells and 2,348 fewer hold
cells, most of them on the paths into the pipe buffers' data pins; its core
tree ends 12.4 ps later (340.5 against 328.1 ps in capture at SS), with 9.5
ps of margin to the limit. Read at global route in capture at SS, the core's
latest sink was 340.0 ps by the extraction rules (rel-b 328.1, release 1.3
328.8 ps) and 360.0 ps by the platform's wire values (rel-b 344.7 ps): the
aim of 345 ps held by the first estimate and not by the second (record,
section 4). Earlier releases' figures stand in their records and in the
README at their commits.

## Open items

Differences from the requirements and the goals stand in
[signoff/pending](signoff/pending). The sign-off command reads them: a check
that fails on a listed item gives `SIGNOFF OPEN`, which is not signed off, and
the release bars fail it.

| Item | Figure | Cause |
|---|---|---|
| Cell count | 54,320 at synthesis in release 1.4 against about 50,000 in the requirements (the release's goal of 55,000 is met); 59,135 in release 1.3 | The shifting queues keep their data selects, the done bits their set term, and most flops an inverter, since the kit's scan flops drive QN alone. Storing complements to drop the inverters was tried on two layouts and gave the cells back at layout (specification, section 16.5.1); rebuilding the queues in place was not tried |

With 16- and 32-byte rows the 16 canvas descriptors bind, and the block
absorbs 14 beats of write stall, no more than release 1.1; no target is set
for them (specification, section 14.6).

Margins that are thin on rel-c: the core tree's latest sink is 9.5 ps inside
the 350 ps limit, hold in shift at FF has 1.2 ps and in func 7.7 ps, and the
queue gates' enable from `pipe_pay_ready[3]` has 73.2 ps, where the hold
repair's delay cells on the port's input net took 38 ps from rel-b's
figure (record, sections 7 and 9).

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
The comparison with release 1.3 re-creates the removed read-return copies in
a copy of the netlist; it checks the netlist's wiring from the table
register to the buffers structurally, bit by bit, and the proof against
release 1.4's RTL covers that wiring in full. `scripts/cell_classes.tcl`
landed inside the RTL commit `091267b`, whose message does not name it.

The mutant run of the sign-off on rel-c (commit `453d12f`) caught 29 of 30
and 18 of 20. Two survivors are caught by unit tests of the project and one
changes nothing that legal use can see at the ports:

| Mutant | Cause | Test |
|---|---|---|
| 24, bit 3 of the scoreboard's one-hot mark stuck at 0 | A slot whose low four bits are 3 never sets its done bit, so a second report of it would count twice. The parser numbers the slots, so the top never reports a slot twice in a viewport, and the testbench cannot see it | `make scoreboard` (`test-scoreboard` applies the mutant and fails on `done_count` and `canvas_complete`) |
| 110 (control draw), `u_dispatch.dispatch_busy` stuck at 0 | The scoreboard may end an abort while a pipe still holds a context; the testbench's aborts did not meet such a cycle | `make dispatch` (`test-dispatch` applies the mutant and fails on `dispatch_busy low with fetch`) |
| 104 (control draw), `fab_hold` stuck at 0 | Without the hold, the write master pops descriptors during a fabric reset and loads their addresses into the AW skid entry while `axi_awvalid` is low, so only `axi_awaddr` and `axi_awlen` differ, with no meaning while valid is low (release 1.3's mutant 105 was the same) | none |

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
make entry-hold         # hold at FF from each launching to each capturing queue entry, before and after tree repair
make scan-shift         # shift through every chain of a netlist
make reset-x            # four-state reset simulation
make equivalence        # stitched netlist against the RTL
make equivalence-release # synthesized netlist against release 1.3's RTL (not in CI; test-equivalence-release: its bad input)
make early              # sign-off's constraint and tap checks on the placed DEF
make test-clock         # controller testbench and its fault
make sram-clock         # macro clock gates of the SRAM wrappers (test-sram-clock: its faults)
make scoreboard         # scoreboard with slots reported twice (test-scoreboard: its fault)
make handshake          # flush handshake of the reset units (test-handshake: its fault)
make dispatch           # dispatcher busy flag under random traffic (test-dispatch: its fault)
make clock-sinks        # latest core sinks with the gate, bank and levels behind each (a report)
make hold-cells         # hold cells by the class of path they serve (a report)
make cell-classes       # a stage's cells by class (a report)
make cell-table         # inverters behind flops and cells before D pins, by register (a report; test-cell-table: its bad input)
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
the scoreboard, dispatcher and handshake unit tests with their faults,
the flow through placement, the placement, floorplan and pin-order checks
with their bad inputs, the cell table with its bad input, the equivalence of the placed netlist and the RTL, the scan shift and
the four-state reset simulation, each with its bad input, and the early
sign-off on the placed DEF. `.ci/run` on a clean clone of commit `57e41ff`
with an empty `HOME` passed in 27 minutes on this machine (`CPUS=10-14`,
`CHECK_CPUS=10-14`, beside a sign-off run).

## Documents

- [Specification](doc/specification.rst): units, pipeline, clocks and modes,
  resets, crossings, floorplan, power grid, scan and the derived sizes.
- [Interface](doc/interface.rst): ports, registers, memory formats, link
  protocols.
- [Integration notes](doc/integration.rst): views, clocks, constraints, test,
  resets, ring, AXI4 ports, power and open items for the chip.
- [Design review](doc/design_review.rst): review findings and the test or run
  that covers each.
