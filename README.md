# Baluster-TCF

Baluster-TCF is a 16-channel timing-capture chip for a benchtop logic analyzer, in IHP SG13G2. It samples each channel at 200 MS/s on a 100 MHz source-synchronous bus, removes each channel's calibrated skew, flags pulses narrower than the programmed sample period, and stores a 64-bit record for every 5 ns instant at which some channel changes. Records wait in a 2,048-entry buffer of eight 256x64 SRAM banks and leave on an 8-bit source-synchronous bus; an SPI port reaches the registers and starts the memory BIST. The core runs at 133 MHz. The chip is one flat level, `tcf_chip`: 79 pads, the core `tcf_core` and the eight banks.

![tcf_chip routed](runs/r09_eco_driver_sizing.png)

The design is **not signed off**. It has been taken through routing, two ECO rounds, GDS with seal ring and fill, and the whole `signoff run` in every mode, `drc` included. Setup, hold, recovery and removal are met in every mode at every corner. The last whole run (r09 a) ended `SIGNOFF OPEN tcf_chip (not signed off): 27 passed; open: routing, clocks, electrical`, every miss on the pending list. RTL freeze is declared below. The figures come from commit "Second ECO round grows the drivers of slew and load misses" (run r09 a).

## Targets and results

Figures come from the run named in the last column; runs/ holds each record.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Bench on RTL, 12 runs | all pass | 12 of 12 pass | r09 a, signoff `bench` |
| Bench on the synthesized and final netlists | all pass | 24 of 24 pass | r09 a, signoff `gatesim` |
| Sample words accepted | 100% | 100.0% | `+test=virus` |
| Drain clocks per record | at most 8 | 8.000 | `+test=virus` |
| Records per word, virus load | at least 2 | 2.000 | `+test=virus` |
| Line and branch coverage | 90% | 99.6% lines, 99.5% branches | signoff `coverage` |
| Mutants caught | 26 of 30, 14 of 20 | 28 of 30, 18 of 20 | signoff `mutants` |
| Planned size | about 15,000 cells, corrected after the first synthesis (r01) from an estimate of 29,000; ceiling 30,000 | 14,098 cells | r09 a, signoff `size` |
| Die area, outline fixed at RTL freeze | 4,435.00 x 1,319.22 um (5,850,741 um2) | 5,850,741 um2 | r09 a, signoff `size` |
| Utilization at placement | 52% | 52.9% | frozen RTL, floorplan check |
| Setup, slow corner, func and bist | 0 ns | +0.008 ns | r09 a, signoff `slack` |
| Setup, shift | 0 ns | met | r09 a |
| Hold, slow and fast corners, every mode | 0 ns | +0.044 ns at the fast corner, +0.125 ns at the slow | r09 a, signoff `slack` |
| Recovery and removal | 0 ns | met (recovery +2.686 ns at the slow corner) | r09 a |
| Clock skew per domain | 0.6 ns | core_clk 0.533 ns at slow, samp_clk 0.420, spi_sclk 0.284 | r09 a, `make check-clocks` |
| Insertion delay from the pad | 3.5 ns | 3.146 ns | r09 a, `make check-clocks` |
| Clock-pin slew at the typical corner | 150 ps | 153.6 ps on 2 of 4,025 pins (open) | r09 a, signoff `clocks` |
| Static IR drop per rail at the virus power | 1.6% | 0.127% VDD, 0.142% VSS at 28.29 mW in the core and banks | r09 a, signoff `ir` |
| Static IR drop at the higher of the two heavy workloads | 1.6% | 0.256% VDD, 0.298% VSS at 39.58 mW (`virus_data`) | r09 a, `make ir-map` |
| TopMetal2 spacing (TM2.bR) | none under 5 um | none | r09 a, `make check-tm2` |
| LVS | clean | 26 of 26 | r09 a, signoff `lvs` |
| DRC, the kit's main and density decks | clean | clean (935 Pad.fR markers where a bond pad meets its I/O cell, which the tool notes and does not count) | r09 a, signoff `drc` |
| DRC, the kit's extra rules | clean | not run in sign-off (`extra_rules = false`, as at a release over 10,000 cells); on the r06 GDS (a drc run of 10,726 s with them): Slt.c 9 on the pad straps (since laid as fingers of at most 25 um, not checked again), every other extra rule clean | r06, `signoff run --only drc` (open) |
| Router's checker, opens, shorts | none | none | r09 a, signoff `routing` |
| Scan chains, shift, capture and four-state on the final netlist | pass | shift 25 of 25, capture 16 of 16, capture with reset 32 of 32, four-state 11 of 11 | r09 a, `make scan-final` |
| Memory BIST on the final netlist | passes every bank | passes (`+test=bist` in gatesim) | r09 a |

## What is closed and what is open

Closed: the specification (doc/), the reference model and the self-checking top-level testbench (tb/), the RTL of every unit of the architecture (frozen, see below), the constraints of the modes `func`, `shift` and `bist` (constraints/), the flow from synthesis through scan, the clock trees, global and detailed routing, two ECO rounds and the GDS with seal ring and fill, the floorplan and scan check, the clock skew and insertion check, the TopMetal2 spacing check, the IR maps at both heavy workloads, the scan simulations of the final netlist, and the Murphi models of the FIFO reset handshake and the record buffer pipeline (model/). The whole `signoff run` has completed on the routed GDS in every mode, `drc` included (r07 a, r08 a, r09 a), and setup, hold, recovery and removal are closed (r08 a, r09 a).

