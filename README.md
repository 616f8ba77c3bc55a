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

![Layout of release 1.6 (eco-h on rel-c): macros, and the ECO's cells highlighted](runs/release-1.6-layout.png)

Release 1.6 is a functional ECO on the routed database of rel-c, release
1.4's layout. It carries release 1.5's change, the write master's tracker
doubled to 128 write bursts in flight and 16 tile completions with the
accepted B response registered beside its pins, so that full canvas rate
with 16-byte rows holds with B responses up to about 145 ns after their AW
(specification, section 14.3.1). It adds three mends around a fabric reset:
a start that meets the fabric's abort ends at once with ABORTED and
TILE_COUNT 0 instead of hanging or being lost, a fabric reset leaves
CANVAS_COMPLETE and TABLE_DONE as they were, and `fab_rst_n` gates
`axi_arvalid`, `axi_awvalid` and `axi_wvalid`, which are low at every edge
while the pin is low, as AXI4 asks of ARESETn (specification, section 5.2;
[interface](doc/interface.rst), sections 2.9 and 8). The RTL and testbench
changes are patches in [eco/](eco/), the change set comes from a
register-by-register comparison of the two synthesized netlists, and
scripts edit, route and repair rel-c's database with every other cell held
in place (specification, section 14.3.2). Ports, pins, pin order, outline,
macros and clocks are release 1.4's. What the chip sees change: up to 128
write bursts outstanding with ID 0, which the NoC must accept or refuse by
`axi_awready`, the combinational path from `fab_rst_n` to the three AXI
valids, the fabric's insertion figures, and a shift constraint that holds
`fab_rst_n` high ([integration notes](doc/integration.rst), sections 2.2,
3.2 and 9.1).

Release 1.6 (tag `v1.6`, commit `adbaee0`, layout eco-h) is signed off and is
the release of record. From a clean clone of that commit with an empty build
folder and `HOME`, `make signoff` rebuilt rel-c, and eco-h's final DEF and
netlist, byte for byte, gave `SIGNOFF PASS tfe` and `SIGNOFF PASS tfe-eco`
with the release bars and passed every project script (record
[runs/release-1.6-eco.rst](runs/release-1.6-eco.rst), section 6). Release
1.5 (tag `v1.5`, commit `4835fa9`, layout eco-g) was signed off the same way
(record [runs/release-1.5-eco.rst](runs/release-1.5-eco.rst), section 9).

On this checkout `make signoff` builds and signs off rel-c from the frozen
RTL and scripts, then the ECO of release 1.6 (`eco/eco.mk`), and runs the
project scripts on both. Releases 1.6 (commit `adbaee0`, record
[runs/release-1.6-eco.rst](runs/release-1.6-eco.rst)), 1.5 (commit `4835fa9`, record
[runs/release-1.5-eco.rst](runs/release-1.5-eco.rst)), 1.4 (commit `3543f9e`, record
[runs/release-1.4-part3.rst](runs/release-1.4-part3.rst)), 1.3 (commit `d847c74`, record
[runs/release-1.3.rst](runs/release-1.3.rst)), 1.2 (commit `1f4bf7a`, record
[runs/release-1.2.rst](runs/release-1.2.rst)), 1.1 (commit `ef84c33`, record
[runs/release-1.1.rst](runs/release-1.1.rst)) and 1.0 (commit `86d500a`,
record [runs/release-1.0.rst](runs/release-1.0.rst)) stay buildable with one
command each from this repository's root. Release 1.5's ECO scripts are
those at its commit. The commands check out the commit, because a clone
carries no release tags:

```
git clone . ../tfe-1.6 && git -C ../tfe-1.6 checkout -q adbaee0 && make -C ../tfe-1.6 signoff
git clone . ../tfe-1.5 && git -C ../tfe-1.5 checkout -q 4835fa9 && make -C ../tfe-1.5 signoff
git clone . ../tfe-1.4 && git -C ../tfe-1.4 checkout -q 3543f9e && make -C ../tfe-1.4 signoff
git clone . ../tfe-1.3 && git -C ../tfe-1.3 checkout -q d847c74 && make -C ../tfe-1.3 signoff
git clone . ../tfe-1.2 && git -C ../tfe-1.2 checkout -q 1f4bf7a && make -C ../tfe-1.2 signoff
git clone . ../tfe-1.1 && git -C ../tfe-1.1 checkout -q ef84c33 && make -C ../tfe-1.1 signoff
git clone . ../tfe-1.0 && git -C ../tfe-1.0 checkout -q 86d500a && make -C ../tfe-1.0 signoff
```

`tfe` is one flat level, so it has no partition and no flat-timing script
across a hierarchy.

## Targets and results

These are the figures of release 1.6's layout eco-h. Each figure names the
run that made it (records in [runs/](runs/runs.rst)): its sign-off figures
come from `signoff run signoff/tfe_eco.toml --record`, the others from the
project's scripts on the same layout (`make eco-checks`), and the bench
figures from the sign-off bench on the patched RTL. The release run of
`adbaee0` repeated every sign-off figure. Release 1.5's figures
are those of eco-g in the table after this one, and release 1.4's stand in
the README at commit `d2c3133`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup at SS, func and capture, extracted | WNS >= 0 ps | +51.5 ps (func), +51.5 ps (capture) | eco-h sign-off |
| Setup at SS, shift | WNS >= 0 ps | +1,133.5 ps | eco-h sign-off |
| Hold at SS, TT and FF, every mode | >= 0 ps | +7.6 (func), +7.6 (capture), +0.6 ps (shift), at FF | eco-h sign-off |
| Insertion delay, pin to every sink, core | <= 350 ps | 296.4 to 337.4 ps (func), 301.8 to 340.9 ps (capture) at SS; 9.1 ps of margin | eco-h insertion report |
| Insertion delay, fabric | <= 350 ps | 251.8 to 303.5 ps (func), 255.8 to 307.4 ps (capture) at SS | eco-h insertion report |
| Clock skew, core and fabric | <= 80 ps | 41.1 ps, 51.7 ps (26.0 ps, 30.2 ps at FF) | eco-h insertion report |
| Canvas beats per core cycle, 16-byte rows, 8-row tiles, B at 140 ns | >= 1.0 (goal) | 1.000 (70 and 90 ns: 1.000 and 1.000) | patched tfe_tb long_latency |
| The same at 170 ns, and behind a NoC of 64 writes at 90 ns | as derived, within 0.5% (goals) | 0.855 and 0.817 (derived 0.855 and 0.817) | patched tfe_tb long_latency |
| A start that meets a fabric reset, swept in 0.5 ns steps over both ends of the abort | runs to its end or ends with ABORTED, never refused or hung; TILE_COUNT 0 if aborted before the header | every viewport and table load start | patched tfe_tb reset_fabric, reset_all |
| CANVAS_COMPLETE and TABLE_DONE across a fabric reset with no job busy | kept | kept, pulses of 4.0 to 150 ns | patched tfe_tb reset_fabric |
| `axi_arvalid`, `axi_awvalid`, `axi_wvalid` while `fab_rst_n` is low | low at every fabric edge | low at every edge of every fabric reset of both runs | patched tfe_tb reset_fabric, reset_all |
| Drain of a core reset with 128 bursts owed, B at 170 ns | <= 175 ns | 154.2 to 171.2 ns | patched tfe_tb reset runs |
| Canvas write-stall absorption, full bursts, worst start | >= 56 beats (goal) | 70 beats | patched tfe_tb stalls |
| Register and clock-network power | <= 12.5 mW (goal) | 9.72 mW | eco-h sign-off |
| Power on the workload | <= 73.5 mW (goal) | 70.18 mW (estimate) | eco-h sign-off |
| Cells at synthesis | <= 55,620 (goal), about 50,000 | 54,541; about 50,000 stays open (below) | eco-h sign-off |
| Die area | 46,424 to 47,362 um2 (goal) | 46,893.4 um2 (273.942 x 171.180 um), rel-c's | eco-h sign-off |
| Frozen against rel-c's final DEF | ports, pins, pin order, outline, placement | kept; 798 cells of rel-c removed, none moved or resized | eco-h sign-off |
| Static IR drop | <= 3% | 1.45%, worst rail (estimate) | eco-h sign-off |
| SLVT share of cells | <= 35% | 8.59% | eco-h floorplan check |
| Register, queue and macro gate enables, SS setup and FF hold | >= 0 ps | synthesis gates +81.2, +64.9 ps; queue gates +69.9, +35.8 ps; macro gates +303.9, +76.7 ps | eco-h gate timing |
| scan_en at every SE pin, register, queue and macro gate | within the 6 ns window | 1.71 ns, 4.16 ns of slack | eco-h scan-enable check |
| Gather and canvas beats per core cycle, workload | >= 1.0 | 1.000 and 1.000 | patched tfe_tb workload |
| Payload latency, ready to valid | <= 5 cycles | 3 cycles | patched tfe_tb workload |
| Pin order | every side and sequence of release 1.4 | 178 west, 368 north, 1,312 south pins in order | eco-h pin-order check |
| Scan chain length | <= 600 flops | 555, shift passes on all 32 chains (fabric 474, 473, 474) | eco-h scan-shift |
| Line and branch coverage | >= 90% | 100%, 99.8% | eco-h sign-off |
| Mutants caught, all and control | >= 85%, >= 70% | 29 of 30, 18 of 20 | eco-h sign-off |

### Releases 1.4 (rel-c), 1.5 (eco-g) and 1.6 (eco-h)

The table below sets the ECO's layouts against rel-c. Cells are counted
without taps, fill and macros, by `make cell-classes`; cells added, removed,
resized and moved come from `eco/cells_diff.py` on the two final DEFs.
eco-g's figures are those of its record sign-off, which the release run of
release 1.5 repeated.

| Figure | Release 1.4 (rel-c) | Release 1.5 (eco-g) | Release 1.6 (eco-h) |
|---|---|---|---|
| Cells at synthesis | 54,320 | 54,629 | 54,541 |
| Cells added / removed / resized / moved | | 1,360 / 732 / 0 / 0 | 1,505 / 798 / 0 / 0 |
| Added: flops, gates, logic, buffers, hold cells | | 153, 10, 1,099, 7, 91 | 153, 10, 1,210, 24, 108 |
| Nets rerouted | | 3,034 by the sign-off's count; 664 of rel-c's, of 1,945 changed nets, by the edit | 3,484 by the sign-off's count; 916 of rel-c's, of 2,323 changed nets, by the edit |
| Final cells | 73,198 | 73,826 | 73,905 |
| Flops | 17,284 | 17,437 | 17,437 |
| Register gates: synthesis / RTL queue / macro / controllers | 572 / 325 / 20 / 4 | 574 / 333 / 20 / 4 | 574 / 333 / 20 / 4 |
| Hold cells | 13,040 | 13,120 | 13,137 |
| Utilization, final | 55.57% | 55.81% | 55.82% |
| Setup at SS, func / capture / shift | +37.4 / +37.1 / +1,133.1 ps | +52.8 / +52.8 / +1,133.1 ps | +51.5 / +51.5 / +1,133.5 ps |
| Hold at FF, func / capture / shift | +7.7 / +7.7 / +1.2 ps | +7.6 / +7.6 / +0.3 ps | +7.6 / +7.6 / +0.6 ps |
| Path from axi_bvalid, func SS | +37.4 ps into `owed` | +170.1 ps into `accepted_q` | not read |
| Core insertion, capture SS, skew | 301.8 to 340.5 ps, 38.7 ps | 301.8 to 342.1 ps, 40.3 ps | 301.8 to 340.9 ps, 39.1 ps |
| Fabric insertion, func SS, skew | 251.3 to 284.8 ps, 33.5 ps | 252.3 to 311.6 ps, 59.3 ps | 251.8 to 303.5 ps, 51.7 ps |
| Fabric insertion, func FF, skew | 145.0 to 165.5 ps, 20.5 ps | 145.5 to 181.5 ps, 36.0 ps | 145.2 to 175.4 ps, 30.2 ps |
| Power, total / registers and clock | 69.91 / 9.58 mW | 70.16 / 9.72 mW | 70.18 / 9.72 mW |
| Macros / sequential / clock network / combinational | 57.28 / 4.49 / 5.09 / 3.05 mW | 57.28 / 4.58 / 5.15 / 3.15 mW | 57.28 / 4.58 / 5.15 / 3.17 mW |
| SLVT share | 7.06% | 8.43% | 8.59% |
| Canvas rate with B at 140 ns | 0.526 (derived) | 1.000 (measured) | 1.000 (measured) |

## Open items

Differences from the requirements and the goals stand in
[signoff/pending](signoff/pending). The sign-off command reads them: a check
that fails on a listed item gives `SIGNOFF OPEN`, which is not signed off, and
the release bars fail it.

| Item | Figure | Cause |
|---|---|---|
| Cell count | 54,541 at synthesis in release 1.6, 54,629 in release 1.5 and 54,320 in release 1.4, against about 50,000 in the requirements (each release's goal is met); 59,135 in release 1.3 | The shifting queues keep their data selects, the done bits their set term, and most flops an inverter, since the kit's scan flops drive QN alone. Storing complements to drop the inverters was tried on two layouts and gave the cells back at layout (specification, section 16.5.1); rebuilding the queues in place was not tried |

With 16- and 32-byte rows the 16 canvas descriptors bind, and the block
absorbs 14 beats of write stall, no more than release 1.1; no target is set
for them (specification, section 14.6).

Margins that are thin on eco-h: the core tree's latest sink is 9.1 ps inside
the 350 ps limit in capture at SS (rel-c 9.5 ps, eco-g 7.9 ps), hold in
shift at FF has +0.6 ps (rel-c +1.2 ps, eco-g +0.3 ps), and the fabric's
skew is 51.7 ps (rel-c 33.5 ps, eco-g 59.3 ps), inside the 80 ps limit. In
the flow's own timing the core's worst path runs from the core reset flop
into the gather engine's credit counters through cells of rel-c, +30.8 ps
against rel-c's +55.9 ps there, because two cells of the new cones (an INVx6
and a BUFx12 for the parser's and scoreboard's reset terms) load that flop's
output directly; a buffer between them was not tried (record
[runs/release-1.6-eco.rst](runs/release-1.6-eco.rst), section 3).

Weaknesses of the ECO layouts: the fabric insertion read at the ECO's
placement gives the changed clock nets no wire and read eco-g's new sinks up
to 30 ps early. The repair's router left one wire loop on a net of rel-c
near eco-g's change (`check_wiring`), which the sign-off's routing check
passes; eco-h's repair left none. The ECO holds rel-c's cells in place, so its cones take SLVT cells of
their footprint in place of upsizing. A pulse of `fab_rst_n` shorter than
the minimum low time was not simulated: while it lasts the three AXI valids
are low, and one that the synchronizer misses while the NoC holds a ready
high can lose the beat offered at that edge, since the masters' logic reads
the valid flops.

Weaknesses of release 1.4's locked testbench: no run delays B responses by
70 or 90 ns, a B response counted twice is caught only indirectly, and the
status-read check after a reset was not seen to fail on its own fault. The
patched testbench of releases 1.5 and 1.6 closes all three for them (its
latency runs, the done-after-B probe, and a fault that breaks only the
status read in the first ring cycle after a reset, which fails reset_ring
and reset_all alone); the locked testbench keeps them. The scan shift
simulation runs without cell delays. Scan does not test the macro gates'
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
and 18 of 20, and that on eco-h, on the patched RTL, the same with the same three survivors, none in the changed code. Two survivors are caught by unit tests of the project and one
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
make eco-final          # release 1.6: patched copy, its synthesis, change set, edit, route, repair, final DEF, GDS (build/eco/)
make eco-checks         # every project script on the ECO's layout and the patched copy
make eco-signoff        # the ECO's views, frozen table, picture, sign-off (release bars) and checks
make eco-bench          # the ECO's lock, design and bench checks (in CI)
```

`make views` builds the hand-off views into `build/flow/views`: GDS, final
netlist, abstract LEF, SPEF, Liberty for SS, TT and FF (each corner in a
session of its own), one flat SDC for each mode, the pin order, the insertion
delay of every sink (`tfe.insertion.txt` and `tfe.insertion.tsv`) and a
manifest. The small text views are committed in [views/](views/), and the
sign-off command proves them equal to the ones just built. The
[integration notes](doc/integration.rst) say how to use them.

`make ci` runs the sign-off command's lock, design, bench, coverage and mutant
checks, the ECO configuration's lock, design and bench checks on the patched
copy, the controller testbench, the SRAM wrapper test with its two faults,
the scoreboard, dispatcher and handshake unit tests with their faults,
the flow through placement, the placement, floorplan and pin-order checks
with their bad inputs, the cell table with its bad input, the equivalence of the placed netlist and the RTL, the scan shift and
the four-state reset simulation, each with its bad input, and the early
sign-off on the placed DEF. `.ci/run` on a clean clone of commit `ea1ce21`
with an empty `HOME` passed in 11 minutes on this machine (`CPUS=8-14`,
`CHECK_CPUS=8-14`, beside a sign-off run).

## Documents

- [Specification](doc/specification.rst): units, pipeline, clocks and modes,
  resets, crossings, floorplan, power grid, scan and the derived sizes.
- [Interface](doc/interface.rst): ports, registers, memory formats, link
  protocols.
- [Integration notes](doc/integration.rst): views, clocks, constraints, test,
  resets, ring, AXI4 ports, power and open items for the chip.
- [Design review](doc/design_review.rst): review findings and the test or run
  that covers each.
