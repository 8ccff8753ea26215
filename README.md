# llc_subbank: compressed LLC data sub-bank

`llc_subbank` is one data sub-bank of a last-level-cache slice. It stores
compressed 64-byte lines in 46 SRAM macros (36 `fakeram_256x128`, 10
`fakeram_256x64`), returns one read hit per cycle in ten cycles and takes one
fill every two cycles at 1.41 GHz in ASAP7. It is built flat and placed 512
times on the chip with one outline and pin order. The specification is in
[doc/specification.rst](doc/specification.rst), the ports and registers in
[doc/interface.rst](doc/interface.rst).

![Routed layout, run rtl-26](runs/layout_route.png)

The picture shows run rtl-26 (commit 07a8f46) after detailed routing, the
timing ECO and the last repair on the kit's parasitics, with the M8 and M9
supply mesh left out: bank 0 macros along the north edge, bank 1 along the
south edge, the central region between the two halves and the spine between
the tiers, with the M7 straps and routing over all. The design is
**signed off, with the timing of its SRAM paths an estimate**: the whole
sign-off run signoff-30 on rtl-26 gave SIGNOFF PASS, with every check that
applies passing, timing in both modes (`func`, `shift`) at the slow and fast
corners. Setup is met by +1.4 ps at worst, at request inputs at the
functional SS corner, and hold by +4.6 ps at FF. The SRAM macros have a view
at the typical corner only, which the constraints use at every corner with
the macro delays derated by 10%, so slack on paths to and from the SRAMs is
an estimate, and so are the macros' power and drop.
The items that remain open beside sign-off, the 56% outline among them, are
listed in [signoff/pending](signoff/pending).

## Targets and results

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Hit latency, request pin to response pin | 10 cycles, constant | 10, every uncontended hit | testbench `workload` |
| Hit interval | 1 cycle | 1.000 | testbench `workload` |
| Non-evicting fill interval | 2 cycles | 1.996 | testbench `workload` |
| Words coded per cycle | 4 to 16 | 16 | testbench `workload` |
| Setup slack at 709 ps, SS, 5% OCV, 21 ps uncertainty | 0 | -7.33 ps (estimate, SRAM reads) at seven tag macro reads into the tag lookup, TNS -0.025 ns, on OpenROAD's extraction with the kit's rules read into the router's timer; -10.14 ps, TNS -0.044 ns on the router's own extraction (rtl-22: -15.17 ps at the response gate copies and -10.13 ps) | rtl-26, 07a8f46 |
| Setup slack, sign-off's reading | 0 | rtl-26: +1.4 ps at SS at request inputs, every end met in both modes and at both corners, SRAM paths as estimates; rtl-23: -2.07 ps at request inputs, 25 of 49,678 ends; rtl-22: -12.8 ps at the two response gate copies, 4 ends | signoff-30; signoff-25; signoff-24 |
| Hold slack at FF | 0 | rtl-26: +4.6 ps in sign-off's reading, SRAM paths as estimates; +5.35 ps on the router's extraction, +4.63 ps on the kit's in the router's timer | signoff-30; rtl-26 |
| Port registers from the mean clock arrival | within 30 ps | rtl-26: request -6.3 to +17.4 ps, response +2.7 to +26.0 ps, victim -1.2 to +25.5 ps at SS; sign-off's clocks check passes rtl-26 | `make layout-figures` on rtl-26; signoff-30 |
| Synthesized cells | about 80,000, at most about 110,000 on this machine | 101,034 | a99e68f onwards |
| Outline | 3:1, 56% starting utilization | 56% does not route (48,540 tracks of global routing overflow on the final netlist); core fixed at 673.4 x 224.4 um, 48% of the synthesized cells and macros, 52.3% after routing | outline-56, route-2, rtl-26 |
| SLVT share | at most 32% of cells | 28.0% of 153,709 logic cells | `make layout-figures` on rtl-26 |
| Signal layers | M1 to M7, M8 and M9 for power | M2 to M7 routed, pins on M1; sign-off's routing check passes rtl-26 | rtl-26; signoff-30 |
| Static IR drop | 3% per rail | rtl-26: VDD 2.20% (15.4 mV), VSS 2.63% (18.4 mV), ir passes, macro power estimated | signoff-30 |
| Mutants caught | 85% of 30 over all modules, 70% of 20 in control logic | 26 of 30 and 20 of 20, four survivors listed | signoff-30; `make check` |
| Line and branch coverage | 90% | check passed, one exclusion (counter saturation arm) | signoff-30; `make check` |
| Design rules (kit's deck) | no class beyond a stock block's | passed on 313 of rtl-26's 1,564 windows | signoff-30 |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS on rtl-26, SRAM timing estimated | signoff-30 |

The passes to GDS are recorded in
[runs/routing_passes.rst](runs/routing_passes.rst), the timing ECO in
[runs/timing_eco.rst](runs/timing_eco.rst), the request entry change and the
flow changes that its layouts called for in
[runs/rtl_change.rst](runs/rtl_change.rst), the clock tree and repair margin
runs in [runs/clock_trees.rst](runs/clock_trees.rst), the congestion study
and the outline trial at 56% in [runs/congestion.rst](runs/congestion.rst),
the sign-off runs in
[runs/signoff_first.rst](runs/signoff_first.rst),
[runs/signoff_second.rst](runs/signoff_second.rst),
[runs/signoff_third.rst](runs/signoff_third.rst),
[runs/signoff_fourth.rst](runs/signoff_fourth.rst),
[runs/signoff_fifth.rst](runs/signoff_fifth.rst),
[runs/signoff_sixth.rst](runs/signoff_sixth.rst),
[runs/signoff_seventh.rst](runs/signoff_seventh.rst),
[runs/signoff_eighth.rst](runs/signoff_eighth.rst) and
[runs/signoff_ninth.rst](runs/signoff_ninth.rst), the power grid in
[runs/power_grid.rst](runs/power_grid.rst), and
[runs/runs.rst](runs/runs.rst) has the table of all runs.

## What is closed and what is open

Closed: the specification and interface, the design review table, the
full-size RTL with all 46 macros, the reference model and self-checking
testbench (twelve runs, with the mutant check and coverage in CI), the Murphi
models, synthesis under the machine's capacity, a fixed floorplan and a
supply grid for the macros' active power, a buffer at every signal port,
port registers pulled to their pins (but those that the walk misses, below),
scan insertion with 16 chains, clock trees with useful skew for both clocks
and the AXI tree brought to the core tree's mean arrival, global and
detailed routing without violations, a scripted timing ECO on the routed
database with a last repair on the parasitics that sign-off reads, every bus
stage of the bus plan within its cycle in the router's extraction (on
rtl-22), three-stage reset synchronizers that sign-off's crossing check
accepts, and the final DEF, netlist and GDS. Sign-off passes rtl-26 in the
whole run signoff-30 (SRAM timing an estimate), and the project's own scan shift, four-state reset and
layout figure checks pass on its final netlist and layout.

