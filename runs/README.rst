Runs
====

Each row is a run that decided something. Timing is at the slow corner
(1.08 V, 125 C) in ``func``; hold at the fast corner. A dash is a figure that
the run did not produce.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold WNS (ns)
     - Overflow
     - DRC
     - Cell area (um2)
   * - r01_first_synthesis
     - synthesis
     - -
     - -
     - -
     - -
     - -
     - 274,444 at depth 48
   * - r02_trial_placement
     - global placement, depth 32
     - -9.09
     - -1,811.85
     - -
     - 0 (trial route)
     - -
     - 338,346 placed
   * - r03_fixed_placement
     - placement after the RTL fixes
     - -7.80
     - -559.02
     - -
     - -
     - -
     - 377,667 placed
   * - r04_clock_trees_global_route (f)
     - global route, gate passed
     - -0.41
     - -0.86
     - -0.04
     - 0
     - -
     - -
   * - r05_first_routes (b)
     - detailed route, extracted
     - -1.77
     - -19.79
     - -0.08
     - 0
     - 0 (router)
     - -
   * - r06_first_full_pass (a)
     - GDS and whole sign-off
     - -0.42
     - -2.43
     - met
     - 0
     - 9,863 (router's checker)
     - -
   * - r06_first_full_pass (b)
     - GDS and whole sign-off after the electrical ECO
     - -0.33
     - -1.96
     - met
     - 0
     - 0 (router's checker); kit decks not finished
     - 476,275 final
   * - r07_grid_fill_clock_eco (a)
     - GDS and whole sign-off with drc, after the clock ECO
     - -0.24
     - -0.95
     - -0.03
     - 0
     - 0 (kit's main and density decks; extra rules not run)
     - 484,178 final
   * - r08_eco_on_signoff_parasitics (a)
     - GDS and whole sign-off after the second ECO round
     - +0.005
     - 0
     - +0.041
     - 0
     - 0 (kit's main and density decks; extra rules not run)
     - 485,040 final
   * - r09_eco_driver_sizing (a)
     - GDS and whole sign-off after driver sizing in the second ECO round
     - +0.008
     - 0
     - +0.044
     - 0
     - 0 (kit's main and density decks; extra rules not run)
     - 485,083 final
   * - r11_closure (a)
     - whole ``make signoff`` from an empty build
     - +0.114
     - 0
     - +0.045
     - 0
     - 0 (kit's main and density decks; extra rules not run)
     - 485,490 final
   * - r11_closure (b)
     - second ECO round mended, timing, electrical and clock groups
     - +0.118
     - 0
     - +0.045
     - -
     - 0 (drc group with the kit's extra rules)
     - -
   * - r13_release_1_0 (a)
     - whole ``make signoff`` from an empty build, stopped after the sign-off's timing groups
     - -0.003
     - -0.003
     - -
     - 0
     - not ended
     - -
   * - r13_release_1_0 (b)
     - second ECO round again at a setup margin of 0.12 ns, GDS, whole ``make signoff`` and ``make handoff``; release 1.0
     - +0.113
     - 0
     - +0.025
     - 0
     - 0 (kit's main and density decks); extra rules 1, 2, 3, 5 clean, 0 and 4 not ended
     - 485,708 final
   * - r14_kit_views (a)
     - release 1.0's database timed on the kit's Liberty views
     - -0.095
     - -0.200
     - +0.012
     - -
     - -
     - -
   * - r14_kit_views (b)
     - first build on the kit's views, whole sign-off
     - -0.164
     - -0.319
     - +0.073
     - 0
     - 0 (kit's main and density decks)
     - 484,470 final
   * - r14_kit_views (c)
     - ECO rounds again from run b's routed database, timing groups; two trial passes of the second round after it
     - -1.345, then -0.269 and -0.220
     - -3.973
     - +0.072
     - 0
     - -
     - -
   * - r15_kit_views_clean_builds (c, d)
     - two clean builds, same final DEF and GDS; whole sign-off of c
     - -0.206
     - -0.206
     - +0.068
     - 0
     - 0 (kit's main and density decks)
     - 488,040 final
   * - r15_kit_views_clean_builds (e)
     - trial: second ECO round with a second balance, from c's first-round database; timing groups (reverted)
     - -0.110
     - -0.126
     - +0.037
     - 0
     - -
     - -
   * - r16_release_1_1 (t)
     - trial: second ECO round balancing in its first pass only, from r15 c's first-round database; timing groups (reverted)
     - -0.173
     - -0.173
     - +0.071
     - 0
     - -
     - -
   * - r16_release_1_1 (a, b)
     - clean builds with two BIST compare registers a bank; stopped at global route
     - -
     - -
     - -
     - 10
     - -
     - -
   * - r16_release_1_1 (c, d)
     - candidate for release 1.1: two clean builds, same final DEF and GDS; whole sign-off of c
     - +0.051
     - 0
     - +0.011
     - 0
     - 0 (kit's main and density decks)
     - 485,361 final
   * - r16_release_1_1 (e)
     - after the candidate: hold endpoints under the margin get a delay cell, from d's first-round database; timing groups
     - +0.050
     - 0
     - +0.063
     - 0
     - -
     - -
   * - r16_release_1_1 (f)
     - trial: antenna repair with margin on every routed database, on top of e (not kept); timing groups and antenna-strict
     - +0.050
     - 0
     - +0.063
     - 0
     - -
     - -
   * - r17_release_1_1 (a, b)
     - release 1.1: two clean builds of e461882, same final DEF and GDS; whole sign-off, hand-off and extra DRC rules of a
     - +0.050
     - 0
     - +0.063
     - 0
     - 0 (kit's main and density decks; extra rules: clean)
     - 485,350 final
   * - r17_release_1_1 (c)
     - after the candidate: diodes at the gates within 5% of the antenna limit, on b's second-round database; timing groups, routing, antenna, drc, lvs and antenna-strict (trial target only)
     - +0.056
     - 0
     - +0.063
     - 0
     - 0 (kit's main and density decks)
     - -
   * - r17_release_1_1 (d)
     - clean build of e461882 with that stage before the GDS (local commit); left runs a and b's path in the first ECO round; 14 diodes
     - -
     - -
     - -
     - 0
     - -
     - -
   * - r18_release_1_2 (a, b, d)
     - release 1.2 base: the ECO rounds order by name; clean build a beside a heavy load, b (only the ECO rounds and GDS rebuilt) and the release run d give the same final DEF and GDS; whole sign-off of the base in b and d
     - +0.084
     - 0
     - +0.063
     - 0
     - 0 (kit's main and density decks)
     - 485,405 final
   * - r18_release_1_2 (b, d)
     - antenna ECO on the base: 13 diodes, frozen 8 of 8, goals 17 of 17, stricter antenna deck clean; whole sign-off in d, open only on top_layer; extra DRC rules not run
     - +0.089
     - 0
     - +0.063
     - 0
     - 0 (kit's main and density decks)
     - 485,475 final
   * - r18_release_1_2 (c)
     - the ECO's first draft on release 1.1's database: metal-only reroute, then 8 diodes; stricter deck clean
     - -
     - -
     - -
     - -
     - -
     - -
   * - r19_reset_spread (a, b)
     - the bound on the reset assertion at the FIFO partner synchronizers and its check on release 1.2's candidate layout, rebuilt exactly on a new machine (a, and b from a clean clone): worst margin 6.285 ns; the base's and the ECO's sign-off as in run r18 d
     - +0.089
     - 0
     - +0.063
     - 0
     - 0 (kit's main and density decks)
     - 485,475 final

Records of runs that built no flow stage, and so have no row above:
r10_logic_band (figures of the r09 a layout that decide the logic band's
placement) and r12_meeting_rules_and_mutants (the bench's count of the rules
where requests meet, and the mutant survivors with their proofs).
