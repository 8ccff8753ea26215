# llc_subbank: compressed LLC data sub-bank

`llc_subbank` is one data sub-bank of a last-level-cache slice. It stores
compressed 64-byte lines in 46 SRAM macros (36 `fakeram_256x128`, 10
`fakeram_256x64`), returns one read hit per cycle in ten cycles and takes one
fill every two cycles at 1.41 GHz in ASAP7. It is built flat and placed 512
times on the chip with one outline and pin order. The specification is in
[doc/specification.rst](doc/specification.rst), the ports and registers in
[doc/interface.rst](doc/interface.rst).

![Placed layout, run place-6](runs/layout_place.png)

The picture shows run place-6 after detailed placement: bank 0 macros along
the north edge, bank 1 along the south edge, the central region between the
two halves, and the spine between the tiers. The design is **not signed off**:
it has been placed, not yet given a clock tree or routed.

## Targets and results

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Hit latency, request pin to response pin | 10 cycles, constant | 10, every uncontended hit | testbench `workload` |
| Hit interval | 1 cycle | 1.000 | testbench `workload` |
| Non-evicting fill interval | 2 cycles | 1.996 | testbench `workload` |
| Words coded per cycle | 4 to 16 | 16 | testbench `workload` |
| Setup slack at 709 ps, SS, 5% OCV, 21 ps uncertainty | 0 at sign-off; about -35 ps after placement | -43.4 ps after placement | place-8 |
| Hold at SS and FF | 0 | not measured (no clock tree) | none |
| Synthesized cells | about 80,000, at most about 110,000 on this machine | 116,653 | place-8 |
| Outline | 3:1 at 56% utilization | core 632.4 x 210.6 um, 60% after placement | place-8 |
| SLVT share | at most 32% of cells | 23.7% of placed cells | place-8 |
| Signal layers | M1 to M7 | M1 to M7 set for the router | place-8 |
| Static IR drop | 3% per rail | not measured | none |
| Mutants caught | 26 of 30 over all modules, 14 of 20 in control | 27 of 30, 20 of 20 | mutants-3 |
| Sign-off | SIGNOFF PASS | lock, design, bench and mutants pass; the rest not run | see below |

The picture is of run place-6, made on commit 7ef8b2e. The current figures come from run place-8, the CI check of commit 59778fd from a clean checkout. Both are recorded in [runs/session_placement.rst](runs/session_placement.rst), and [runs/runs.rst](runs/runs.rst) has the table of all runs.

## What is closed and what is open

Closed: the specification and interface, the design review table, the
full-size RTL with all 46 macros, the reference model and self-checking
testbench (twelve runs, all passing, and the mutant check passing; see
[runs/mutants.rst](runs/mutants.rst)), the Murphi models, synthesis, the floorplan, power grid,
scan insertion with 16 chains, timing-driven placement, the floorplan and scan
check, and equivalence of the placed netlist with the RTL.

Open, each listed in [signoff/pending](signoff/pending):

- Placed worst slack is -43.4 ps on the current RTL against the aim of about
  -35 ps; runs of equal function have spread over 45 ps. The worst paths are
  the compressor's dictionary match and pair offsets and the issue flags into
  the macro write enables.
- The synthesized netlist has 116,653 cells, 6% over the machine's sign-off
  capacity. The allocator is more than twice its planned size; only
  `WORDS_PER_CYCLE` = 16 is built.
- Clock trees, routing, GDS, the whole sign-off run, coverage and the scan
  shift simulation are not done.

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog RTL, one module a file |
| `tb/` | reference model, top-level testbench, SRAM and clock-gate simulation models, unit benches |
| `model/` | Murphi models of the messages and of the read-modify-write pipeline |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | floorplan, power grid, pins, scan and placement scripts |
| `tools/` | everything that names the team's synthesis, layout and equivalence tools; see [tools/README.rst](tools/README.rst) |
| `scripts/` | test command, floorplan and scan check, layout picture |
| `signoff/` | sign-off configuration, the specification's limits, open items |
| `doc/` | specification, interface, design review, bus plan, model results |
| `runs/` | table of runs and a record of each run that decided something |

## Building and testing

The test command, which CI runs, is

    make check

It runs `signoff run signoff/llc_subbank.toml --only lock,design,bench,mutants`, the
flow at full size through placement, `signoff run --early` on the placed DEF,
the floorplan and scan check with its self-test, and the equivalence proof of
the placed netlist against the RTL. It took 1,189 s in run place-8. Other targets:
`make bench` (the twelve testbench runs), `make model` (the Murphi models,
outside CI), `make synth`, `make floorplan`, `make place`, `make picture`.

The project needs these installed tools: the `signoff` command, which is the
project's sign-off and which the project does not wrap or copy; Verilator;
OpenROAD-flow-scripts with the ASAP7 platform (`FLOW_HOME`); and the synthesis,
layout and equivalence tools named in [tools/README.rst](tools/README.rst).
`build/` holds every generated file and is never committed.
