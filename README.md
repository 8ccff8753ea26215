# llc_subbank: compressed LLC data sub-bank

`llc_subbank` is one data sub-bank of a last-level-cache slice. It stores
compressed 64-byte lines in 46 SRAM macros (36 `fakeram_256x128`, 10
`fakeram_256x64`), returns one read hit per cycle in ten cycles and takes one
fill every two cycles at 1.41 GHz in ASAP7. It is built flat and placed 512
times on the chip with one outline and pin order. The specification is in
[doc/specification.rst](doc/specification.rst), the ports and registers in
[doc/interface.rst](doc/interface.rst).

![Routed layout, run route-4](runs/layout_route.png)

The picture shows run route-4 after detailed routing: bank 0 macros along the
north edge, bank 1 along the south edge, the central region between the two
halves and the spine between the tiers, with the M7 and M8/M9 supply straps
over all. The design is **not signed off**: the whole sign-off was started on
the routed GDS and had not ended when this session closed; its misses so far
and the checks it had not reported are listed in
[signoff/pending](signoff/pending).

## Targets and results

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Hit latency, request pin to response pin | 10 cycles, constant | 10, every uncontended hit | testbench `workload` |
| Hit interval | 1 cycle | 1.000 | testbench `workload` |
| Non-evicting fill interval | 2 cycles | 1.996 | testbench `workload` |
| Words coded per cycle | 4 to 16 | 16 | testbench `workload` |
| Setup slack at 709 ps, SS, 5% OCV, 21 ps uncertainty | 0 | -108.0 ps on the router's extraction | route-4 |
| Hold slack at FF | 0 | 0.00 ps on the router's extraction | route-4 |
| Synthesized cells | about 80,000, at most about 110,000 on this machine | 99,378 | route-4, ab9e7dc |
| Outline | 3:1, 56% starting utilization | 56% does not route; core 672.9 x 224.1 um sized for 48%, 52% after routing | route-2, route-4 |
| SLVT share | at most 32% of cells | 21.9% of 143,324 logic cells | `make layout-figures` on route-4 |
| Signal layers | M1 to M7, M8 and M9 for power | M2 to M7 routed, pins on M1 | route-4 |
| Static IR drop | 3% per rail | not reported before the session ended | signoff-1 |
| Mutants caught | 26 of 30 over all modules, 14 of 20 in control | check passed; 27 of 30 and 20 of 20 in the mutants run of commit 7338a8b | signoff-1 |
| Line and branch coverage | 90% | 99.2% of lines, 97.7% of branches | CI run of 3cda15e |
| Hold slack at FF, sign-off's reading | 0 | +4.8 ps (func), and met in func at TT and shift at SS | signoff-1 |
| Sign-off | SIGNOFF PASS | no verdict: the run had not ended; 11 checks passed, crossings and drc failed, structure passed on a run of its own | signoff-1 |

Runs route-2 and route-4 are recorded in
[runs/routing_passes.rst](runs/routing_passes.rst), the clock tree runs in
[runs/clock_trees.rst](runs/clock_trees.rst), the congestion study in
[runs/congestion.rst](runs/congestion.rst) and the whole sign-off run
signoff-1 in [runs/signoff_first.rst](runs/signoff_first.rst);
[runs/runs.rst](runs/runs.rst) has the table of all runs.

## What is closed and what is open

Closed: the specification and interface, the design review table, the
full-size RTL with all 46 macros, the reference model and self-checking
testbench (twelve runs, with the mutant check and coverage in CI), the Murphi
models, synthesis under the machine's capacity, the floorplan, power grid,
scan insertion with 16 chains, clock trees for both clocks with the AXI tree
brought to the core tree's mean arrival, global and detailed routing, the
final DEF, netlist and GDS, and the project's own scan shift, four-state reset
and layout figure checks, which pass on the final netlist and layout.

Open, each listed in [signoff/pending](signoff/pending):

- Setup misses by 108 ps after routing. The worst paths are the newest tag
  row into the allocator's A1 splice and shift, the allocator's AL tag row
  into A1's victim mask, the compressor's C2 offsets and the decompressor's
  D1 offsets, so the RTL is not ready to freeze.
- The core had to grow from the 56% starting outline to 48% for global routing
  to clear; the detailed routes are clean on signal nets, and the supply
  grid's M6 to M7 vias leave 282 spacing markers.
- The kit's design rule deck fails one judged rule, V6 spacing (73 markers in
  the sampled windows), in the supply grid's M6 to M7 via arrays.
- Sign-off's crossing check failed in run signoff-1 on both reset
  synchronizers, whose first stage also drove the AXI ready registers. The
  synchronizers now have a third stage, and the readies are cleared from the
  second, so the first stage feeds only the second. The check reads the final
  layout, and no layout has been built with the third stage yet.
- The whole sign-off run had not reported timing at SS, routing,
  supply, power, drop or clocks when the session ended.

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
its self-test. It passed from a clean checkout of commit 8e4989f in 1,640 s.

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
`make route`, `make final`, `make picture-final`.

The project needs these installed tools: the `signoff` command, which is the
project's sign-off and which the project does not wrap or copy; Verilator;
OpenROAD with OpenROAD-flow-scripts' ASAP7 platform (`FLOW_HOME`); and the
synthesis, layout, simulation and equivalence tools named in
[tools/README.rst](tools/README.rst). `build/` holds every generated file and
is never committed.
