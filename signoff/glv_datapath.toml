include = "signoff/glv_datapath.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/flow/synth/glv_datapath.v"
def = "build/flow/final/glv_datapath.def"
gds = "build/flow/final/glv_datapath.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

# modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# scan is added after the floorplan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched into eight chains after a first global placement"
