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

![Layout of release 1.4: macros, channels and placement density](runs/release-1.4-layout.png)

Release 1.3 (commit `d847c74`) stays the last signed-off release. Release
1.4 is laid out and checked but not signed off: on its release layout rel-b
every check of the sign-off command passed except one goal, the cells at
synthesis, 55,327 against the goal of 55,000, which stands on the pending list,
so the command's verdict is `SIGNOFF OPEN tfe (not signed off)` (record
[runs/release-1.4.rst](runs/release-1.4.rst), section 5). Release 1.4 gates
the flop queues' per-entry writes through 325 clock gates in the RTL, so that
5,754 bits lose their hold form, and lays the block out on the locked outline
derived at 53% starting utilization, 273.942 x 171.180 um (46,893 um2), against
release 1.3's 280.584 x 175.770 um (specification, section 16). It is not a
drop-in for release 1.3: the chip takes the new LEF, and the pins keep their
sides and their order along each side. Every figure of the tables below, the
picture, the views in [views/](views/) and [runs/signoff.csv](runs/signoff.csv)
come from layout rel-b, built at commit `6250a48`; the commits after it up to
`a44ce01` change only tests, reports and records. From a clean clone of
`a44ce01` with an empty build folder, `make signoff` rebuilt the same layout
byte for byte, every project script passed, and the sign-off with the
release bars failed on the cell goal alone (record, section 9).

Releases 1.3 (commit `d847c74`, record
[runs/release-1.3.rst](runs/release-1.3.rst)), 1.2 (commit `1f4bf7a`, record
[runs/release-1.2.rst](runs/release-1.2.rst)), 1.1 (commit `ef84c33`, record
[runs/release-1.1.rst](runs/release-1.1.rst)) and 1.0 (commit `86d500a`,
record [runs/release-1.0.rst](runs/release-1.0.rst)) stay buildable with one
command each from this repository's root, as does release 1.4's layout. The commands
check out the commit, because a clone carries no release tags:

```
git clone . ../tfe-1.4 && git -C ../tfe-1.4 checkout -q a44ce01 && make -C ../tfe-1.4 signoff
git clone . ../tfe-1.3 && git -C ../tfe-1.3 checkout -q d847c74 && make -C ../tfe-1.3 signoff
git clone . ../tfe-1.2 && git -C ../tfe-1.2 checkout -q 1f4bf7a && make -C ../tfe-1.2 signoff
git clone . ../tfe-1.1 && git -C ../tfe-1.1 checkout -q ef84c33 && make -C ../tfe-1.1 signoff
git clone . ../tfe-1.0 && git -C ../tfe-1.0 checkout -q 86d500a && make -C ../tfe-1.0 signoff
```

`tfe` is one flat level, so it has no partition and no flat-timing script
across a hierarchy.

## Targets and results

These are release 1.4's figures, of layout rel-b, which is not signed off
because of the cell goal alone. Each figure names the run that made it
(records in [runs/](runs/runs.rst)). Its sign-off figures come from
`signoff run --record`, the others from the project's scripts on the same
layout, and the bench figures from the sign-off bench. Release 1.3's signed-off
figures stand in the table below and in the README at commit `d0543fa`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup at SS, func and capture, extracted | WNS >= 0 ps | +58.5 ps | rel-b sign-off |
| Setup at SS, shift | WNS >= 0 ps | +1,142.7 ps | rel-b sign-off |
| Hold at SS, TT and FF, every mode | >= 0 ps | +10.0 (func), +10.0 (capture), +7.1 ps (shift), at FF | rel-b sign-off |
| Insertion delay, pin to every sink, core | <= 350 ps | 280.3 to 324.2 ps (func), 284.2 to 328.1 ps (capture) at SS | rel-b insertion report |
| Insertion delay, core macro pins, behind their gates | <= 350 ps | 303.9 to 321.3 ps (func), at SS | rel-b insertion report |
| Insertion delay, fabric | <= 350 ps | 252.9 to 289.2 ps (func), 257.3 to 290.6 ps (capture) at SS | rel-b insertion report |
| Clock skew, core and fabric | <= 80 ps | 43.9 ps, 36.3 ps (23.0 ps, 18.5 ps at FF) | rel-b insertion report |
| Canvas write-stall absorption, full bursts, worst start | >= 56 beats (goal) | 70 beats | tfe_tb stalls |
| Register and clock-network power | <= 12.5 mW (goal) | 10.29 mW | rel-b sign-off |
| Power on the workload | <= 73.5 mW (goal) | 70.93 mW (estimate) | rel-b sign-off |
| Cells at synthesis | <= 55,000 (goal), about 50,000 | 55,327, missed: the sign-off is OPEN (below) | rel-b sign-off |
| Die area | 46,424 to 47,362 um2 (goal) | 46,893.4 um2 (273.942 x 171.180 um) | rel-b sign-off |
| Utilization, start and end | 53% at start | 52.89% at the floorplan, 53.73% placed, 56.39% final | rel-b floorplan check |
| Static IR drop | <= 3% | 1.44%, worst rail (estimate) | rel-b sign-off |
| SLVT share of cells | <= 35% | 7.20% | rel-b floorplan check |
| Register, queue and macro gate enables, SS setup and FF hold | >= 0 ps | synthesis gates +82.9, +64.2 ps; queue gates +86.2, +22.3 ps; macro gates +311.8, +78.9 ps | rel-b gate timing |
| scan_en at every SE pin, register, queue and macro gate | within the 6 ns window | 1.69 ns, 4.17 ns of slack | rel-b scan-enable check |
| Macro clock edges against accesses, func, capture, shift | an edge in every access cycle, none with the enable low, every edge in shift | 21 of 21 checks | sram-clock |
| Gather and canvas beats per core cycle | >= 1.0 | 1.000 and 1.000 | tfe_tb workload |
| Payload latency, ready to valid | <= 5 cycles | 3 cycles | tfe_tb workload |
| Gather rate at the supported read latency | >= 0.98 | 0.994 | tfe_tb long_latency |
| Capture pulses per trigger | exactly 2, none clipped | 774 checks pass | controller testbench |
| Pin order | every side and sequence of release 1.3 | 178 west, 368 north, 1,312 south pins in order | rel-b pin-order check |
| Scan chain length | <= 600 flops | 573, shift passes on all 32 chains | rel-b scan-shift |
| Line and branch coverage | >= 90% | 100%, 99.8% | rel-b sign-off |
| Mutants caught, all and control | >= 85%, >= 70% | 29 of 30, 18 of 20 (one more proved equivalent in each draw) | rel-b sign-off |

