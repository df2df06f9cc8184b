include = ["signoff/tcf_chip.limits.toml", "signoff/tcf_chip.timing.toml"]
design = "design.json"
patience = 4

# the layout judged: the final one, or with -D layout=routed or eco the
# database whose parasitics an ECO round reads. The Liberty folders are the
# kit's; -D cells=$FLOW_HOME/platforms/ihp-sg13g2/lib -D banks=(the same)
# times a database on the flow platform's older views, which release 1.0 was
# signed on (plan, section Libraries and corners)
[vars]
layout = "final"
cells = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib"
banks = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib"

[files]
synth = "build/tcf_chip/synth.v"
odb = "build/tcf_chip/$layout.odb"
gds = "build/tcf_chip/$layout.gds"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"
lib = { slow = "$banks/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib", typical = "$banks/RM_IHPSG13_1P_256x64_c2_bm_bist_typ_1p20V_25C.lib", fast = "$banks/RM_IHPSG13_1P_256x64_c2_bm_bist_fast_1p32V_m55C.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after floorplan and the five chains are stitched after placement"

# The kit's extra rules are left out, as at a release of over 10,000 cells:
# two of their six decks (the front-end and latch-up rules) run flat on one
# thread, and with them a drc run of its own on the r06 GDS took 10,726 s,
# where the main and density decks take about 13 minutes; its markers are
# recorded in runs/r07
[decks]
extra_rules = false