Open, each with its figure in signoff/pending: 2 slew pins at the slow corner behind an `o21ai_1` that the kit has in no larger size, clock-pin slew on 2 pins at the typical corner (153.6 ps), and utilization and SRAM channel density on the final layout against the placement targets. The kit's extra DRC rules are left out of sign-off, since with them the drc group took 10,726 s on this die (r06 GDS, where only Slt.c on the pad straps failed); they have not been run on the final GDS, and this is open too. The sign-off counts the pads' own TopMetal2 pins onto their bond pads, which are the ports' pins, as signal routing above Metal5; that row starts with 'tool:' (tried again under signoff 1.6d), and the router's layer range of Metal2 to Metal5, which the floorplan check holds, stands in for it. The logic band is not yet spread one slice per channel as the plan lays it out. Four mutants survive (see runs/r06_first_full_pass.rst).

## RTL freeze

The RTL is frozen at commit "Read select in two halves of the band, one cycle more of read latency". From then on an RTL change needs a reason from a report, a review or a failing test. The outline that 52% utilization gives is stated in the plan, section Floorplan: die 4,435.00 x 1,319.22 um (5,850,741 um2), core box (370.08, 370.44) to (4,064.64, 948.78) um.

## Tools

The project needs the machine's sign-off command `signoff`, which is the project's sign-off: only its SIGNOFF PASS signs the design off. It also needs OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with `read_slang`, Verilator 5, Icarus Verilog, KLayout and the IHP SG13G2 kit (`$PDK_ROOT/ihp-sg13g2`). `make model` needs Debian's `rumur`.

## Use

The test command is `make ci`. It runs the unit benches, the sign-off's lock, design, bench, mutants and coverage checks on RTL, the flow through global placement with its constraint, macro and supply checks, the early sign-off run on the placed database, and the floorplan and scan check with its bad cases. It ends with a line `ci: N passed, M failed`.

| Target | Does |
|---|---|
| `make unit` | unit benches of every unit in Icarus |
| `make function` | signoff lock, design, bench, mutants, coverage |
| `make synth`, `floorplan`, `place`, `cts`, `global-route`, `route`, `eco`, `eco-timing`, `gds`, `final` | the flow's stages, each redone when the content of its inputs changes; `eco-timing` reads the sign-off's own parasitics of the first ECO round's database (`signoff run --only parasitics -D layout=eco`) |
| `make signoff` | from a clean checkout to GDS, then `signoff run signoff/tcf_chip.toml` with every group, then the project's own checks |
| `make timing` | worst paths of a database in every mode at both corners, one corner loaded at a time |
| `make check-floorplan`, `check-floorplan-final` | floorplan and scan targets on the placed or final database |
| `make check-clocks` | skew and insertion delay from the pad, per domain, mode and corner |
| `make check-tm2`, `test-check-tm2` | TopMetal2 spacing as the kit's TM2.bR, and the case it must reject |
| `make scan-final` | scan shift, capture and four-state simulations of the final netlist |
| `make ir-map`, `test-ir-map` | IR maps per rail at both heavy workloads, and the case that must fail |
| `make check-top-layer`, `test-check-top-layer` | signal wires above Metal5 on the final database, and the case it must reject; stands in for the sign-off's top_layer row |
| `make antenna-strict`, `test-antenna-report` | the kit's antenna deck made stricter on the final GDS, and the report it must fail |
| `make check-pinout`, `test-check-pinout` | doc/pinout.rst against the pad ring of the final database, and the swapped table it must reject |
| `make integration-figures` | the windows, resets, power and IR figures of doc/integration.rst from a final database and the sign-off's SPEF |
| `make band-figures` | the logic band's figures of run record r10 from a final database |
| `make handoff` | GDS with seal ring and fill, abstract LEF, Liberty per corner each in a session of its own, netlists with and without physical cells, the sign-off's SPEF per corner and SDC per mode |
| `make handoff-check`, `test-handoff-check` | each hand-off view read back in a fresh session, and two bad LEF files it must reject |
| `make test-meet` | the bench's count of the rules where requests meet, seen to fail on a row left unmarked |
| `make proofs`, `test-proofs` | the proofs of the mutants that no port shows, and a visible mutant the equivalence proof must reject; outside CI |
| `make early` | `signoff run --early` on the placed database |
| `make picture` | layout picture of a database for the run records |
| `make model` | the Murphi models, outside CI |

`build/` is the work area; nothing in it is committed.

runs/signoff.csv is written by `signoff run signoff/tcf_chip.toml --record` (last in run r08 r) and committed as the sign-off wrote it; its `record` check holds each later run's main figures to it. After a change that moves them, run with `--record` again and commit the file.

## Layout of the repository

| Folder | Holds |
|---|---|
| rtl/ | Verilog, one module per file |
| tb/ | reference model and top-level testbench |
| tests/unit/, tests/scan/, tests/power/ | unit benches; scan shift, capture and four-state netlist simulations; netlist activity for the IR maps |
| tests/cases/ | bad inputs that the project's own checks must reject |
| constraints/ | SDC by mode |
| flow/ | flow settings by stage and the Tcl scripts of each stage |
| signoff/ | sign-off configuration, the locked limits and the pending list |
| model/ | Murphi models |
| doc/ | the plan, interface, registers, pinout, integration notes and design review |
| runs/ | the table of runs and their records |