Open, each listed in [signoff/pending](signoff/pending):

- The router's own extraction reads rtl-26 at -10.14 ps (tag lookup into the
  aligner), and OpenROAD's kit extraction in the router's timer at -7.33 ps
  at seven tag macro reads, an estimate on the SRAMs' typical view. Sign-off
  meets both, and the routed check fails setup worse than the figure of the
  router_slack row.
- Setup and hold margins are thin in sign-off's reading: +1.4 ps at request
  inputs and +4.6 ps of hold at FF.
- Port budgets count from the register nearest the mean clock arrival, and
  sign-off chose one 2.2 ps later than the router did on rtl-23. The kit
  stage keeps 4 ps on input paths, and output paths have no such guard.
- The port register walk follows four cells from a pin, and repair's
  inverter pairs hid the registers of 73 response ports (rsp_valid among
  them) and 9 victim ports from it. A walk of eight cells (runs rtl-16 and
  rtl-25) pulled them, but those placements missed by more everywhere, so
  the walk stays at four cells. The repair after the timing ECO moves 13 of
  them to their pins on the routed database.
- Global routing ends with about 440 tracks of overflow (rtl-11, whose
  routed database the ECO runs up to rtl-26 share), and small changes to
  the netlist or the placement move it a great deal. The RTL changes of
  runs rtl-14 and rtl-19 left 23,938 and 12,984 tracks where the spine
  crosses the west column of tag macros, and rtl-19's netlist at a placement
  density of 0.70 (rtl-24) left 3,265. About 2,600 of the nets that cross
  that column start from central logic that placement spreads into the pin
  channel beside it. Detailed routing leaves no violation.
- The 56% starting outline does not route (48,540 tracks of overflow on the
  final netlist, run outline-56), so the fixed core holds 48%.
