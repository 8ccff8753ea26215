# llc_subbank: compressed LLC data sub-bank

`llc_subbank` is one data sub-bank of a last-level-cache slice. It stores
compressed 64-byte lines in 46 SRAM macros (36 `fakeram_256x128`, 10
`fakeram_256x64`), returns one read hit per cycle in ten cycles and takes one
fill every two cycles at 1.41 GHz in ASAP7. It is built flat and placed 512
times on the chip with one outline and pin order. The specification is in
[doc/specification.rst](doc/specification.rst), the ports and registers in
[doc/interface.rst](doc/interface.rst).

![Routed layout, run rtl-57](runs/layout_route.png)

The picture shows run rtl-57 after detailed routing, the timing ECO and the
last repairs, with the M8 and M9 supply mesh left out: bank 0 macros along
the north edge, bank 1 along the south edge, the central region between the
two halves and the spine between the tiers, with the M7 straps and routing
over all. The RTL carries the victim guess that credits a present line in
flight with the smaller of its present and new sizes (commit f24f9d8), and
the flow of commit 2480e1f builds rtl-57 (runs/guess_growth.rst): the kit
stage times setup and hold from the reference registers that one-corner
sessions choose, repairs slew and adds SLVT hold buffers alone, a last stage
swaps threshold flavours timed from the final layout's own reference
registers, and the gate copy by the response pins keeps its port registers
within 30 ps of the mean clock arrival. The whole sign-off run signoff-57
on rtl-57 reads **SIGNOFF FAIL**: 28 checks pass, and the slack check misses
setup at SS by 0.321 ps on one of 49,949 ends, the enable of the response
output gate's copy for the pulled port registers from rsp_ready
(runs/signoff_fifteenth.rst); hold at FF meets by 4.401 ps, and slew,
clocks, drop and the kit's rules pass. The last layout that sign-off passed
is rtl-42 of commit 571dab9, with the RTL before the line-size guess
(signoff-42, SIGNOFF PASS).
The SRAM macros have a view at the typical corner only, which the
constraints use at every corner with the macro delays derated by 10%, so
slack on paths to and from the SRAMs is an estimate, and so are the macros'
power and drop. The items that remain open, the 56% outline among them, are
listed in [signoff/pending](signoff/pending).