### Releases 1.3 and 1.4

| Figure | Release 1.3 (macro-a) | Release 1.4 (rel-b) |
|---|---|---|
| Cells at synthesis | 59,135 | 55,327 |
| Standard-cell area at synthesis | 9,406.8 um2 | 9,037.3 um2 |
| Final cells without taps, fill and macros | 78,244 | 77,042 |
| Flops | 17,796 | 17,796 |
| Register gates: synthesis / RTL queue / macro / controllers | 573 / 0 / 20 / 4 | 572 / 325 / 20 / 4 |
| Other logic (final) | 46,140 | 41,520 |
| Clock-tree buffers | 1,179 | 1,153 |
| Hold cells (delay cells and buffers named hold*) | 12,268 | 15,388 |
| Taps / fill | 6,779 / 594,138 | 6,498 / 516,466 |
| Power, total | 76.08 mW | 70.93 mW |
| Registers plus clock network | 15.23 mW | 10.29 mW |
| Macros | 57.28 mW | 57.28 mW |
| Sequential | 9.21 mW | 5.19 mW |
| Clock network | 6.02 mW | 5.09 mW |
| Combinational | 3.57 mW | 3.36 mW |
| Die | 280.584 x 175.770 um, 49,318 um2 | 273.942 x 171.180 um, 46,893 um2 |
| Utilization, placed / final | 51.80% / 53.94% | 53.73% / 56.39% |
| Core insertion, func SS: ungated / gated / macro pins | 281.2-322.7 / 275.3-324.3 / 287.7-318.9 ps | 297.7-324.2 / 280.3-323.6 / 303.9-321.3 ps |
| Core insertion, capture SS, skew | 279.4 to 328.4 ps, 49.0 ps | 284.2 to 328.1 ps, 43.9 ps |
| Core insertion, func / capture FF, skew | 152.3-185.1 / 153.6-186.5 ps, 32.9 ps | 157.7-180.7 / 159.1-182.1 ps, 23.0 ps |
| Fabric insertion, func / capture SS, skew | 262.3-290.8 / 264.9-293.4 ps, 28.5 ps | 252.9-289.2 / 257.3-290.6 ps, 36.3 ps |
| Fabric insertion, func FF, skew | 153.3 to 171.7 ps, 18.4 ps | 143.2 to 161.7 ps, 18.5 ps |
| Setup at SS, func / capture / shift | +25.5 / +25.5 / +1,154 ps | +58.5 / +58.5 / +1,142.7 ps |
| Hold at FF, func / capture / shift | +9.8 / +9.8 / +6.4 ps | +10.0 / +10.0 / +7.1 ps |
| Enable slack, SS setup / FF hold: synthesis gates | +66.7 / +46.5 ps | +82.9 / +64.2 ps |
| Enable slack, SS setup / FF hold: queue gates | no queue gates | +86.2 / +22.3 ps |
| Enable slack, SS setup / FF hold: macro gates | +317.1 / +82.3 ps | +311.8 / +78.9 ps |
| Static IR drop, worst rail | 1.64% | 1.44% |
| SLVT share | 7.10% | 7.20% |

