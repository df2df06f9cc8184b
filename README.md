# Baluster-TCF

Baluster-TCF is a 16-channel timing-capture chip for a benchtop logic analyzer, in IHP SG13G2. It samples each channel at 200 MS/s on a 100 MHz source-synchronous bus, removes each channel's calibrated skew, flags pulses narrower than the programmed sample period, and stores a 64-bit record for every 5 ns instant at which some channel changes. Records wait in a 2,048-entry buffer of eight 256x64 SRAM banks and leave on an 8-bit source-synchronous bus; an SPI port reaches the registers and starts the memory BIST. The core runs at 133 MHz. The chip is one flat level, `tcf_chip`: 79 pads, the core `tcf_core` and the eight banks.

![tcf_chip, run r19 a, the antenna ECO's layout, the same as run r18 d's](runs/r19_reset_spread.png)

**Release 1.2 is not made**, and the design is **not signed off**. Its candidate is the commit "Release 1.2 candidate: runs r18 a to d" (run record runs/r18_release_1_2.rst). Main has since corrected or completed six statements of the interface and the integration notes and added the bound on the reset assertion at the FIFO partner synchronizers, with its own check, `make check-reset-spread` (plan, section Crossings). Run r19 a (runs/r19_reset_spread.rst) rebuilt the candidate's layout exactly from an empty `build/` at 8 threads, the same final and ECO DEF as run r18 d, so the layout did not change, and `make signoff` judged it again (the clean clone of run r19 b gave the same layout and, without the locked limits beside it, the same verdicts with lock not applicable):

    SIGNOFF FAIL tcf_chip (not signed off): 28 passed; failed: record; open: routing; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF OPEN tcf_chip (not signed off): 30 passed; open: routing; not applicable: rebuilt, levels, faults

The first line is the base's configuration (signoff/tcf_chip.toml), the second the antenna ECO's (signoff/tcf_chip_eco.toml), whose layout is the one released. The ECO is open only on the sign-off's top_layer row, whose reason starts with 'tool:', and its frozen check and its own targets pass. The base fails only its record item, which holds it to the figures that the ECO's run recorded in runs/signoff.csv: the ECO's diodes add 4 excepted endpoints (see below). The project's own checks on the ECO's layout pass, 15 of 15 in run r19 a, the stricter antenna deck (no marker) and the reset spread (worst margin 6.285 ns) among them. The drc group with the kit's extra rules has not been run on the ECO's GDS (it takes over four hours), and release 1.2 is written only after it passes.

Release 1.2's candidate changes release 1.1 in three ways. The ECO rounds order their cells and nets by name, not by their Tcl handles, whose order followed the heap: that was the cause of the builds that did not repeat (r11 a, r17 d), and three builds of the new flow, one beside a heavy load, gave the same final DEF and GDS. The flow's layout with that fix is release 1.2's base, signed off in full (runs r18 b and d). The released layout is an ECO on the base's final database (`make antenna-eco`, eco/antenna.tcl) that puts a diode at each gate within 5% of an antenna limit (13 diodes), with its own sign-off configuration (signoff/tcf_chip_eco.toml) whose frozen check holds every cell of the base in place. And `make ir-map` gives each pad only the power that it draws from the core rails (plan, sections Power grid and IR maps).

**Release 1.1** is the commit "Release 1.1: sign-off and hand-off of run r17 a" (e93e5c1): run r17 a, `SIGNOFF OPEN tcf_chip (not signed off): 27 passed; open: routing; not applicable: lock, frozen, rebuilt, levels, faults, record`, with the drc group's extra rules passed and the stricter antenna deck failing on `net4004` (200.51 against 200). It stays buildable from its commit.

**Release 1.0** (commit de04d51, "Release 1.0: sign-off and hand-off of run r13 b") ended with the same verdict on the flow platform's older views; on the kit's views its database misses setup by 0.095 ns (run r14 a). It stays buildable from its commit.

## Targets and results

