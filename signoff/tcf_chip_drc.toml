include = ["signoff/tcf_chip.limits.toml", "signoff/tcf_chip.timing.toml"]
name = "tcf_chip"
design = "design.json"
patience = 4

# the drc group with the kit's extra rules at their default, on the final
# layout unless -D layout or -D dir names another
[vars]
layout = "final"
dir = "build/tcf_chip"

[files]
synth = "$dir/synth.v"
odb = "$dir/$layout.odb"
gds = "$dir/$layout.gds"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after floorplan and the five chains are stitched after placement"
