# llc_subbank: compressed LLC data sub-bank

`llc_subbank` is one data sub-bank of a last-level-cache slice. It stores
compressed 64-byte lines in 46 SRAM macros (36 `fakeram_256x128`, 10
`fakeram_256x64`), returns one read hit per cycle in ten cycles and takes one
fill every two cycles at 1.41 GHz in ASAP7. It is built flat and placed 512
times on the chip with one outline and pin order. The specification is in
[doc/specification.rst](doc/specification.rst), the ports and registers in
[doc/interface.rst](doc/interface.rst).

![Routed layout, run rtl-11](runs/layout_route.png)

The picture shows run rtl-11 (commit 51aa5a8) after detailed routing and the
timing ECO, with the M8 and M9 supply mesh left out: bank 0 macros along the
north edge, bank 1 along the south edge, the central region between the two
halves and the spine between the tiers, with the M7 straps and routing over
all. The design is **not signed off**. The first whole sign-off run to report
on every check (signoff-16, on eco-4 at commit 5741bc7) passed all but slack
and clocks. Slack missed setup at the functional SS corner at the
clock gates that req_valid and rsp_ready open and at 353 request inputs
(-35.7 ps, 356 ends, TNS -1.53 ns); hold met in both modes. Clocks found 72
response port registers up to 45.3 ps from the mean clock arrival, against
35.45 ps, where the timing ECO had moved their gate. Since then the request
entries are clocked from registers alone, the flow keeps port registers at
their pins, and the ECO no longer moves the gate. The router reads the
resulting layout, rtl-11, at -54.8 ps at the response output gate, the one
end more than 4.3 ps short (eight ends, TNS -0.08 ns). Sign-off has not read
rtl-11. The misses are listed in [signoff/pending](signoff/pending).