Figures come from the antenna ECO's layout in run r18 d (release 1.2's candidate) unless the last column names another run; run r19 a rebuilt that layout exactly, and its sign-off read the same figures. runs/ holds each record.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Bench on RTL, 12 runs | all pass | 12 of 12 pass | signoff `bench` |
| Rules where requests meet, one directed test a row | every row | 20 of 20 rows driven to their outcome | r12 a, bench `MEET` lines |
| Bench on the synthesized and final netlists | all pass | 24 of 24 pass | signoff `gatesim` |
| Sample words accepted | 100% | 100.0% | `+test=virus` |
| Drain clocks per record | at most 8 | 8.000 | `+test=virus` |
| Records per word, virus load | at least 2 | 2.000 | `+test=virus` |
| Line and branch coverage | 90% | 100% lines (569 of 569), 100% branches (211 of 211) | signoff `coverage` |
| Mutants caught | 26 of 30, 14 of 20 | 29 of 30, 19 of 20; survivors 2 and 107 proved unobservable (`make proofs` on af6691d, whose RTL e461882 keeps) | signoff `mutants` |
| Planned size | about 15,000 cells, corrected after the first synthesis (r01) from an estimate of 29,000; ceiling 30,000 | 14,152 cells | signoff `size` |
| Die area, outline fixed at RTL freeze | 4,435.00 x 1,319.22 um (5,850,741 um2) | 5,850,741 um2 | signoff `goals` |
| Utilization at placement | 52% | 52.9% | r13 b, floorplan check |
| Utilization and SRAM channel density, final layout | at most 58% and 51% (plan, section Final layout) | 57.6%, 42.9% | `make check-floorplan-final` |
| Setup, slow corner, func and bist | 0 ns | +0.089 ns (`expect_stage[1]` to `bank_mismatch[6]`; the base +0.084) | signoff `slack` |
| Setup, shift | 0 ns | met | signoff `slack` |
| Hold, every mode | 0 ns | +0.063 ns at the fast corner (`rec_d[3]` to the scan input of `record_rest[6]`; 0.3 ps under the base's), +0.226 ns at the slow | signoff `slack` |
| Reset assertion at the FIFO partner synchronizers (plan, section Crossings) | the flag within 0.97 T less the flag flop's setup and the pointer flop's hold of the earliest pointer bit, every half pair at every corner | met: worst margin 6.285 ns (record FIFO read half, slow corner); at the slow corner 6.765 ns for the sample FIFO's write half, 8.340 for its read half and 8.660 for the record FIFO's write half; the late flag and the untimed arcs are rejected | r19 a, `make check-reset-spread` |
| Recovery and removal | 0 ns | met (recovery +2.638 ns at the slow corner, removal +0.122 ns at the fast) | signoff `slack` |
| Slew, load and fanout | the kit's limits | met | signoff `electrical` |
| Clock-pin slew at the typical corner | 150 ps | met on all 4,034 pins (at most 132.7 ps) | signoff `clocks` |
| Clock skew per domain | 0.6 ns | core_clk 0.506 ns at the slow corner (0.273 at the fast), samp_clk 0.382, spi_sclk 0.330 | `make check-clocks` |
| Insertion delay from the pad | 3.5 ns | 2.873 ns (core_clk, slow corner) | `make check-clocks` |
| Static IR drop per rail at the virus power | 1.6% | 0.128% VDD, 0.137% VSS | signoff `ir` |
| Static IR drop at the higher of the two heavy workloads | 1.6% | 0.417% VDD, 0.259% VSS at 38.06 mW in the core and banks (`virus_data`); the pad ring 0.015% and 0.016% with the pads' 0.48 mW on the core rails | `make ir-map` |
| TopMetal2 spacing (TM2.bR) | none under 5 um | none | `make check-tm2` |
| Signal wires above Metal5 | none | none (stands in for the sign-off's top_layer row) | `make check-top-layer` |
| LVS | clean | 26 of 26 | signoff `lvs` |
| DRC, the kit's main and density decks | clean | clean (935 Pad.fR markers where a bond pad meets its I/O cell, which the tool notes and does not count) | signoff `drc` |
| DRC, the kit's extra rules | clean | not run on the ECO's GDS (open, see below); release 1.1's GDS passed every extra deck (run r17 a, 16,476 s) | `signoff run signoff/tcf_chip_drc.toml -D layout=antenna --only drc` |
| Antenna, the kit's deck and the stricter one | clean | clean on both: the antenna ECO put 13 diodes at the gates within 5% of a limit, and the stricter deck finds no marker (runs r18 b and d); release 1.1 had 10 markers on `net4004` | signoff `antenna`, `make antenna-strict` |
| Router's checker, opens, shorts | none | none | signoff `routing` |
| Scan chains, shift, capture and four-state on the final netlist | pass | shift 25 of 25, capture 16 of 16, capture with reset 32 of 32, reset glitch 1,100 of 1,100, four-state 11 of 11; the broken chain, the unreset flop and the glitching reset mux are rejected | `make scan-final` |
| Memory BIST on the final netlist | passes every bank | passes (`+test=bist` in gatesim) | signoff `gatesim` |
| Pinout against the pad ring | every pad | 79 of 79 pads match doc/pinout.rst | `make check-pinout` |
| Hand-off views read back | every view | every view read back (GDS, LEF, Liberty of three corners, two netlists, SPEF of three corners annotating 23,840 of 23,840 routed nets, SDC of three modes); the Liberty views' port errors are listed below | `make handoff` |
| Rebuilt exactly | the same layout from an empty `build/` | runs r18 a (beside a heavy load), b and d: the same final DEF and GDS; the antenna ECO of runs r18 b and d the same DEF and GDS; runs r19 a (a new machine) and r19 b (a clean clone beside it) the same final and ECO DEF and GDS | `make compare-build`, sha256 |
| Antenna ECO held to the base | no cell of the base moved, removed or resized; setup and hold within 10 ps of the base's in every mode | frozen 8 of 8 (0 cells added, removed, resized or moved as the check counts them, 246 nets rerouted); goals 17 of 17 | signoff `frozen`, `goals` (signoff/tcf_chip_eco.toml) |

## What is closed and what is open

Closed: the specification (doc/), the reference model and the self-checking top-level testbench (tb/), the RTL of every unit of the architecture (frozen, see below), the constraints of the modes `func`, `shift` and `bist` (constraints/), the flow from synthesis through scan, clock trees, routing, two ECO rounds and the GDS with seal ring and fill, built from an empty `build/` in one `make final` and repeated exactly (runs r18 a, b and d, see below), the antenna ECO on the base's final database with its own sign-off configuration (`make antenna-eco`), the floorplan checks on the placed and final layouts, the clock skew and insertion check, the TopMetal2 spacing check, the check of signal wires above Metal5, the stricter antenna deck, the bound on the reset assertion at the FIFO partner synchronizers and its check, the IR maps at both heavy workloads with the pad ring's drop, the scan simulations of the final netlist, the pinout check, the hand-off views (`make handoff`), the integration notes (doc/integration.rst), the proofs of two mutant survivors and the Murphi models of the FIFO reset handshake and the record buffer pipeline (model/). On the ECO's layout of run r18 d, setup, hold, recovery, removal, slew, load and clock-pin slew are met in every mode at every corner on the sign-off's own parasitics and the kit's Liberty views, and the stricter antenna deck finds no marker.

Rebuilt exactly: the cause of the builds that did not repeat (r11 a, r17 d) was found and fixed (commit 98e88fb, run record r18, section Repeatable build). The ECO rounds ordered some lists of cells and nets by their Tcl handles, which spell the objects' addresses, so the order, and the names given to new buffers, followed the heap's layout, which moves with the environment and the paths. They now order them by name. Three builds of the fixed flow give the same final DEF (sha256 8b28ebc1…) and GDS (`make compare-build`): run r18 a, a clean build beside a load average of 20 to 26 on 15 cores, run r18 b, which rebuilt only the ECO rounds and the GDS on a copy of run r17 a's stages before them, and run r18 d, the release run's clean build. The antenna ECO of runs r18 b and d gave the same DEF (sha256 d2babd4e…) and GDS.

Open, and why:

- Release 1.2 is not made. The drc group with the kit's extra rules (`signoff run signoff/tcf_chip_drc.toml -D layout=antenna`, its own `--out`) has not been run on the ECO's GDS, in run r18 d or r19 a: its deck 0 alone took 16,197 s on release 1.1's GDS. The release is written only after it passes on a release run's GDS.
- The sign-off's top_layer row (signoff/pending) starts with 'tool:': the command counts every port shape above Metal5, and the ports of this padded chip are its TopMetal2 bond pads, so all 61 signal pads count as routing on TopMetal2. `make check-top-layer` stands in for it: it reads the wires and vias of every signal net of the final database and fails on any above Metal5 (none in r18 d's ECO layout), and it rejects its two bad cases. Tried again under signoff 1.6d in runs r07 a to r13 b, r14 b, r15 c, r16 c, r17 a, r18 b, r18 d and r19 a.
- The base's record item (signoff/pending): both configurations name the design `tcf_chip`, so the base's sign-off is held to the figures that the ECO's sign-off records, and the ECO's diodes add 4 excepted endpoints (1019 against 1015), which the check does not allow.
- The antenna ECO mends with diodes only. A metal-only mend (the net routed again with a jump to a higher layer) was tried first: the global router's jumper pass reads the global routes and found nothing on them (run r18 c), and a new route without a jump moved the problem to other gates of the same nets. The router also moves neighbouring wires: the frozen check counts 246 nets routed again, against the 9 whose pins changed.
- Hold at the fast corner, +0.063 ns (run r18 d), ends on one of three scan inputs of `record_rest` to which the resizer refuses a delay cell (RSZ-3017); the repair left them over the 0.05 ns aimed at.
- The Liberty views of the hand-off cannot hold the `set_max_delay` from `spi_cs_n` to `spi_miso` of the constraints; doc/integration.rst, section Timing views, gives the bound that a user adds. The views' input checks carry the sign-off's derates.
- A second balance of `core_clk` in the second ECO round was tried twice (runs r15 e and r16 t) and reverted both times: it lowered skew (0.459 and 0.550 ns) but left clock pins over 150 ps at the typical corner and a load over its limit. Run r18 d's skew is 0.506 ns against 0.6 without it.
- The final-layout ceilings of 58% utilization and 51% channel density are the highest figures that routing has met (plan, section Final layout), not limits shown to route with margin. Global route of r16 c and of r17 a each needed 12 of its 30 extra rounds, and a build with two BIST compare registers a bank (r16 a and b) overflowed by one track in ten gcells at the mouths of the third column's channel.
- The lock check applies only where the customer's locked limits lie beside the checkout, so it did not apply in the clean checkouts of r11 a, r13 a, r13 b, r15 c, r16 c, r17 a, r18 d and r19 b; it passed in the work tree (r14 b and r19 a).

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
| `make antenna-eco` | the antenna ECO on the base's final database (eco/antenna.tcl, a flow variant of its own), into build/tcf_chip/antenna.odb, antenna.gds and antenna.spef |
| `make signoff` | from a clean checkout to GDS and the antenna ECO, then `signoff run` with every group on the base (signoff/tcf_chip.toml) and on the ECO (signoff/tcf_chip_eco.toml), side by side, then the project's own checks on the ECO's layout |
| `make timing` | worst paths of a database in every mode at both corners, one corner loaded at a time |
| `make check-floorplan`, `check-floorplan-final` | floorplan and scan targets on the placed or final database |
| `make check-clocks` | skew and insertion delay from the pad, per domain, mode and corner, on the sign-off's parasitics of each corner |
| `make check-reset-spread`, `test-check-reset-spread` | the assertion of each FIFO half's reset at its partner's flag and pointer synchronizers, through the preset and clear arcs, at every corner on the sign-off's parasitics, and the two cases it must reject |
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

The own checks, `make handoff` and `make integration-figures` read the base's final layout, or the antenna ECO's with `LAYOUT=antenna`, which `make signoff` gives them. The hand-off of a release is `make handoff LAYOUT=antenna`.

runs/signoff.csv is written by `signoff run signoff/tcf_chip_eco.toml --record`, the released layout's sign-off (last in run r18 d), and committed as the sign-off wrote it; its `record` check holds each later run's main figures to it, the base's too. After a change that moves them, run with `--record` again and commit the file.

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
| eco/ | the antenna ECO's script and settings; no patch, since the ECO changes no RTL or test |
| signoff/ | sign-off configuration, the locked limits and the pending list |
| model/ | Murphi models |
| doc/ | the plan, interface, registers, pinout, integration notes and design review |
| runs/ | the table of runs and their records |
