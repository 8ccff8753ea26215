# llc_subbank: compressed LLC data sub-bank

`llc_subbank` is one data sub-bank of a last-level-cache slice. It stores
compressed 64-byte lines in 46 SRAM macros (36 `fakeram_256x128`, 10
`fakeram_256x64`), returns one read hit per cycle in ten cycles and takes one
fill every two cycles at 1.41 GHz in ASAP7. It is built flat and placed 512
times on the chip with one outline and pin order. The specification is in
[doc/specification.rst](doc/specification.rst), the ports and registers in
[doc/interface.rst](doc/interface.rst).

![Routed layout, run rtl-22](runs/layout_route.png)

The picture shows run rtl-22 (commit 4ef56a3) after detailed routing, the
timing ECO and the last repair on the kit's parasitics, with the M8 and M9
supply mesh left out: bank 0 macros along the north edge, bank 1 along the
south edge, the central region between the two halves and the spine between
the tiers, with the M7 straps and routing over all. The design is **not
signed off**. Sign-off's slack check on rtl-22 (signoff-22) finds the
functional SS corner 12.8 ps short at the two copies of the response gate
towards the central region and 1.2 and 0.5 ps short on two read row paths,
TNS -0.027 ns over these 4 ends; hold and shift mode meet. The whole
sign-off run signoff-21 read rtl-17, the same routed database before the
last repair, with the verdict SIGNOFF OPEN: 27 checks pass, clocks,
routing, rules, LVS and IR drop among them, none fails, and slack is open
(-19.4 ps, 9 ends).
The misses are listed in [signoff/pending](signoff/pending).

