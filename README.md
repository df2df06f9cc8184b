# Baluster-TCF

Baluster-TCF is a 16-channel timing-capture chip for a benchtop logic analyzer, in IHP SG13G2. It samples each channel at 200 MS/s on a 100 MHz source-synchronous bus, removes each channel's calibrated skew, flags pulses narrower than the programmed sample period, and stores a 64-bit record for every 5 ns instant at which some channel changes. Records wait in a 2,048-entry buffer of eight 256x64 SRAM banks and leave on an 8-bit source-synchronous bus; an SPI port reaches the registers and starts the memory BIST. The core runs at 133 MHz. The chip is one flat level, `tcf_chip`: 79 pads, the core `tcf_core` and the eight banks.

![tcf_chip, release 1.0, run r13 b](runs/r13_release_1_0.png)

**Release 1.0** is the commit on main titled "Release 1.0: sign-off and hand-off of run r13 b"; its figures come from run r13 b: a clean checkout of commit 78b0551 built from an empty `build/` at 8 threads (run r13 a), then moved to commit af306a5, which changes only the second ECO round's setup margin, so that `make signoff` redid that round and the GDS. The release commit differs from af306a5 only in documents and run records. The design is **not signed off**: the release run ended `SIGNOFF OPEN tcf_chip (not signed off): 27 passed; open: routing; not applicable: lock, frozen, rebuilt, levels, faults, record`. The only miss is the sign-off's top_layer row, which starts with 'tool:' (see below); every other group of `signoff run`, in every mode and at every corner, passes, and so do the project's own checks (`own checks: 13 passed, 0 failed`).

## Targets and results