Release 1.3's figures are those of run macro-a, release 1.4's those of run
rel-b; the final cells by class come from `scripts/cell_classes.tcl` on both
final databases. The power figures are estimates on the macros' typical-only
views. The core tree's latest sink stays where release 1.3's was, on a tree
that the flow tunes after it is built (specification, section 16.8). Read at
global route before the repair there, in capture at SS, it was 362.7 ps on
the trial layout area-trial and 344.7 ps on rel-b by the platform's wire
values (release 1.3: 344.9 ps), and 345.4 and 328.1 ps by the extraction
rules (release 1.3: 328.8 ps); extracted, it is 328.1 ps (release 1.3:
328.4 ps). The hold cells rose by 3,120, most of
them on the paths between the reassembly's beat entries, which lost their
hold form (record, section 7). Earlier releases' figures stand in their
records and in the README at their commits.

## Open items

Differences from the requirements and the goals stand in
[signoff/pending](signoff/pending). The sign-off command reads them: a check
that fails on a listed item gives `SIGNOFF OPEN`, which is not signed off, and
the release bars fail it.

| Item | Figure | Cause |
|---|---|---|
| Cell count | 55,327 at synthesis in release 1.4 against its goal of 55,000, and about 50,000 in the requirements; 59,135 in release 1.3 | The gated queues keep their data selects, the done bits keep their set term, and every flop of the kit has QN alone, so most flops keep an inverter |
| Release 1.4 not signed off | `SIGNOFF OPEN` on rel-b, with the release bars a failure; every other check passed | The cell goal above is the one open item; it was set at the RTL freeze and no layout step can meet it. A synthesis or RTL change that removes 327 cells would need a new layout and sign-off |

With 16- and 32-byte rows the 16 canvas descriptors bind, and the block
absorbs 14 beats of write stall, no more than release 1.1; no target is set
for them (specification, section 14.6).

The entry-hold report pairs neighbouring entries only, so the reassembly's
two-entry shift (entry 2 into entry 0) is timed by the sign-off but not
reported apart; on rel-b those paths carry most of the reassembly's 800 or so
hold cells that the report does not count (record, section 7).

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

The mutant run of the sign-off on rel-b (commit `6250a48`) caught 29 of 30 and 18 of 20, with one more mutant proved equivalent in each draw.
Two survivors are caught by unit tests of the project, one changes nothing
that legal use can see at the ports, and two mutants are equivalent. Mutant
24 and 15 were also drawn on the frozen RTL (commit `b80de46`), whose run
caught 28 of 30 and 18 of 20; the draw changed with the packed arrays of
commit `091267b`:

| Mutant | Cause | Test |
|---|---|---|
| 24, bit 3 of the scoreboard's one-hot mark stuck at 0 | A slot whose low four bits are 3 never sets its done bit, so a second report of it would count twice. The parser numbers the slots, so the top never reports a slot twice in a viewport, and the testbench cannot see it | `make scoreboard` (`test-scoreboard` applies the mutant and fails on `done_count` and `canvas_complete`) |
| 110, `u_dispatch.dispatch_busy` stuck at 0 | The scoreboard may end an abort while a pipe still holds a context; the testbench's aborts did not meet such a cycle | `make dispatch` (`test-dispatch` applies the mutant and fails on `dispatch_busy low with fetch`) |
| 15, `u_ring_reset.pin_n` inverted in the settle test (the sign-off judged it equivalent on rel-b) | The ring's acknowledge of a core flush drops one ring cycle early, so the core leaves reset about one ring cycle sooner, inside the specification's bounds; the ring shares no FIFO pointers with the core | `make handshake` (`test-handshake` fails on the two-cycle wait of specification, section 5.1) |
| 104 (control draw), `fab_hold` stuck at 0 | Without the hold, the write master pops descriptors during a fabric reset and loads their addresses into the AW skid entry while `axi_awvalid` is low, so only `axi_awaddr` and `axi_awlen` differ, with no meaning while valid is low (release 1.3's mutant 105 was the same) | none |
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
make dispatch           # dispatcher busy flag under random traffic (test-dispatch: its fault)
make clock-sinks        # latest core sinks with the gate, bank and levels behind each (a report)
make hold-cells         # hold cells by the class of path they serve (a report)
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
with their bad inputs, the equivalence of the placed netlist and the RTL, the scan shift and
the four-state reset simulation, each with its bad input, and the early
sign-off on the placed DEF. `.ci/run` on a clean clone of commit `0cffd26`
with an empty `HOME` passed in 25 minutes on this machine (`CPUS=10-14`,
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