## Targets and results

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Hit latency, request pin to response pin | 10 cycles, constant | 10, every uncontended hit | testbench `workload` |
| Hit interval | 1 cycle | 1.000 | testbench `workload` |
| Non-evicting fill interval | 2 cycles | 1.996 | testbench `workload` |
| Words coded per cycle | 4 to 16 | 16 | testbench `workload` |
| Setup slack at 709 ps, SS, 5% OCV, 21 ps uncertainty | 0 | -15.17 ps at the two copies of the response output gate towards the central region, TNS -0.069 ns, on OpenROAD's extraction with the kit's rules, which the last repair times; -10.13 ps, TNS -0.146 ns on the router's own extraction (rtl-17: -19.90 and -8.07 ps) | rtl-22, 4ef56a3 |
| Setup slack, sign-off's reading | 0 | rtl-22: -12.8 ps at the two gate copies, -1.2 and -0.5 ps on two read row paths to the aligner, 4 of 49,678 ends, TNS -0.027 ns; shift mode met; rtl-17: -19.4 ps from a read row register to the aligner, 9 ends, TNS -0.108 ns | signoff-22; signoff-20 |
| Hold slack at FF | 0 | rtl-22: +5.18 ps on the router's extraction, +5.14 ps on the kit's; sign-off: +5.1 ps | rtl-22; signoff-22 |
| Port registers from the mean clock arrival | within 30 ps | rtl-22: request -5.9 to +17.5 ps, response +3.2 to +15.8 ps, victim -1.2 to +25.8 ps at SS; sign-off's clocks check passes rtl-17 | `make layout-figures` on rtl-22; signoff-21 |
| Synthesized cells | about 80,000, at most about 110,000 on this machine | 101,034 | a99e68f onwards |
| Outline | 3:1, 56% starting utilization | 56% does not route; core fixed at 673.4 x 224.4 um, 48% of the synthesized cells and macros, 52% after routing | route-2, rtl-22 |
| SLVT share | at most 32% of cells | 28.0% of 153,650 logic cells | `make layout-figures` on rtl-22 |
| Signal layers | M1 to M7, M8 and M9 for power | M2 to M7 routed, pins on M1 | rtl-22 |
| Static IR drop | 3% per rail | rtl-17: VDD 2.19% (15.3 mV), VSS 2.63% (18.4 mV), ir passes | signoff-21 |
| Mutants caught | 85% of 30 over all modules, 70% of 20 in control logic | check passed, four survivors listed (26 of 30, 20 of 20 in signoff-5) | signoff-21; `make check` at 194a2b4 |
| Line and branch coverage | 90% | check passed, one exclusion (counter saturation arm) | signoff-21; `make check` at 194a2b4 |
| Design rules (kit's deck) | no class beyond a stock block's | passed on 313 of rtl-17's 1,564 windows | signoff-21 |
| Sign-off | SIGNOFF PASS | not signed off: SIGNOFF OPEN on rtl-17, 27 checks pass, none fails, slack open (-19.4 ps, 9 ends); rtl-22 read for slack (-12.8 ps, 4 ends), equivalence and gate-level simulation (pass) | signoff-21; signoff-22, signoff-23 |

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
[runs/signoff_fourth.rst](runs/signoff_fourth.rst),
[runs/signoff_fifth.rst](runs/signoff_fifth.rst),
[runs/signoff_sixth.rst](runs/signoff_sixth.rst) and
[runs/signoff_seventh.rst](runs/signoff_seventh.rst), the power grid in
[runs/power_grid.rst](runs/power_grid.rst), and
[runs/runs.rst](runs/runs.rst) has the table of all runs.

## What is closed and what is open

Closed: the specification and interface, the design review table, the
full-size RTL with all 46 macros, the reference model and self-checking
testbench (twelve runs, with the mutant check and coverage in CI), the Murphi
models, synthesis under the machine's capacity, a fixed floorplan and a
supply grid for the macros' active power (2.63% of drop at worst, and the
kit's rule deck passes it, both on rtl-17), a buffer at every signal port,
port registers pulled to their pins (but those that the walk misses, below),
scan insertion with 16 chains, clock trees
with useful skew for both clocks and the AXI tree brought to the core tree's
mean arrival, global and detailed routing without violations, a scripted
timing ECO on the routed database with a last repair on the parasitics that
sign-off reads, every bus stage of the bus plan within its cycle in the
router's extraction (on rtl-22), three-stage reset synchronizers that
sign-off's crossing check accepts, the final DEF, netlist and GDS, and the
project's own scan shift, four-state reset and layout figure checks, which
pass on rtl-22's final netlist and layout. Sign-off's equivalence and
gate-level simulation checks pass on rtl-22's final netlist (signoff-23).

Open, each listed in [signoff/pending](signoff/pending):

- Setup at the response output gate, which rsp_ready opens. The timing ECO
  moves the pin to the gate's scan enable input, past the OR2, gives the
  pin's buffer a BUFx12f and splits the gate over the first level of its
  tree, so that each copy sees the clock one level later. Sign-off reads
  the two copies towards the central region at -12.8 ps on rtl-22
  (rtl-11: -44.3 ps at the single gate). Those copies stand 136 um from the
  pin's buffer, by the 54 stall copies, rsp_valid, the read phase and the
  line registers that the port register walk never pulled to the pins, and
  lead those registers by about 118 ps. Edits of the routed tree there
  missed by more, and the RTL change that takes the occupancy registers off
  the gate (runs rtl-19 to rtl-21) overflowed global routing.
- Two read row paths to the aligner miss by 1.2 and 0.5 ps in sign-off's
  reading of rtl-22. The router's own extraction reads nets over the macros
  and along the north and south edges lighter than sign-off's, so the last
  repair times OpenROAD's extraction with the kit's rules, which sign-off
  uses; on rtl-17 these paths missed by up to 19.4 ps.
- The port register walk follows four cells from a pin, and repair's
  inverter pairs hid the registers of 73 response ports (rsp_valid among
  them) and 9 victim ports from it. A walk of eight cells (run rtl-16)
  pulled them, but that placement missed by more everywhere, so the walk
  stays at four cells for now.
- Sign-off has not read rtl-22 in a whole run; signoff-22 read its slack
  and signoff-23 its equivalence and gate-level simulation. The whole run
  signoff-21 read rtl-17, the same routed database before the last repair
  (SIGNOFF OPEN, slack only), in 4 h 58 min.
- Global routing ends with about 440 tracks of overflow (rtl-11, whose
  routed database the ECO runs up to rtl-22 share),
  and small changes to the netlist or the placement move it a great deal:
  the RTL changes of runs rtl-14 and rtl-19 left 23,938 and 12,984 tracks
  where the spine crosses the west column of tag macros. Detailed routing
  leaves no violation.
- Hold at FF is thin: +5.1 ps in sign-off's reading of rtl-22.
- The 56% starting outline does not route, so the fixed core holds 48%.

### Freeze figures

The RTL is not frozen. The response output gate and two read row paths
still miss, and the cleanest fix for the gate, keeping the stall copies out
of the gate that rsp_ready opens, is an RTL change. Two RTL tries at slicing
the gate (runs rtl-13, rtl-14) missed by far more than the ECO, and the
change that takes the occupancy registers off the gate (runs rtl-19 to
rtl-21) overflowed global routing. The RTL last changed in commit a99e68f
and synthesizes to 101,034 cells and 71,365.6 um2 of cells and macros
(72,535.6 um2 with the taps that the floorplan counts). At 56% starting
utilization and 3:1 that gives a core of 623.1 x 207.9 um and a die of
625.2 x 210.1 um. The flow's core is fixed at 673.4 x 224.4 um (die
675.6 x 226.5 um), 48% of the cells and macros, and the placed utilization
is 51% (run rtl-11's placement, 52.3% with rtl-22's routed buffers).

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
