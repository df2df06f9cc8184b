include = ["signoff/tcf_chip.limits.toml", "signoff/tcf_chip.timing.toml"]
name = "tcf_chip"
design = "design.json"
patience = 4

# the antenna ECO's layout (make antenna-eco), judged with every group and
# held to the base's final database
[vars]
cells = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib"
banks = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib"

[files]
synth = "build/tcf_chip/synth.v"
odb = "build/tcf_chip/antenna.odb"
gds = "build/tcf_chip/antenna.gds"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"
lib = { slow = "$banks/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib", typical = "$banks/RM_IHPSG13_1P_256x64_c2_bm_bist_typ_1p20V_25C.lib", fast = "$banks/RM_IHPSG13_1P_256x64_c2_bm_bist_fast_1p32V_m55C.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after floorplan and the five chains are stitched after placement"

# the ECO adds diodes (antenna_eco_N) in filler sites, removes the fillers
# under them (FILLER_*) and fills what is left of those sites again
# (ANTENNA_ECO_FILL_*); every other cell keeps its place
[frozen]
start = "build/tcf_chip/final.odb"
keep = ["ports", "pins", "pin_order", "outline", "netlist", "logic", "clock_tree", "placement"]
except = ["antenna_eco_*", "FILLER_*", "ANTENNA_ECO_FILL_*"]
reason = "antenna diodes go into filler sites beside the gates that the ECO mends, in place of the fillers there"

# as the base's configuration
[decks]
extra_rules = false
