# llc_subbank: compressed LLC data sub-bank

`llc_subbank` is one data sub-bank of a last-level-cache slice. It stores
compressed 64-byte lines in 46 SRAM macros (36 `fakeram_256x128`, 10
`fakeram_256x64`), returns one read hit per cycle in ten cycles and takes one
fill every two cycles at 1.41 GHz in ASAP7. It is built flat and placed 512
times on the chip with one outline and pin order. The specification is in
[doc/specification.rst](doc/specification.rst), the ports and registers in
[doc/interface.rst](doc/interface.rst).

![Routed layout, run eco-4](runs/layout_route.png)

The picture shows run eco-4 after detailed routing and the timing ECO, with
the M8 and M9 supply mesh left out: bank 0 macros along the north edge, bank
1 along the south edge, the central region between the two halves and the
spine between the tiers, with the M7 straps and routing over all. The design
is **not signed off**. The first sign-off run to report on nearly every
check (signoff-9, on eco-3) passed every check of the RTL, the netlists and
the layout's construction, drc, lvs, clocks and the constraint checks, and
failed setup at the input pins (-16.9 ps), hold at four scan inputs
(-0.78 ps) and the port buffer at req_valid; the kernel ended it before ir
and routing. eco-4 carries the answers to the rest: a power grid for the
macros' active power, a buffer at every port, and timing read at the Liberty
tables' delays from the clock trees on. Setup still misses at the clock
gates that req_valid and rsp_ready open and at the request inputs: sign-off
reads eco-4 at -35.7 ps with 356 ends short (TNS -1.53 ns) against -16.9 ps
and 180 ends on eco-3, since the request inputs now carry their buffers and
the hold that the fast corner asks; the fix is in the RTL. The misses are
listed in [signoff/pending](signoff/pending).

