# Baluster-TCF

Baluster-TCF is a 16-channel timing-capture chip for a benchtop logic analyzer, in IHP SG13G2. It samples each channel at 200 MS/s on a 100 MHz source-synchronous bus, removes each channel's calibrated skew, flags pulses narrower than the programmed sample period, and stores a 64-bit record for every 5 ns instant at which some channel changes. Records wait in a 2,048-entry buffer of eight 256x64 SRAM banks and leave on an 8-bit source-synchronous bus; an SPI port reaches the registers and starts the memory BIST. The core runs at 133 MHz. The chip is one flat level, `tcf_chip`: 79 pads, the core `tcf_core` and the eight banks.

![tcf_chip, release 1.0, run r13 b](runs/r13_release_1_0.png)

**Release 1.0** is the commit on main titled "Release 1.0: sign-off and hand-off of run r13 b"; its figures come from run r13 b: a clean checkout of commit 78b0551 built from an empty `build/` at 8 threads (run r13 a), then moved to commit af306a5, which changes only the second ECO round's setup margin, so that `make signoff` redid that round and the GDS. The release commit differs from af306a5 only in documents and run records. The design is **not signed off**: the release run ended `SIGNOFF OPEN tcf_chip (not signed off): 27 passed; open: routing; not applicable: lock, frozen, rebuilt, levels, faults, record`. The only miss is the sign-off's top_layer row, which starts with 'tool:' (see below); every other group of `signoff run`, in every mode and at every corner, passes, and so do the project's own checks (`own checks: 13 passed, 0 failed`).

**Since release 1.0** main reads the kit's own Liberty views (standard cells at revision 0.1.4, pad cells and SRAM) in the flow and at every sign-off corner (plan, section Libraries and corners); on those views release 1.0's database reads -0.095 ns of setup (run r14 a). Both ECO rounds now repair against the sign-off's own parasitics, the second round runs in two passes, and two clean builds of one commit give the same final DEF and GDS (runs r15 c and d, `make compare-build`). **Release 1.1 has not been made.** The latest clean builds (r15 c and d, commit 9c7cbfa) end with one setup miss of -0.206 ns on bank 7's BIST compare, now a row of signoff/pending, and core_clk's skew at 0.597 ns against the 0.6 ns limit; the hand-off and the project's own checks were run on r15 c by hand, and the extra DRC rules were not run. The figures of the table below are release 1.0's unless a row names a later run.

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

Closed: the specification (doc/), the reference model and the self-checking top-level testbench (tb/), the RTL of every unit of the architecture (frozen, see below), the constraints of the modes `func`, `shift` and `bist` (constraints/), the flow from synthesis through scan, clock trees, routing, two ECO rounds and the GDS with seal ring and fill, built from an empty `build/` in one `make signoff` (r11 a, r13 a), the floorplan checks on the placed and final layouts, the clock skew and insertion check, the TopMetal2 spacing check, the check of signal wires above Metal5, the stricter antenna deck, the IR maps at both heavy workloads, the scan simulations of the final netlist, the pinout check, the hand-off views (`make handoff`), the integration notes (doc/integration.rst), the proofs of two mutant survivors and the Murphi models of the FIFO reset handshake and the record buffer pipeline (model/). For release 1.0, setup, hold, recovery, removal, slew, load and clock-pin slew are met in every mode at every corner on the sign-off's own parasitics.

Closed since release 1.0: the flow and the sign-off read the kit's Liberty views; mutant 30 is caught by the bench's `reset_all` run, which holds the reset sequence of its proof with `samp_clk` stopped and reads STATUS (29 of 30 mutants caught); `DROPPED` is driven past 0xFFFF by the `reset_io` run (lines and branches 100%); the hand-off SPEF's 301 drivers without parasitics are named by class (239 clock-tree dummy loads on no net, 61 pad-ring nets joined by abutment without wire, 1 unloaded buffer) and the read-back fails on any routed net left out; that unloaded buffer, a `samp_clk` row buffer whose taps had all been pruned, is no longer built; the Liberty views' input checks carry the sign-off's derates; hold at the fast corner is +0.068 ns on the sign-off's parasitics (r15 c), above the 0.05 ns aim; two clean builds give the same final DEF and GDS (r15 c and d).

Open, and why:

