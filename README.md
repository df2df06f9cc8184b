# Baluster-TCF

Baluster-TCF is a 16-channel timing-capture chip for a benchtop logic analyzer, in IHP SG13G2. It samples each channel at 200 MS/s on a 100 MHz source-synchronous bus, removes each channel's calibrated skew, flags pulses narrower than the programmed sample period, and stores a 64-bit record for every 5 ns instant at which some channel changes. Records wait in a 2,048-entry buffer of eight 256x64 SRAM banks and leave on an 8-bit source-synchronous bus; an SPI port reaches the registers and starts the memory BIST. The core runs at 133 MHz. The chip is one flat level, `tcf_chip`: 79 pads, the core `tcf_core` and the eight banks.

![tcf_chip placed](runs/r03_fixed_placement.png)

The design is **not signed off**. It has been placed, and the back end (clock tree, routing, GDS) and the whole sign-off run are the open work.

## Targets and results

Figures come from the run named in the last column; runs/ holds each record. Commit: the one that adds this table.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Bench on RTL, 12 runs | all pass | 12 of 12 pass | signoff `bench` |
| Sample words accepted | 100% | 100.0% | `+test=virus` |
| Drain clocks per record | at most 8 | 8.000 | `+test=virus` |
| Records per word, virus load | at least 2 | 2.000 | `+test=virus` |
| Line and branch coverage | 90% | 99.6% lines, 99.0% branches | signoff `coverage` |
| Mutants caught | 85% of 30, 70% of 20 | 86.7%, 80.0% | signoff `mutants` |
| Planned size | 29,000 cells (estimate) | 13,761 cells without ABC buffers at DESKEW_DEPTH 48 | r01 |
| Utilization | 52% | 52.4% | r03 |
| Setup, slow corner, every mode | 0 ns | open: placed and not yet routed | r03 |
| Hold, slow and fast corners | 0 ns | open | not run |
| Clock skew per domain | 0.6 ns | open | not run |
| Insertion delay from the pad | 3.5 ns | open | not run |
| Static IR drop per rail at the virus power | 1.6% | open | not run |
| DRC and LVS | clean | open | not run |
| Memory BIST on the final netlist | passes every bank | passes on RTL | `+test=bist` |

## What is closed and what is open

Closed: the specification (doc/), the reference model and the self-checking top-level testbench (tb/), the RTL of every unit of the architecture, the constraints of the modes `func`, `shift` and `bist` (constraints/), the flow through placement with scan flops and five stitched chains, the floorplan and scan check, and the Murphi models of the FIFO reset handshake and the record buffer pipeline (model/).

Open, in the order of the work: the clock trees, routing, GDS with seal ring and fill, the whole `signoff run` in every mode, the IR maps, and RTL freeze. The design review's planned checks are listed in doc/design_review.rst.

## Tools

The project needs the machine's sign-off command `signoff`, which is the project's sign-off: only its SIGNOFF PASS signs the design off. It also needs OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with `read_slang`, Verilator 5, Icarus Verilog, KLayout and the IHP SG13G2 kit (`$PDK_ROOT/ihp-sg13g2`). `make model` needs Debian's `rumur`.

## Use

The test command is `make ci`. It runs the unit benches, the sign-off's lock, design, bench, mutants and coverage checks on RTL, the flow through global placement with its constraint, macro and supply checks, the early sign-off run on the placed database, and the floorplan and scan check with its bad cases. It ends with a line `ci: N passed, M failed`.

| Target | Does |
|---|---|
| `make unit` | unit benches of every unit in Icarus |
| `make function` | signoff lock, design, bench, mutants, coverage |
| `make synth`, `floorplan`, `place` | the flow's stages, each redone when the content of its inputs changes |
| `make check-floorplan` | floorplan and scan targets on the placed database |
| `make early` | `signoff run --early` on the placed database |
| `make picture` | layout picture of a database for the run records |
| `make model` | the Murphi models, outside CI |

`build/` is the work area; nothing in it is committed.

## Layout of the repository

| Folder | Holds |
|---|---|
| rtl/ | Verilog, one module per file |
| tb/ | reference model and top-level testbench |
| tests/unit/, tests/scan/ | unit benches; scan shift, capture and four-state netlist simulations |
| tests/cases/ | bad inputs that the project's own checks must reject |
| constraints/ | SDC by mode |
| flow/ | flow settings by stage and the Tcl scripts of each stage |
| signoff/ | sign-off configuration and the locked limits |
| model/ | Murphi models |
| doc/ | the plan, interface, registers, pinout, integration notes and design review |
| runs/ | the table of runs and their records |