## Targets and results

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Hit latency, request pin to response pin | 10 cycles, constant | 10, every uncontended hit | testbench `workload` |
| Hit interval | 1 cycle | 1.000 | testbench `workload` |
| Non-evicting fill interval | 2 cycles | 1.996 | testbench `workload` |
| Words coded per cycle | 4 to 16 | 16 | testbench `workload` |
| Setup slack at 709 ps, SS, 5% OCV, 21 ps uncertainty | 0 | -29.47 ps at the response output gate's enable, -16.7 and -13.7 ps at the request entry gates, up to -11.0 ps at request data inputs and -10.5 ps at response outputs, TNS -0.22 ns, on the router's extraction at the Liberty tables' delays; every path inside the block meets | eco-4, d6b38aa |
| Setup slack, sign-off's reading | 0 | eco-3: -16.9 ps at the response output gate's enable and -0.2 to -15.0 ps at 179 request entry inputs, TNS -0.91 ns; every path inside the block meets. eco-4: -35.7 ps at the response output gate's enable, -23.4 and -20.4 ps at the request entry gates and to -16.8 ps at 353 request inputs, TNS -1.53 ns, from signoff-13's func SS report | signoff-9; signoff-13 |
| Hold slack at FF | 0 | eco-4: +0.83 ps on the router's extraction, +1.4 ps in sign-off's func FF report (shift not read); eco-3: sign-off read 0.78 ps short at four scan inputs of the response output registers | eco-4; signoff-13; signoff-9 |
| Port registers from the mean clock arrival | within 30 ps | eco-4: request +8.5 to +31.4 ps, response +25.7 to +45.3 ps, victim -8.8 to +4.9 ps at SS; sign-off's clocks check passed on eco-3 | `make layout-figures` on eco-4; signoff-9 |
| Synthesized cells | about 80,000, at most about 110,000 on this machine | 100,911 | d169eb7 onwards |
| Outline | 3:1, 56% starting utilization | 56% does not route; core 673.4 x 224.4 um sized for 48%, 52% after routing | route-2, eco-4 |
| SLVT share | at most 32% of cells | 30.4% of 147,404 logic cells | `make layout-figures` on eco-4 |
| Signal layers | M1 to M7, M8 and M9 for power | M2 to M7 routed, pins on M1 | eco-4 |
| Static IR drop | 3% per rail | eco-4: VDD 2.29% (16.0 mV), VSS 2.52% (17.6 mV), ir passes; eco-3: 13.98% on VDD, 14.67% on VSS | signoff-15 on eco-4; signoff-8 on eco-3 |
| Mutants caught | 85% of 30 over all modules, 70% of 20 in control logic | check passed, four survivors listed (26 of 30, 20 of 20 in signoff-5) | signoff-9; `make check` at 4477d54 |
| Line and branch coverage | 90% | check passed, one exclusion (counter saturation arm) | signoff-9; `make check` at 4477d54 |
| Design rules (kit's deck) | no class beyond a stock block's | passed on eco-3's 313 windows; not run on eco-4 | signoff-9 |
| Sign-off | SIGNOFF PASS | no run reached a verdict on every check; on eco-3 slack and electrical fail and every other check that reported passes (ir and routing did not report); on eco-4 size, equiv, gatesim, grid, placement, power, crossings, lvs and ir pass, and slack fails in the func SS report | signoff-9, signoff-13 |

The passes to GDS are recorded in
[runs/routing_passes.rst](runs/routing_passes.rst), the timing ECO in
[runs/timing_eco.rst](runs/timing_eco.rst), the clock tree and repair margin
runs in [runs/clock_trees.rst](runs/clock_trees.rst), the congestion study in
[runs/congestion.rst](runs/congestion.rst), the sign-off runs in
[runs/signoff_first.rst](runs/signoff_first.rst),
[runs/signoff_second.rst](runs/signoff_second.rst),
[runs/signoff_third.rst](runs/signoff_third.rst) and
[runs/signoff_fourth.rst](runs/signoff_fourth.rst), the power grid in
[runs/power_grid.rst](runs/power_grid.rst), and
[runs/runs.rst](runs/runs.rst) has the table of all runs.

## What is closed and what is open

Closed: the specification and interface, the design review table, the
full-size RTL with all 46 macros, the reference model and self-checking
testbench (twelve runs, with the mutant check and coverage in CI), the Murphi
models, synthesis under the machine's capacity, the floorplan and a supply
grid for the macros' active power (its drop reads 2.52% at worst on eco-4;
the kit's rule deck has read the earlier grid, not this one), a buffer at
every signal port, scan insertion with 16 chains, clock
trees with useful skew for both clocks and the AXI tree brought to the core
tree's mean arrival, global and detailed routing without violations, a
scripted timing ECO on the routed database, every bus stage of the bus plan
within its cycle, three-stage reset synchronizers that sign-off's crossing
check accepts, the final DEF, netlist and GDS, and the project's own scan
shift, four-state reset and layout figure checks, which pass on the final
netlist and layout. Every path inside the block meets setup in sign-off's
readings of eco-3 and eco-4. signoff-9 passed every check of eco-3 that
reported apart from slack and the req_valid buffer, and signoff-13 passed
size, equiv, gatesim, grid, placement, power, crossings and lvs on eco-4.

Open, each listed in [signoff/pending](signoff/pending):

- Setup misses at the clock gates that input pins open, and on some port
  paths. req_valid opens the two request entry gates and rsp_ready the
  response output gate in the same cycle, so the pin's 249 ps less the
  gate's lead on its registers and its setup leave too little: -29.5 ps at
  the response gate and -16.7 ps at the entry gates in the router's reading
  of eco-4, -35.7 and -23.4 ps in sign-off's, where 353 request inputs miss
  too (to -16.8 ps, TNS -1.53 ns in all). Splitting the gates in the flow did
  not serve; the fix is in the RTL (see the freeze figures). Sign-off reads
  the input pins about 6 ps below the router on eco-4, 15 ps on eco-3.
- The ECO's move of the response gate towards rsp_ready puts the response
  registers up to 45 ps after the mean arrival on eco-4, over DR-9's 30 ps.
- No sign-off run reached a verdict on every check. A whole run takes over
  four and a half hours here and its process grows to 15 to 23 GB; signoff-9
  lost ir and routing, and signoff-12 all but its first checks, to the
  kernel's memory limit while a second run ran beside them.
- Hold at FF is thin: sign-off read eco-3 0.78 ps short at four scan
  inputs; eco-4 meets in func mode by 1.4 ps, and its shift mode was not
  read.
- Sign-off has not read eco-4's electrical check, which failed eco-3 for
  req_valid's missing buffer; every port of eco-4 has one in a count on its
  database.
- The kit's design rule deck has not been run on eco-4, whose grid adds M7,
  M8 and M9 straps and vias; it passed on eco-3.
- The 56% starting outline does not route, so the core is sized for 48%.

### Freeze figures

The runs call for one more change to the RTL, so it is not frozen: the
request entries and the response output registers must not wait for
req_valid and rsp_ready at their clock gates. The entries can be clocked
whenever ready is high and the entry is the write target, with req_valid
toggling only the entry's phase, and the response registers can hold on
rsp_ready in their data path, behind a gate that internal state opens. The RTL last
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
checkout of commit 4477d54 in 2,318 s.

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
