include = ["signoff/tcf_chip.limits.toml", "signoff/tcf_chip.timing.toml"]
name = "tcf_chip"
design = "design.json"
patience = 4

# the drc group with the kit's extra rules at their default, on the final
# layout unless -D layout or -D dir names another
[vars]
layout = "final"
cells = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib"
banks = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib"
dir = "build/tcf_chip"

[files]
synth = "$dir/synth.v"
odb = "$dir/$layout.odb"
gds = "$dir/$layout.gds"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"
lib = { slow = "$banks/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib", typical = "$banks/RM_IHPSG13_1P_256x64_c2_bm_bist_typ_1p20V_25C.lib", fast = "$banks/RM_IHPSG13_1P_256x64_c2_bm_bist_fast_1p32V_m55C.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after floorplan and the five chains are stitched after placement"