## Targets and results

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Hit latency, request pin to response pin | 10 cycles, constant | 10, every uncontended hit | testbench `workload` |
| Hit interval | 1 cycle | 1.000 | testbench `workload` |
| Non-evicting fill interval | 2 cycles | 1.996 | testbench `workload` |
| Words coded per cycle | 4 to 16 | 16 | testbench `workload` |
| Setup slack at 709 ps, SS, 5% OCV, 21 ps uncertainty | 0 | -54.76 ps at the response output gate's enable, the seven other ends that miss within 4.3 ps, TNS -0.08 ns, on the router's extraction at the Liberty tables' delays | rtl-11, 51aa5a8 |
| Setup slack, sign-off's reading | 0 | eco-4: -35.7 ps at the response output gate's enable, -23.4 and -20.4 ps at the request entry gates and to -16.8 ps at 353 request inputs, 356 ends, TNS -1.53 ns, every path inside the block met; shift mode met. rtl-11 not read | signoff-16 |
| Hold slack at FF | 0 | rtl-11: +5.13 ps on the router's extraction. eco-4: +1.4 ps in sign-off's func and shift FF reports | rtl-11; signoff-16 |
| Port registers from the mean clock arrival | within 30 ps | rtl-11: request -6.6 to +16.8 ps, response +16.5 to +29.0 ps, victim -1.5 to +25.2 ps at SS; sign-off's clocks check failed eco-4 (72 response registers to +45.3 ps, 35.45 allowed) | `make layout-figures` on rtl-11; signoff-16 |
| Synthesized cells | about 80,000, at most about 110,000 on this machine | 101,034 | a99e68f onwards |
| Outline | 3:1, 56% starting utilization | 56% does not route; core fixed at 673.4 x 224.4 um, 48% of the synthesized cells and macros, 52% after routing | route-2, rtl-11 |
| SLVT share | at most 32% of cells | 28.6% of 150,890 logic cells | `make layout-figures` on rtl-11 |
| Signal layers | M1 to M7, M8 and M9 for power | M2 to M7 routed, pins on M1 | rtl-11 |
| Static IR drop | 3% per rail | eco-4: VDD 2.29% (16.0 mV), VSS 2.52% (17.6 mV), ir passes | signoff-15, signoff-16 |
| Mutants caught | 85% of 30 over all modules, 70% of 20 in control logic | check passed, four survivors listed (26 of 30, 20 of 20 in signoff-5) | signoff-16; `make check` at 51aa5a8 |
| Line and branch coverage | 90% | check passed, one exclusion (counter saturation arm) | signoff-16; `make check` at 51aa5a8 |
| Design rules (kit's deck) | no class beyond a stock block's | passed on 313 of eco-4's 1,564 windows, with the new grid | signoff-16 |
| Sign-off | SIGNOFF PASS | SIGNOFF FAIL on eco-4: 25 checks pass, routing among them; slack and clocks fail (its electrical failure was a stale pending row); rtl-11 not read | signoff-16 |

The passes to GDS are recorded in
[runs/routing_passes.rst](runs/routing_passes.rst), the timing ECO in
[runs/timing_eco.rst](runs/timing_eco.rst), the request entry change and the
flow changes that its layouts called for in
[runs/rtl_change.rst](runs/rtl_change.rst), the clock tree and repair margin
runs in [runs/clock_trees.rst](runs/clock_trees.rst), the congestion study in
[runs/congestion.rst](runs/congestion.rst), the sign-off runs in
[runs/signoff_first.rst](runs/signoff_first.rst),
[runs/signoff_second.rst](runs/signoff_second.rst),
[runs/signoff_third.rst](runs/signoff_third.rst),
[runs/signoff_fourth.rst](runs/signoff_fourth.rst) and
[runs/signoff_fifth.rst](runs/signoff_fifth.rst), the power grid in
[runs/power_grid.rst](runs/power_grid.rst), and
[runs/runs.rst](runs/runs.rst) has the table of all runs.

## What is closed and what is open

Closed: the specification and interface, the design review table, the
full-size RTL with all 46 macros, the reference model and self-checking
testbench (twelve runs, with the mutant check and coverage in CI), the Murphi
models, synthesis under the machine's capacity, a fixed floorplan and a
supply grid for the macros' active power (2.52% of drop at worst, and the
kit's rule deck passes it, both on eco-4), a buffer at every signal port,
port registers at their pins, scan insertion with 16 chains, clock trees
with useful skew for both clocks and the AXI tree brought to the core tree's
mean arrival, global and detailed routing without violations, a scripted
timing ECO on the routed database, every bus stage of the bus plan within
its cycle (on eco-4), three-stage reset synchronizers that sign-off's
crossing check accepts, the final DEF, netlist and GDS, and the project's own
scan shift, four-state reset and layout figure checks, which pass on rtl-11's
final netlist and layout. The whole sign-off run signoff-16 passed every
check of eco-4 but slack and clocks, routing included.

Open, each listed in [signoff/pending](signoff/pending):

- Setup at the response output gate, which rsp_ready opens: -54.8 ps on
  rtl-11 in the router's reading. The gate's clock pin comes about 160 ps
  ahead of the mean arrival that the port budget counts from, since the
  gate and three buffer levels under it serve 560 registers, and the plain
  gate needs 40 ps of setup. Holding the 560 bits by a select at each bit
  missed by more in three layouts (runs rtl-1, rtl-3, rtl-10); gates of
  fewer registers each are the next step. The request entry gates are
  closed by the RTL change, and the request pins meet their registers on
  rtl-11.
- Sign-off has not read rtl-11. Its last whole run (signoff-16, on eco-4)
  ran over five hours beside the flow runs, and its process grew to 16 GB.
  It failed clocks on eco-4 (response registers up to +45.3 ps from the mean
  arrival, 35.45 ps allowed), which rtl-11's layout figures put within
  +29.0 ps.
- Global routing ends with 438 tracks of overflow on rtl-11 (148 on grid-1),
  and small changes to the netlist or the placement move it a great deal:
  regions for the response registers crowded the central region's west
  edge to 151% (runs rtl-6, rtl-8). Detailed routing leaves no violation.
- Hold at FF is thin: +1.4 ps in sign-off's reading of eco-4, +5.1 ps in the
  router's reading of rtl-11.
- The 56% starting outline does not route, so the fixed core holds 48%.

### Freeze figures

The RTL is not frozen: the response output gate still misses, and the fix
that the runs point to, gates of fewer registers each, is an RTL change. The
RTL last changed in commit a99e68f and synthesizes to 101,034 cells and
71,365.6 um2 of cells and macros (72,535.6 um2 with the taps that the
floorplan counts). At 56% starting utilization and 3:1 that gives a core of
623.1 x 207.9 um and a die of 625.2 x 210.1 um. The flow's core is fixed at
673.4 x 224.4 um (die 675.6 x 226.5 um), 48% of the cells and macros, and
the placed utilization is 51% (run rtl-11).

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
checkout of commit 51aa5a8 in 1,882 s.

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