- Release 1.1 has not been made: the items below that name runs r14 and r15 stand between main and it.
- Setup at the slow corner on the kit's views: the clean builds r15 c and d end at -0.206 ns on one endpoint in `func` and `bist`, `expect_stage[1]` to `fail_flag[7]`, the BIST compare of bank 7 (two rows of signoff/pending). The compare reduces bank 7's 64 read bits through `nor4` and `nand4` gates that drive long wires to the BIST controller, and each pass of the second ECO round resizes them in its session while the new route of their nets takes the gain away: trial passes on run r14 c's database went from -1.345 to -0.269 and -0.220 ns (run record r14). A register stage at each bank, equal for every bank, or an ECO pass that judges the wires it creates are the candidates; neither is built.
- core_clk skew on the kit's views: 0.597 ns at the slow corner on the sign-off's parasitics in run r15 c, within the 0.6 ns limit by 3 ps. The first ECO round balanced the sinks to 0.295 ns on the sign-off's parasitics of the routed database, and its new route of every net moved the earliest sink 0.25 ns earlier. A second balance in the second round, tried on r15 c's first-round database (run r15 e), read 0.459 ns of skew but left five clock pins over 150 ps at the typical corner, two outputs over their load limit and hold at +0.037 ns, since its new leaf buffers come after the round's typical-corner list and electrical pass; it was reverted.
- The kit's extra DRC rules: the drc group with them (signoff/tcf_chip_drc.toml, its own output folder) passed on the GDS of run r11 b in 11,579 s with no marker; on release 1.0's GDS decks 1, 2, 3 and 5 had no marker and decks 0 and 4 (front-end and latch-up rules, flat on one thread, about three hours) had not ended. It has not been run on a GDS built on the kit's views. Day-to-day runs keep `extra_rules = false`, as the command allows over 10,000 cells.
- The sign-off's top_layer row (signoff/pending) starts with 'tool:': the command counts every port shape above Metal5, and the ports of this padded chip are its TopMetal2 bond pads, so all 61 signal pads count as routing on TopMetal2. `make check-top-layer` stands in for it: it reads the wires and vias of every signal net of the final database and fails on any above Metal5 (none in r13 b), and it rejects its two bad cases. Tried again under signoff 1.6d in runs r07 a to r13 b, r14 b and r15 c.
- The cause of the one divergent build, r11 a, is not known: its first ECO round routed differently from r13 a's on the same input, and 33 repeats of that round (1 to 8 threads, address randomization off, allocator fill patterns) and the clean builds r15 c and d all repeated exactly (run record r15). The round prints sums of its placement, guides and route, so that a build that differs shows where.
- The Liberty views of the hand-off cannot hold the `set_max_delay` from `spi_cs_n` to `spi_miso` of the constraints, so a view reads -6.9 ns there at the slow corner against +43.1 ns on the database (r13 b); doc/integration.rst, section Timing views, gives the bound that a user adds. The views' input checks now carry the sign-off's derates and equal the database's (run r15 c, `make handoff`).
- The final-layout ceilings of 58% utilization and 51% channel density are the highest figures that routing has met (plan, section Final layout), not limits shown to route with margin.
- The lock check applies only where the customer's locked limits lie beside the checkout, so it did not apply in the clean checkouts of r11 a, r13 a, r13 b and r15 c; it passed in the work tree (r14 b).

## RTL freeze

The RTL is frozen at commit "Read select in two halves of the band, one cycle more of read latency". From then on an RTL change needs a reason from a report, a review or a failing test. The outline that 52% utilization gives is stated in the plan, section Floorplan: die 4,435.00 x 1,319.22 um (5,850,741 um2), core box (370.08, 370.44) to (4,064.64, 948.78) um.

## Tools

The project needs the machine's sign-off command `signoff`, which is the project's sign-off: only its SIGNOFF PASS signs the design off. It also needs OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with `read_slang`, Verilator 5, Icarus Verilog, KLayout (with its `strmcmp`) and the IHP SG13G2 kit (`$PDK_ROOT/ihp-sg13g2`). `make model` needs Debian's `rumur`.

## Use

The test command is `make ci`. It runs the unit benches, the sign-off's lock, design, bench, mutants and coverage checks on RTL, the bench's count of the rules where requests meet with its bad case (`make test-meet`), the flow through global placement with its constraint, macro and supply checks, the early sign-off run on the placed database, and the floorplan and scan check with its bad cases. It ends with a line `ci: N passed, M failed`.

| Target | Does |
|---|---|
| `make unit` | unit benches of every unit in Icarus |
| `make function` | signoff lock, design, bench, mutants, coverage |
| `make synth`, `floorplan`, `place`, `cts`, `global-route`, `route`, `eco`, `eco-timing`, `gds`, `final` | the flow's stages, each redone when the content of its inputs changes; `eco` reads the sign-off's own parasitics of the routed database, and each pass of `eco-timing` those of the database before it (`signoff run --only parasitics -D layout=...`) |
| `make signoff` | from a clean checkout to GDS, then `signoff run signoff/tcf_chip.toml` with every group, then the project's own checks |
| `make timing` | worst paths of a database in every mode at both corners, one corner loaded at a time |
| `make check-floorplan`, `check-floorplan-final` | floorplan and scan targets on the placed or final database |
| `make check-clocks` | skew and insertion delay from the pad, per domain, mode and corner, on the sign-off's parasitics of each corner |
| `make compare-build OTHER=DIR`, `test-compare-build` | the final DEF and GDS of another build folder against this one's, and the moved cell and unfilled GDS it must reject |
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