- Four mutants survive, none of them visible within the specification.

### RTL freeze

The RTL is frozen at commit a99e68f, since the sign-off runs call for no
further change to it. The change that would take the occupancy registers
off the response gate (runs rtl-19 to rtl-21, rtl-24, rtl-25) is not made,
because its placements overflow global routing and the gate meets by the
ECO instead. Later RTL changes need a reason from a report, a review or a
failing test.

| Figure | Value |
|---|---|
| Synthesized cells | 101,034 |
| Synthesized area | 71,365.6 um2 of cells and macros, 72,535.6 um2 with the taps that the floorplan counts |
| Placed utilization | 51% of the flow's core (52.3% after routing, rtl-26) |
| Outline at 56% and 3:1 | core 623.1 x 207.9 um, die 625.2 x 210.1 um (131,355 um2); does not route (outline-56) |
| Outline of the flow | core 673.4 x 224.4 um, die 675.6 x 226.5 um (153,042 um2), 48% of the cells and macros |

The outline offered for a goal on die_area_um2 is the flow's die,
153,042 um2, since the 56% outline does not route. The 56% figure stays
listed as outline_utilization in [signoff/pending](signoff/pending).

The block is built flat, so timing across a hierarchy has nothing to join:
sign-off times the one flat layout.

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog RTL, one module a file |
| `tb/` | reference model, top-level testbench, SRAM and clock-gate simulation models, unit benches |
| `model/` | Murphi models of the messages and of the read-modify-write pipeline |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | floorplan, power grid, pins, scan, placement, clock tree, routing and final-view scripts |
| `tools/` | everything that names the team's synthesis, layout and equivalence tools; see [tools/README.rst](tools/README.rst) |
| `scripts/` | test command, pin order, floorplan and scan check, reset and scan shift checks, layout figures, power feed points, layout picture |
| `signoff/` | sign-off configuration, the specification's limits, open items |
| `doc/` | specification, interface, design review, bus plan, model results, integration notes ([doc/integration.rst](doc/integration.rst)) |
| `runs/` | table of runs and a record of each run that decided something |

## Building and testing

The test command, which CI runs, is

    make check

It runs `signoff run signoff/llc_subbank.toml --only lock,design,bench,mutants,coverage`,
the unit benches, the four-state reset check with its self-test, the flow at
full size through placement, `signoff run --early` on the placed DEF, the
floorplan and scan check with its self-test, the equivalence proof of the
placed netlist against the RTL, the scan shift of the placed netlist with its
self-test, the flow on through clock trees, routing and the timing ECO, and
the routed check with its self-test (`make check-routed`: wiring faults, the
router's rule violations, setup slack worse than the figure of the
router_slack row in [signoff/pending](signoff/pending), and any negative
hold), then the final stage, the hand-off views and the pin order check with
its self-test.

    make signoff

rebuilds every result from a clean checkout to GDS (synthesis, floorplan,
placement, clock trees, global and detailed routing, repair, the timing ECO,
final views), runs the whole sign-off on the final DEF and GDS, and then the
project's own checks on the final netlist and layout: the four-state reset
check (`make reset-check NETLIST=...`), the scan shift through all 16 chains
(`make scan-check NETLIST=...`) and the layout figures with their SLVT bar
(`make layout-figures DEF=...`). The hit latency that the testbench measures
is a goal of the limits, which sign-off judges from the testbench's FIGURE
lines. Other targets: `make bench`, `make unit`, `make model` (the Murphi
models, outside CI), `make synth`, `make place`, `make cts`, `make groute`,
`make route`, `make eco` (the timing ECO on the routed design, described in
[runs/timing_eco.rst](runs/timing_eco.rst)), `make check-routed`,
`make final`, `make views` (the hand-off views in `build/final`, described in
[doc/integration.rst](doc/integration.rst)), `make pin-order` and
`make check-pin-order` (the pin order in `flow/pin_order.txt`),
`make bus-timing` (stage timing of the bus plan on the routed design, also
part of `make signoff`), `make picture-final`.

The project needs these installed tools: the `signoff` command, which is the
project's sign-off and which the project does not wrap or copy; Verilator;
OpenROAD with OpenROAD-flow-scripts' ASAP7 platform (`FLOW_HOME`); and the
synthesis, layout, simulation and equivalence tools named in
[tools/README.rst](tools/README.rst). `build/` holds every generated file and
is never committed.
