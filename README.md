# llc_subbank: compressed LLC data sub-bank

`llc_subbank` is one data sub-bank of a last-level-cache slice. It stores
compressed 64-byte lines in 46 SRAM macros (36 `fakeram_256x128`, 10
`fakeram_256x64`), returns one read hit per cycle in ten cycles and takes one
fill every two cycles at 1.41 GHz in ASAP7. It is built flat and placed 512
times on the chip with one outline and pin order. The specification is in
[doc/specification.rst](doc/specification.rst), the ports and registers in
[doc/interface.rst](doc/interface.rst).

![Routed layout, run eco-3](runs/layout_route.png)

The picture shows run eco-3 after detailed routing and the timing ECO: bank 0
macros along the north edge, bank 1 along the south edge, the central region
between the two halves and the spine between the tiers, with the M7 and M8/M9
supply straps over all. The design is **not signed off**. On eco-3 sign-off
reads setup at SS short only at the block's input pins (-16.9 ps at the
response output gate's enable, up to -15.0 ps at the request entries' inputs,
TNS -0.91 ns), hold at FF 0.78 ps short at four scan inputs, and a static
drop of 14% on each rail against 3%. No whole sign-off run has reached a
verdict; the misses are listed in [signoff/pending](signoff/pending).

## Targets and results

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Hit latency, request pin to response pin | 10 cycles, constant | 10, every uncontended hit | testbench `workload` |
| Hit interval | 1 cycle | 1.000 | testbench `workload` |
| Non-evicting fill interval | 2 cycles | 1.996 | testbench `workload` |
| Words coded per cycle | 4 to 16 | 16 | testbench `workload` |
| Setup slack at 709 ps, SS, 5% OCV, 21 ps uncertainty | 0 | -2.19 ps at the response output gate's enable, the only failing end, on the router's extraction at the Liberty tables' delays | eco-3, 61630ac |
| Setup slack, sign-off's reading | 0 | -16.9 ps at the response output gate's enable and -0.2 to -15.0 ps at 179 request entry inputs, TNS -0.91 ns; every path inside the block meets, and TT meets by 42.8 ps | signoff-7 on eco-3 |
| Hold slack at FF | 0 | +0.76 ps on the router's extraction; sign-off read -0.78 ps at four scan inputs of the response output registers (total -1.6 ps), and setup at FF meets by 76.9 ps | eco-3; signoff-7 |
| Port registers from the mean clock arrival | within 30 ps | -13.1 to +28.7 ps at SS, -10.5 to +22.0 ps at FF, the response registers +13.1 to +28.7 ps at SS; sign-off's clocks check had not reported when signoff-7 was stopped | `make layout-figures` on eco-3 |
| Synthesized cells | about 80,000, at most about 110,000 on this machine | 100,911 | eco-3, 61630ac |
| Outline | 3:1, 56% starting utilization | 56% does not route; core 673.4 x 224.4 um sized for 48%, 52% after routing | route-2, eco-3 |
| SLVT share | at most 32% of cells | 28.3% of 143,277 logic cells | `make layout-figures` on eco-3 |
| Signal layers | M1 to M7, M8 and M9 for power | M2 to M7 routed, pins on M1 | eco-3 |
| Static IR drop | 3% per rail | 13.98% on VDD (97.8 mV at tag SRAM 4 of bank 0), 14.67% on VSS (103 mV near the north edge) | signoff-8 on eco-3 |
| Mutants caught | 85% of 30 over all modules, 70% of 20 in control logic | 26 of 30, 20 of 20; four survivors listed | signoff-5 |
| Line and branch coverage | 90% | check passed, one exclusion (counter saturation arm) | signoff-5 |
| Design rules (kit's deck) | no class beyond a stock block's | every judged rule met on route-5; on eco-3 127 of 313 windows run when signoff-8 was stopped | signoff-2; signoff-8 |
| Sign-off | SIGNOFF PASS | no whole run reached a verdict; on eco-3 slack, ir and electrical (no buffer at req_valid) fail, and lvs, power, macros, corners and parasitics pass | signoff-7, signoff-8 |

The passes to GDS are recorded in
[runs/routing_passes.rst](runs/routing_passes.rst), the timing ECO in
[runs/timing_eco.rst](runs/timing_eco.rst), the clock tree and repair margin
runs in [runs/clock_trees.rst](runs/clock_trees.rst), the congestion study in
[runs/congestion.rst](runs/congestion.rst), the sign-off runs in
[runs/signoff_first.rst](runs/signoff_first.rst),
[runs/signoff_second.rst](runs/signoff_second.rst) and
[runs/signoff_third.rst](runs/signoff_third.rst), and
[runs/runs.rst](runs/runs.rst) has the table of all runs.

## What is closed and what is open

Closed: the specification and interface, the design review table, the
full-size RTL with all 46 macros, the reference model and self-checking
testbench (twelve runs, with the mutant check and coverage in CI), the Murphi
models, synthesis under the machine's capacity, the floorplan and a supply
grid that meets the kit's via spacing, scan insertion with 16 chains, clock
trees with useful skew for both clocks and the AXI tree brought to the core
tree's mean arrival, global and detailed routing without violations, a
scripted timing ECO on the routed database, every bus stage of the bus plan
within its cycle, three-stage reset synchronizers that sign-off's crossing
check accepts, the final DEF, netlist and GDS, and the project's own scan
shift, four-state reset and layout figure checks, which pass on the final
netlist and layout. Every path inside the block meets setup in sign-off's
reading of eco-3.

Open, each listed in [signoff/pending](signoff/pending):

- Setup misses at the block's input pins in sign-off's reading. The response
  output gate's clock comes about 150 ps ahead of its 581 registers, which
  may stand at most 30 ps after the mean arrival, so the enable that
  rsp_ready drives has no room for the gate's 40 ps setup. The request entry
  inputs sit between setup at SS and hold at FF. The router reads these pins
  up to 15 ps better than sign-off does.
- No whole sign-off run reached a verdict. The design rule check alone takes
  two hours or more here (313 windows at one or two a minute), and runs
  signoff-4 and signoff-5 were stopped to move on to later layouts.
- Static IR drop of 14% on each rail against the 3% limit, which sign-off
  reported for the first time on eco-3.
- The request valid pin drives logic with no buffer between, which the
  electrical check fails.
- The 56% starting outline does not route, so the core is sized for 48%.

### Freeze figures

Apart from the response output gate, whose next fix lies in the clock tree
behind it, the runs call for no further change to the RTL. The RTL last
changed in commit d169eb7 and synthesizes to 100,911 cells and 71,360 um2 of
cells and macros (72,530 um2 with the taps that the floorplan counts). At 56%
starting utilization and 3:1 that gives a core of 623.0 x 207.9 um and a die
of 625.2 x 210.1 um. The flow sizes the core for 48% (673.4 x 224.4 um, die
675.6 x 226.5 um), and the placed utilization is 51% (run place-19).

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
placed netlist against the RTL, the scan shift of the placed netlist with its
self-test, the flow on through clock trees, routing and the timing ECO, and
the routed check with its self-test (`make check-routed`: wiring faults, the
router's rule violations, and negative slack that
[signoff/pending](signoff/pending) does not list). It passed from a clean
checkout of commit 3078a9d in 2,522 s.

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
`make final`, `make bus-timing` (stage timing of the bus plan on the routed
design, also part of `make signoff`), `make picture-final`.

The project needs these installed tools: the `signoff` command, which is the
project's sign-off and which the project does not wrap or copy; Verilator;
OpenROAD with OpenROAD-flow-scripts' ASAP7 platform (`FLOW_HOME`); and the
synthesis, layout, simulation and equivalence tools named in
[tools/README.rst](tools/README.rst). `build/` holds every generated file and
is never committed.