Figures come from run r13 b unless the last column names another run; runs/ holds each record.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Bench on RTL, 12 runs | all pass | 12 of 12 pass | signoff `bench` |
| Rules where requests meet, one directed test a row | every row | 20 of 20 rows driven to their outcome | r12 a, bench `MEET` lines |
| Bench on the synthesized and final netlists | all pass | 24 of 24 pass | signoff `gatesim` |
| Sample words accepted | 100% | 100.0% | `+test=virus` |
| Drain clocks per record | at most 8 | 8.000 | `+test=virus` |
| Records per word, virus load | at least 2 | 2.000 | `+test=virus` |
| Line and branch coverage | 90% | 99.6% lines, 99.5% branches | signoff `coverage` |
| Mutants caught | 26 of 30, 14 of 20 | 28 of 30, 19 of 20; survivors 2 and 107 proved unobservable (`make proofs`), 30 open | signoff `mutants`, r12 a |
| Planned size | about 15,000 cells, corrected after the first synthesis (r01) from an estimate of 29,000; ceiling 30,000 | 14,098 cells | signoff `size` |
| Die area, outline fixed at RTL freeze | 4,435.00 x 1,319.22 um (5,850,741 um2) | 5,850,741 um2 | signoff `goals` |
| Utilization at placement | 52% | 52.9% | frozen RTL, floorplan check |
| Utilization and SRAM channel density, final layout | at most 58% and 51% (plan, section Final layout) | 57.6%, 50.5% | `make check-floorplan-final` |
| Setup, slow corner, func and bist | 0 ns | +0.113 ns | signoff `slack` |
| Setup, shift | 0 ns | met | signoff `slack` |
| Hold, every mode | 0 ns | +0.025 ns at the fast corner, +0.123 ns at the slow | signoff `slack` |
| Recovery and removal | 0 ns | met (recovery +2.805 ns at the slow corner) | signoff `slack` |
| Slew, load and fanout | the kit's limits | met | signoff `electrical` |
| Clock-pin slew at the typical corner | 150 ps | met on all 4,025 pins | signoff `clocks` |
| Clock skew per domain | 0.6 ns | core_clk 0.563 ns at the slow corner (0.361 at the fast), samp_clk 0.467, spi_sclk 0.281 | `make check-clocks` |
| Insertion delay from the pad | 3.5 ns | 3.152 ns (core_clk, slow corner) | `make check-clocks` |
| Static IR drop per rail at the virus power | 1.6% (2% at 1.25 times the virus power) | 0.127% VDD, 0.142% VSS at 28.30 mW in the core and banks (0.159% and 0.178% at 1.25 times that power) | signoff `ir` |
| Static IR drop at the higher of the two heavy workloads | 1.6% | 0.256% VDD, 0.298% VSS at 39.60 mW (`virus_data`) | `make ir-map` |
| TopMetal2 spacing (TM2.bR) | none under 5 um | none | `make check-tm2` |
| Signal wires above Metal5 | none | none (stands in for the sign-off's top_layer row) | `make check-top-layer` |
| LVS | clean | 26 of 26 | signoff `lvs` |
| DRC, the kit's main and density decks | clean | clean (935 Pad.fR markers where a bond pad meets its I/O cell, which the tool notes and does not count) | signoff `drc` |
| DRC, the kit's extra rules | clean | the drc group with every extra deck passes on the GDS of run r11 b, built by the same flow (11,579 s, no marker); on the release GDS decks 1, 2, 3 and 5 have no marker and decks 0 and 4 had not ended at this commit (open) | r11 b and r13 b, `signoff run signoff/tcf_chip_drc.toml --only drc` |
| Antenna, the kit's deck and the stricter one | clean | clean; no marker in the 31 rules of the stricter deck | signoff `antenna`, `make antenna-strict` |
| Router's checker, opens, shorts | none | none | signoff `routing` |
| Scan chains, shift, capture and four-state on the final netlist | pass | shift 25 of 25, capture 16 of 16, capture with reset 32 of 32, reset glitch 1,092 of 1,092, four-state 11 of 11; the broken chain, the unreset flop and the glitching reset mux are rejected | `make scan-final` |
| Memory BIST on the final netlist | passes every bank | passes (`+test=bist` in gatesim) | signoff `gatesim` |
| Pinout against the pad ring | every pad | 79 of 79 pads match doc/pinout.rst | `make check-pinout` |
| Hand-off views read back | every view | every view read back (GDS, LEF, Liberty of three corners, two netlists, SPEF of three corners, SDC of three modes); the Liberty views' port errors are listed below | `make handoff` |

## What is closed and what is open

Closed: the specification (doc/), the reference model and the self-checking top-level testbench (tb/), the RTL of every unit of the architecture (frozen, see below), the constraints of the modes `func`, `shift` and `bist` (constraints/), the flow from synthesis through scan, clock trees, routing, two ECO rounds and the GDS with seal ring and fill, built from an empty `build/` in one `make signoff` (r11 a, r13 a), the floorplan checks on the placed and final layouts, the clock skew and insertion check, the TopMetal2 spacing check, the check of signal wires above Metal5, the stricter antenna deck, the IR maps at both heavy workloads, the scan simulations of the final netlist, the pinout check, the hand-off views (`make handoff`), the integration notes (doc/integration.rst), the proofs of two mutant survivors and the Murphi models of the FIFO reset handshake and the record buffer pipeline (model/). Setup, hold, recovery, removal, slew, load and clock-pin slew are met in every mode at every corner on the sign-off's own parasitics.

Open, and why:

- The sign-off's top_layer row (signoff/pending) starts with 'tool:': the command counts every port shape above Metal5, and the ports of this padded chip are its TopMetal2 bond pads, so all 61 signal pads count as routing on TopMetal2. `make check-top-layer` stands in for it: it reads the wires and vias of every signal net of the final database and fails on any above Metal5 (none in r13 b), and it rejects its two bad cases. Tried again under signoff 1.6d in runs r07 a, r08 a, r09 a, r11 a, r13 a and r13 b.
- The kit's extra DRC rules: the drc group with them (signoff/tcf_chip_drc.toml, its own output folder) passed on the GDS of run r11 b, built by the same flow, in 11,579 s with no marker. On the release GDS itself decks 1, 2, 3 and 5 ended with no marker, and decks 0 and 4 (front-end and latch-up rules, flat on one thread) had not ended when this commit was made; since the two builds differ from the first ECO round on, that run stays open. Day-to-day runs keep `extra_rules = false`, as the command allows over 10,000 cells.
- Mutant 30 (the sample FIFO's write acknowledge without reset) survives. Its proof (`make proofs`) shows it visible at the capture unit's ports after a legal sequence of resets: the sample link opens while the original's is still shut. At the chip's pins only `STATUS.sample_link_up` could show it, within that window, and no test of the bench catches it (run record r12).
- The saturation of `DROPPED` at 0xFFFF is not reached by the bench (two lines and one branch of tcf_drain).
- Hold at the fast corner is +0.025 ns on the sign-off's parasitics, under the 0.05 ns that the ECO rounds aim at in their own sessions.
- Timing against the kit's own Liberty files (revision 0.1.4 in its `libs.ref`) rather than the flow's (0.1.3), which the sign-off reads: run r10 a read a worst setup slack of -0.167 ns on the r09 a layout with the 0.1.4 files; not closed at that revision.
- The Liberty views of the hand-off model the ports only: the port-level `set_max_delay` from `spi_cs_n` to `spi_miso` of the constraints is not in them (the Liberty view reads -6.9 ns there at the slow corner against +43.1 ns on the database), and their input checks carry no derates (run record r13, section Hand-off views).
- Two clean builds of one commit are not the same layout: placement, clock trees and routing match, but the first ECO round's incremental detailed route diverges at track assignment at 8 threads (run record r11), so r11 a and r13 a, and their figures, differ.
- The SPEF of the hand-off reads 301 of 24,259 drivers without parasitics; which drivers they are was not examined.
- The final-layout ceilings of 58% utilization and 51% channel density are the highest figures that routing has met (plan, section Final layout), not limits shown to route with margin.
- The lock check applies only where the customer's locked limits lie beside the checkout, so it did not apply in the clean checkouts of r11 a, r13 a and r13 b; it passed in the work tree (r12 a).

## RTL freeze

The RTL is frozen at commit "Read select in two halves of the band, one cycle more of read latency". From then on an RTL change needs a reason from a report, a review or a failing test. The outline that 52% utilization gives is stated in the plan, section Floorplan: die 4,435.00 x 1,319.22 um (5,850,741 um2), core box (370.08, 370.44) to (4,064.64, 948.78) um.

## Tools

The project needs the machine's sign-off command `signoff`, which is the project's sign-off: only its SIGNOFF PASS signs the design off. It also needs OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with `read_slang`, Verilator 5, Icarus Verilog, KLayout and the IHP SG13G2 kit (`$PDK_ROOT/ihp-sg13g2`). `make model` needs Debian's `rumur`.

## Use

The test command is `make ci`. It runs the unit benches, the sign-off's lock, design, bench, mutants and coverage checks on RTL, the bench's count of the rules where requests meet with its bad case (`make test-meet`), the flow through global placement with its constraint, macro and supply checks, the early sign-off run on the placed database, and the floorplan and scan check with its bad cases. It ends with a line `ci: N passed, M failed`.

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

runs/signoff.csv is written by `signoff run signoff/tcf_chip.toml --record` (last in run r13 b) and committed as the sign-off wrote it; its `record` check holds each later run's main figures to it. After a change that moves them, run with `--record` again and commit the file.

## Layout of the repository

| Folder | Holds |
|---|---|
| rtl/ | Verilog, one module per file |
| tb/ | reference model and top-level testbench |
| tests/unit/, tests/scan/, tests/power/ | unit benches; scan shift, capture and four-state netlist simulations; netlist activity for the IR maps |
| tests/formal/ | proof harnesses of the mutants that no port shows (`make proofs`) |
| tests/bench/ | the bad case of the bench's count of the rules where requests meet (`make test-meet`) |
| tests/cases/ | bad inputs that the project's own checks must reject |
| constraints/ | SDC by mode |
| flow/ | flow settings by stage and the Tcl scripts of each stage |
| signoff/ | sign-off configuration, the locked limits and the pending list |
| model/ | Murphi models |
| doc/ | the plan, interface, registers, pinout, integration notes and design review |
| runs/ | the table of runs and their records |
