# llc_subbank: compressed LLC data sub-bank

`llc_subbank` is one data sub-bank of a last-level-cache slice. It stores
compressed 64-byte lines in 46 SRAM macros (36 `fakeram_256x128`, 10
`fakeram_256x64`), returns one read hit per cycle in ten cycles and takes one
fill every two cycles at 1.41 GHz in ASAP7. It is built flat and placed 512
times on the chip with one outline and pin order. The specification is in
[doc/specification.rst](doc/specification.rst), the ports and registers in
[doc/interface.rst](doc/interface.rst).

![Routed layout, run route-6](runs/layout_route.png)

The picture shows run route-6 after detailed routing: bank 0 macros along the
north edge, bank 1 along the south edge, the central region between the two
halves and the spine between the tiers, with the M7 and M8/M9 supply straps
over all. The design is **not signed off**. Setup at the slow corner misses
only at the block's input ports (-38.3 ps on the router's extraction of run
route-7), and no whole sign-off run has reached a verdict; the misses are
listed in [signoff/pending](signoff/pending).

## Targets and results

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Hit latency, request pin to response pin | 10 cycles, constant | 10, every uncontended hit | testbench `workload` |
| Hit interval | 1 cycle | 1.000 | testbench `workload` |
| Non-evicting fill interval | 2 cycles | 1.996 | testbench `workload` |
| Words coded per cycle | 4 to 16 | 16 | testbench `workload` |
| Setup slack at 709 ps, SS, 5% OCV, 21 ps uncertainty | 0 | -38.3 ps (TNS -0.93 ns) on the router's extraction, all at input ports | route-7, de9566e |
| Setup slack, sign-off's reading | 0 | -139.1 ps on route-5, before the RTL and margin changes; not yet read on route-6 or route-7 | signoff-2 |
| Hold slack at FF | 0 | +1.0 ps on the router's extraction; sign-off read -0.27 ps at one scan input on route-6 | route-7; signoff-3 |
| Synthesized cells | about 80,000, at most about 110,000 on this machine | 100,911 | route-7, de9566e |
| Outline | 3:1, 56% starting utilization | 56% does not route; core 673.4 x 224.4 um sized for 48%, 52% after routing | route-2, route-7 |
| SLVT share | at most 32% of cells | 28.2% of 143,396 logic cells | `make layout-figures` on route-7 |
| Signal layers | M1 to M7, M8 and M9 for power | M2 to M7 routed, pins on M1 | route-7 |
| Static IR drop | 3% per rail | not reported by a sign-off run yet | signoff-2, signoff-3 |
| Mutants caught | 26 of 30 over all modules, 14 of 20 in control | check passed, four survivors listed | signoff-3 |
| Line and branch coverage | 90% | check passed, one exclusion (counter saturation arm) | signoff-3, CI of de9566e |
| Design rules (kit's deck) | no class beyond a stock block's | every judged rule met, V6 spacing mended | signoff-2 on route-5 |
| Sign-off | SIGNOFF PASS | no verdict: signoff-2 was stopped after drc by the machine's memory limit, signoff-3 left out drc | signoff-2, signoff-3 |

The passes to GDS are recorded in
[runs/routing_passes.rst](runs/routing_passes.rst), the clock tree and repair
margin runs in [runs/clock_trees.rst](runs/clock_trees.rst), the congestion
study in [runs/congestion.rst](runs/congestion.rst), the sign-off runs in
[runs/signoff_first.rst](runs/signoff_first.rst) and
[runs/signoff_second.rst](runs/signoff_second.rst), and
[runs/runs.rst](runs/runs.rst) has the table of all runs.

## What is closed and what is open

Closed: the specification and interface, the design review table, the
full-size RTL with all 46 macros, the reference model and self-checking
testbench (twelve runs, with the mutant check and coverage in CI), the Murphi
models, synthesis under the machine's capacity, the floorplan and a supply
grid that meets the kit's via spacing, scan insertion with 16 chains, clock
trees with useful skew for both clocks and the AXI tree brought to the core
tree's mean arrival, global and detailed routing without violations, every
bus stage of the bus plan within its cycle, three-stage reset synchronizers
that sign-off's crossing check accepts, the final DEF, netlist and GDS, and the
project's own scan shift, four-state reset and layout figure checks, which
pass on the final netlist and layout.

Open, each listed in [signoff/pending](signoff/pending):

- Setup misses at the block's input ports. rsp_ready and req_valid arrive 460
  ps into the cycle and open clock gates that see the clock about 160 ps ahead
  of the registers they drive, and the request entry registers take their data
  through hold buffers. Every path inside the block meets on route-7.
- No whole sign-off run reached a verdict. Run signoff-2 on route-5 was
  stopped by the machine's out-of-memory killer after its drc check, and run
  signoff-3 on route-6 left drc out.
- The 56% starting outline does not route, so the core is sized for 48%.
- The RTL is not frozen, since the port gates call for a change in the
  response and request stages.

### Freeze figures

For the record, the RTL of commit de9566e synthesizes to 100,911 cells and
71,360 um2 of cells and macros (72,530 um2 with the taps that the floorplan
counts). At 56% starting utilization and 3:1 that gives a core of 623.0 x
207.9 um and a die of 625.2 x 210.1 um. The flow sizes the core for 48%
(673.4 x 224.4 um, die 675.6 x 226.5 um), and the placed utilization is 51%
(run route-7).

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
| `scripts/` | test command, floorplan and scan check, reset and scan shift checks, layout figures, power feed points, layout picture |
| `signoff/` | sign-off configuration, the specification's limits, open items |
| `doc/` | specification, interface, design review, bus plan, model results |
| `runs/` | table of runs and a record of each run that decided something |

## Building and testing

The test command, which CI runs, is

    make check

It runs `signoff run signoff/llc_subbank.toml --only lock,design,bench,mutants,coverage`,
the unit benches, the four-state reset check with its self-test, the flow at
full size through placement, `signoff run --early` on the placed DEF, the
floorplan and scan check with its self-test, the equivalence proof of the
placed netlist against the RTL, and the scan shift of the placed netlist with
its self-test. It passed from a clean checkout of commit de9566e in 1,868 s.

    make signoff

rebuilds every result from a clean checkout to GDS (synthesis, floorplan,
placement, clock trees, global and detailed routing, repair, final views),
runs the whole sign-off on the final DEF and GDS, and then the project's own
checks on the final netlist and layout: the four-state reset check
(`make reset-check NETLIST=...`), the scan shift through all 16 chains
(`make scan-check NETLIST=...`) and the layout figures with their SLVT bar
(`make layout-figures DEF=...`). The hit latency that the testbench measures
is a goal of the limits, which sign-off judges from the testbench's FIGURE
lines. Other targets: `make bench`, `make unit`, `make model` (the Murphi
models, outside CI), `make synth`, `make place`, `make cts`, `make groute`,
`make route`, `make final`, `make bus-timing` (stage timing of the bus plan on
the routed design, also part of `make signoff`), `make picture-final`.

The project needs these installed tools: the `signoff` command, which is the
project's sign-off and which the project does not wrap or copy; Verilator;
OpenROAD with OpenROAD-flow-scripts' ASAP7 platform (`FLOW_HOME`); and the
synthesis, layout, simulation and equivalence tools named in
[tools/README.rst](tools/README.rst). `build/` holds every generated file and
is never committed.
