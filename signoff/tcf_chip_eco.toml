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

# the ECO's diodes and the fillers that they replace are physical cells,
# which the frozen check does not count, so nothing is excepted
[frozen]
start = "build/tcf_chip/final.odb"
keep = ["ports", "pins", "pin_order", "outline", "netlist", "logic", "clock_tree", "placement"]

# as the base's configuration
[decks]
extra_rules = false

# the ECO's own bar: setup and hold in every mode at both corners no
# worse than the base's by more than 10 ps. The minimums are the base's
# figures in run r18 b less 0.010 ns, rounded down

[[goal]]
figure = "setup_slack_func_slow_1p08V_125C_ns"
min = 0.0743

[[goal]]
figure = "setup_slack_func_fast_1p32V_m40C_ns"
min = 2.1765

[[goal]]
figure = "setup_slack_shift_slow_1p08V_125C_ns"
min = 16.0200

[[goal]]
figure = "setup_slack_shift_fast_1p32V_m40C_ns"
min = 20.3659

[[goal]]
figure = "setup_slack_bist_slow_1p08V_125C_ns"
min = 0.0743

[[goal]]
figure = "setup_slack_bist_fast_1p32V_m40C_ns"
min = 2.1765

[[goal]]
figure = "hold_slack_func_slow_1p08V_125C_ns"
min = 0.2158

[[goal]]
figure = "hold_slack_func_fast_1p32V_m40C_ns"
min = 0.0530

[[goal]]
figure = "hold_slack_shift_slow_1p08V_125C_ns"
min = 0.2158

[[goal]]
figure = "hold_slack_shift_fast_1p32V_m40C_ns"
min = 0.0530

[[goal]]
figure = "hold_slack_bist_slow_1p08V_125C_ns"
min = 0.2158

[[goal]]
figure = "hold_slack_bist_fast_1p32V_m40C_ns"
min = 0.0530
