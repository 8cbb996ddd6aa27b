include = "signoff/glasseye_ldc.limits.toml"
design = "design.json"

[files]
synth = "build/flow/1_synth.v"
def = "build/flow/final.def"
gds = "build/flow/final.gds"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/glasseye_ldc.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/glasseye_ldc.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/glasseye_ldc.sdc"]

# TEST STRUCTURES
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted after the floorplan; the RTL ties scan_out low"