## Targets and results

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Hit latency, request pin to response pin | 10 cycles, constant | 10, every uncontended hit | testbench `workload` |
| Hit interval | 1 cycle | 1.000 | testbench `workload` |
| Non-evicting fill interval | 2 cycles | 1.996; 1.990 for fills of new super-blocks into rows with a dirty line; 1.997 for four fills or writes a row, back to back; 1.983 to 1.992 for fills and writes that follow one another into a row behind dirty lines or into a full tag row, 1.987 for fills of two lines each of new super-blocks into rows with one or two free super-tags, for refills of a present super-block's lines at their own sizes, and for fills and for writes that grow them from 4 to 5 segments, and 1.975 for refills of two 8-segment lines, row by row or spread over the rows (bench runs of commit 97a4972) | testbench `workload`, `same_row` |
| Words coded per cycle | 4 to 16 | 16 | testbench `workload` |
| Setup slack at 709 ps, SS, 5% OCV, 21 ps uncertainty | 0 | -0.18 ps in the final threshold swaps' one-corner timing on the kit's parasitics, at the enable of the response output gate's copy for the pulled port registers, from rsp_ready; -2.58 ps on the router's own extraction, within the routed check's -30 ps bar; SRAM paths estimates, as in every row | rtl-57 |
| Setup slack, sign-off's reading | 0 | -0.321 ps at SS, 1 of 49,949 ends (rsp_ready to the enable of pull_eco_split_1, the gate copy for the pulled response port registers): a miss | signoff-57 |
| Hold slack at FF | 0 | +4.401 ps; +4.41 ps in the final threshold swaps' timing, +4.65 ps on the router's extraction | signoff-57; rtl-57 |
| Port registers from the mean clock arrival | within about 30 ps (sign-off: 35.45 ps) | request -5.9 to +7.1 ps, response -12.3 to +30.6 ps, victim -9.3 to +6.8 ps at SS | `make layout-figures` on rtl-57; signoff-57 |
| Synthesized cells | about 80,000; the size check allows 1.5 times | 103,275 (the freeze's 101,034 with the later RTL changes carried in) | rtl-57 |
| Outline | 3:1, 56% starting utilization | 56% does not route (48,540 tracks of global routing overflow on the freeze's netlist); core fixed at 673.4 x 224.4 um, 48% of the synthesized cells and macros, 52.4% after routing | outline-56, route-2, rtl-57 |
| SLVT share | at most 32% of cells | 29.4% of 150,382 logic cells | `make layout-figures` on rtl-57 |
| Signal layers | M1 to M7, M8 and M9 for power | M2 to M7 routed, pins on M1; routing check passed | rtl-57; signoff-57 |
| Static IR drop | 3% per rail | 2.59% (18.1 mV), check passed | signoff-57 |
| Mutants caught | 85% of 30 over all modules, 70% of 20 in control logic | 26 of 30 over all modules, 20 of 20 in control logic; 4 survivors (one of them, the last claim's line number, killed by a bench stream added after the run) | signoff-57; `make check` |
| Line and branch coverage | 90% | check passed, one exclusion (counter saturation arm) | signoff-57; `make check` |
| Design rules (kit's deck) | no class beyond a stock block's | passed (313 of 1,564 windows) | signoff-57 |
| Clock slew at TT | 60 ps | 41.2 ps; clocks check passed, port registers within 35.45 ps | signoff-57 |
| Sign-off | SIGNOFF PASS | SIGNOFF FAIL (slack, -0.321 ps on one end); 28 checks passed | signoff-57 |

The passes to GDS are recorded in
[runs/routing_passes.rst](runs/routing_passes.rst), the timing ECO in
[runs/timing_eco.rst](runs/timing_eco.rst), the request entry change and the
flow changes that its layouts called for in
[runs/rtl_change.rst](runs/rtl_change.rst), the victim order change and the
layouts that took it to GDS in [runs/victim_order.rst](runs/victim_order.rst),
the counted victim guess and its layouts, with the clock of the response
port registers moved to their pins, in
[runs/guess_in_flight.rst](runs/guess_in_flight.rst), the line-size victim
guess and its layouts, with the SLVT cells given back, in
[runs/guess_sizes.rst](runs/guess_sizes.rst), the home for the central gate
copy's port registers and the kit stage's two rounds in
[runs/kit_rounds.rst](runs/kit_rounds.rst), the sign-off runs on rtl-53 in
[runs/signoff_fourteenth.rst](runs/signoff_fourteenth.rst), the victim
guess's claims and credit and the layouts rtl-54 and rtl-55 in
[runs/guess_claims.rst](runs/guess_claims.rst), its credit of lines that grow
and the layouts rtl-56 and rtl-57 in
[runs/guess_growth.rst](runs/guess_growth.rst), the sign-off runs on rtl-54
to rtl-57 in
[runs/signoff_fifteenth.rst](runs/signoff_fifteenth.rst), the clock tree and repair margin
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
[runs/signoff_eighth.rst](runs/signoff_eighth.rst),
[runs/signoff_ninth.rst](runs/signoff_ninth.rst),
[runs/signoff_tenth.rst](runs/signoff_tenth.rst),
[runs/signoff_eleventh.rst](runs/signoff_eleventh.rst),
[runs/signoff_twelfth.rst](runs/signoff_twelfth.rst) and
[runs/signoff_thirteenth.rst](runs/signoff_thirteenth.rst), the power grid in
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
database with two last rounds of repair on the parasitics that sign-off
reads, input paths padded in SLVT and the SLVT cells that timing does not
need given back, a last stage of threshold swaps timed from the final
layout's own reference registers,
three-stage reset synchronizers that sign-off's crossing check accepts, the
final DEF, netlist and GDS, and the hand-off views with the pin order.
Every check of sign-off but slack passes on rtl-57 (signoff-57): slew at
SS, the port registers' clock offsets, drop, the kit's rules, LVS,
equivalence and the rest, and the project's own scan shift, four-state
reset and layout figure checks pass on its final netlist and layout.

Open, each listed in [signoff/pending](signoff/pending):

- Setup at SS misses by 0.321 ps on one end in sign-off's slack check of
  rtl-57: rsp_ready into the enable of the response output gate's copy for
  the pulled port registers. No threshold swap or size of rsp_ready's buffer
  mends it on the routed layout (runs/guess_growth.rst), and rtl-56, which
  met setup by 0.538 ps, put 53 response port registers beyond the clocks
  check's 35.45 ps.
- One mutant of the last claim's line number survived signoff-57; the bench
  stream of commit 9523b90 kills it in a run by hand, but sign-off's mutant
  check has not run on that bench.
- Port budgets count from the register nearest the mean clock arrival. The
  kit stage times them from the registers that one-corner sessions choose on
  each round's input layout, and the round's own edits move sign-off's
  choice on the final layout. The final threshold swaps time from the final
  layout's own registers, but they change no wire, so an end whose cells are
  all SLVT stays where the kit stage left it. `make views` chooses the
  registers before it reads the constraints' drivers and reads setup up to
  2.8 ps worse than sign-off (rtl-56).
- The port register walk follows four cells from a pin, and repair's
  inverter pairs hide some response and victim registers from it. A walk of
  eight cells (runs rtl-16 and rtl-25) pulled them, but those placements
  missed by more everywhere, so the walk stays at four cells.
- Global routing ends with 481 tracks of overflow on rtl-56, whose routing
  rtl-57 keeps up to the timing ECO (247 on rtl-54, 194 on rtl-44),
  and small changes to the netlist or the placement move it a great deal:
  the victim order change placed afresh left 7,109 tracks (rtl-27).
  Placement therefore starts from the registers of rtl-32, and detailed
  routing leaves no violation. On rtl-42 the repair after the timing ECO
  moved 67 response port registers to their pins, and the global routing of
  those edits overflowed by 5,834 tracks, which detailed routing cleared; on
  rtl-53 it moved the central copy's 55 and overflowed by 433 tracks, and on
  rtl-57 the gate copies' edits and the kit stage's rounds routed over 126,
  121 and 122 tracks of overflow.
- The 56% starting outline does not route (48,540 tracks of overflow on the
  freeze's netlist, run outline-56), so the fixed core holds 48%.
- Three other mutants survive, none of them visible within the specification.
- The victim guess counts a fill or write of another super-block in flight
  outside the first and last stages as no free super-tag. Neither the bench
  nor the pipeline model reaches that case.
- The victim guess credits a fill or write in flight whose line the row
  already holds only in the first and last stages; one in a stage between
  them adds its whole new size.
- The pipeline model's row of four units and two super-tags never reaches a
  state where two claims of one super-block counted as one super-tag decide
  the guess, so only the bench's streams exercise that term; the model does
  reach the credit of a present line, and of one that grows, deciding the
  guess (see Model checking of the sub-bank).

### RTL freeze and later changes

The RTL was frozen at commit a99e68f. Five faults found after the freeze
(DR-19 to DR-23: the order of a victim behind a row write in flight, the fill
rate behind dirty rows, the LRU order of fills and writes, and the rate of
fills and writes behind row writes of their row, first where any of them
and then where each as a whole line and a new super-tag could evict) are
mended in the RTL, and so is the rate of fills that the victim guess slowed
by counting two fills in flight of one super-block as two super-tags
(commit 816cdc4) and a refill of a present line at its whole new size
rather than its growth (commit f24f9d8). The flow synthesizes the RTL of the freeze from a patch
(`eco/frozen_rtl.patch`, written by `make frozen-patch`), carries the changes
into that netlist, and starts placement from the registers of rtl-32
(`flow/register_places.txt`), so that the layout keeps the arrangement that
routes. The equivalence check proves the netlist against the RTL.

| Figure | Value |
|---|---|
| Synthesized cells | 103,275 (101,034 at the freeze) |
| Synthesized area | 71,365.6 um2 of cells and macros at the freeze, 72,792.4 um2 with the later changes and the taps that the floorplan counts (rtl-57) |
| Placed utilization | 51% of the flow's core (52.4% after routing, rtl-57) |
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
router's rule violations, negative setup slack, or setup slack worse than
the figure of a router_slack row in [signoff/pending](signoff/pending) where
one stands, and any negative hold), then the final stage, the hand-off views
and the pin order check with its self-test. From a clean clone of commit
97a4972, with an empty home folder, it passed all 12 steps in 3,593 s,
beside sign-off runs, and that build's GDS is rtl-56's, byte for byte (MD5
1b0034c7b1cc473d01d442ab240aa6a0). The later commits change the gate copy's
move (rtl-57) and the documents; the test command was not run from a clean
clone of them.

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
