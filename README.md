# llc_subbank: compressed LLC data sub-bank

`llc_subbank` is one data sub-bank of a last-level-cache slice. It stores
compressed 64-byte lines in 46 SRAM macros (36 `fakeram_256x128`, 10
`fakeram_256x64`), returns one read hit per cycle in ten cycles and takes one
fill every two cycles at 1.41 GHz in ASAP7. It is built flat and placed 512
times on the chip with one outline and pin order. The specification is in
[doc/specification.rst](doc/specification.rst), the ports and registers in
[doc/interface.rst](doc/interface.rst).

![Routed layout, run rtl-17](runs/layout_route.png)

The picture shows run rtl-17 (commit 0bf5f44) after detailed routing and the
timing ECO, with the M8 and M9 supply mesh left out: bank 0 macros along the
north edge, bank 1 along the south edge, the central region between the two
halves and the spine between the tiers, with the M7 straps and routing over
all. The design is **not signed off**. The whole sign-off run
signoff-17 read rtl-11, the same routed database before the timing ECO's
new edits at the response gate, with the verdict SIGNOFF OPEN: 27 checks
pass, clocks and routing among them, none fails, and slack is open: the
functional SS corner misses at 8 ends by 0.117 ns in all, the worst the
response gate's enable (-44.3 ps). On rtl-17 sign-off's slack check
(signoff-20) reads -19.4 ps on paths from one read row register to the
aligner, which the router reads met, and -13.1 ps at the two copies of the
response gate towards the central region (9 ends, TNS -0.108 ns); hold and
shift mode meet in both layouts.
The misses are listed in [signoff/pending](signoff/pending).

