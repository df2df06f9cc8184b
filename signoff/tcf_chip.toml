include = ["signoff/tcf_chip.limits.toml", "signoff/tcf_chip.timing.toml"]
design = "design.json"
patience = 4

[files]
synth = "build/tcf_chip/synth.v"
odb = "build/tcf_chip/final.odb"
gds = "build/tcf_chip/final.gds"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after floorplan and the five chains are stitched after placement"