## Targets and results

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Hit latency, request pin to response pin | 10 cycles, constant | 10, every uncontended hit | testbench `workload` |
| Hit interval | 1 cycle | 1.000 | testbench `workload` |
| Non-evicting fill interval | 2 cycles | 1.996 | testbench `workload` |
| Words coded per cycle | 4 to 16 | 16 | testbench `workload` |
| Setup slack at 709 ps, SS, 5% OCV, 21 ps uncertainty | 0 | -8.13 ps at the two copies of the response output gate towards the central region, TNS -0.04 ns, on the router's extraction at the Liberty tables' delays (rtl-11: -54.76 ps) | rtl-17, 0bf5f44 |
| Setup slack, sign-off's reading | 0 | rtl-17: -19.4 ps from a read row register to the aligner, -13.1 ps at the two gate copies, 9 of 49,678 ends, TNS -0.108 ns; shift mode met; rtl-11: -44.3 ps at the response gate's enable, 8 ends, TNS -0.117 ns | signoff-20; signoff-17 |
| Hold slack at FF | 0 | rtl-17: +5.03 ps on the router's extraction; sign-off: +4.0 ps in the func and shift FF reports | rtl-17; signoff-20 |
| Port registers from the mean clock arrival | within 30 ps | rtl-17: request -5.8 to +17.5 ps, response +3.1 to +15.7 ps, victim -1.2 to +25.7 ps at SS; sign-off's clocks check passes rtl-11 (29.0 ps at the worst, 35.45 allowed) | `make layout-figures` on rtl-17; signoff-17 |
| Synthesized cells | about 80,000, at most about 110,000 on this machine | 101,034 | a99e68f onwards |
| Outline | 3:1, 56% starting utilization | 56% does not route; core fixed at 673.4 x 224.4 um, 48% of the synthesized cells and macros, 52% after routing | route-2, rtl-11 |
| SLVT share | at most 32% of cells | 28.5% of 150,883 logic cells | `make layout-figures` on rtl-17 |
| Signal layers | M1 to M7, M8 and M9 for power | M2 to M7 routed, pins on M1 | rtl-17 |
| Static IR drop | 3% per rail | rtl-11: VDD 2.15% (15.0 mV), VSS 2.63% (18.4 mV), ir passes | signoff-17 |
| Mutants caught | 85% of 30 over all modules, 70% of 20 in control logic | check passed, four survivors listed (26 of 30, 20 of 20 in signoff-5) | signoff-17; `make check` at 95e2c05 |
| Line and branch coverage | 90% | check passed, one exclusion (counter saturation arm) | signoff-17; `make check` at 95e2c05 |
| Design rules (kit's deck) | no class beyond a stock block's | passed on 313 of rtl-11's 1,564 windows | signoff-17 |
| Sign-off | SIGNOFF PASS | SIGNOFF OPEN on rtl-11: 27 checks pass, none fails, slack open (-44.3 ps, 8 ends); rtl-17 read for slack (-19.4 ps, 9 ends), equivalence and gate-level simulation (pass) only | signoff-17; signoff-19, signoff-20 |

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
[runs/signoff_fifth.rst](runs/signoff_fifth.rst) and
[runs/signoff_sixth.rst](runs/signoff_sixth.rst), the power grid in
[runs/power_grid.rst](runs/power_grid.rst), and
[runs/runs.rst](runs/runs.rst) has the table of all runs.

## What is closed and what is open

Closed: the specification and interface, the design review table, the
full-size RTL with all 46 macros, the reference model and self-checking
testbench (twelve runs, with the mutant check and coverage in CI), the Murphi
models, synthesis under the machine's capacity, a fixed floorplan and a
supply grid for the macros' active power (2.63% of drop at worst, and the
kit's rule deck passes it, both on rtl-11), a buffer at every signal port,
port registers pulled to their pins (but those that the walk misses, below),
scan insertion with 16 chains, clock trees
with useful skew for both clocks and the AXI tree brought to the core tree's
mean arrival, global and detailed routing without violations, a scripted
timing ECO on the routed database, every bus stage of the bus plan within
its cycle (on eco-4), three-stage reset synchronizers that sign-off's
crossing check accepts, the final DEF, netlist and GDS, and the project's own
scan shift, four-state reset and layout figure checks, which pass on rtl-17's
final netlist and layout. Sign-off's equivalence and gate-level simulation
checks pass on rtl-17's final netlist (signoff-19), with the timing ECO's
edits at the response gate. The whole sign-off run signoff-17 read rtl-11.

Open, each listed in [signoff/pending](signoff/pending):

- Setup at the response output gate, which rsp_ready opens. The timing ECO
  now moves the pin to the gate's scan enable input, past the OR2, gives the
  pin's buffer a BUFx12f and splits the gate over the first level of its
  tree, so that each copy sees the clock one level later: rtl-17 reads
  -8.1 ps at the two copies towards the central region in the router's
  reading and -13.1 ps in sign-off's (rtl-11: -54.8 and -44.3 ps). Those
  copies stand 136 um from the pin's buffer. They serve the 54 stall copies,
  rsp_valid and the read phase in the central region, and the line
  registers that the port register walk never pulled to the pins.
- Sign-off reads paths from read row registers to the aligner up to 19.4 ps
  short on rtl-17 where the router reads them met: its extraction gives the
  nets of weak repeaters that repair left there about 11% more capacitance.
- The port register walk follows four cells from a pin, and repair's
  inverter pairs hid the registers of 73 response ports (rsp_valid among
  them) and 9 victim ports from it. A walk of eight cells (run rtl-16)
  pulled them, but that placement missed by more everywhere, so the walk
  stays at four cells for now.
- Sign-off has not read rtl-17 in a whole run; signoff-20 read its slack,
  signoff-19 its equivalence and gate-level simulation. The whole run
  signoff-17 read rtl-11 in 4 h 47 min.
- Global routing ends with about 440 tracks of overflow (rtl-11, rtl-16),
  and small changes to the netlist or the placement move it a great deal:
  slices of the response gate in the RTL (run rtl-14) crowded the central
  region's west edge to 148% with 23,938 tracks left. Detailed routing
  leaves no violation.
- Hold at FF is thin: +5.0 ps in the router's reading of rtl-17.
- The 56% starting outline does not route, so the fixed core holds 48%.

### Freeze figures

The RTL is not frozen. The response output gate and the read row paths
still miss, and the cleanest fix for the gate, keeping the stall copies out
of the gate that rsp_ready opens, is an RTL change; two RTL tries at slicing
the gate (runs rtl-13, rtl-14) missed by far more than the ECO. The RTL last
changed in commit a99e68f and synthesizes to 101,034 cells and 71,365.6 um2
of cells and macros (72,535.6 um2 with the taps that the floorplan counts).
At 56% starting utilization and 3:1 that gives a core of 623.1 x 207.9 um
and a die of 625.2 x 210.1 um. The flow's core is fixed at 673.4 x 224.4 um
(die 675.6 x 226.5 um), 48% of the cells and macros, and the placed
utilization is 51% (run rtl-17, 52.1% with the routed design's buffers).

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
