# Sign-off configuration of the correlator, flat block
include = "signoff/correlator.limits.toml"
design = "design.json"

[files]
synth = "build/synth/correlator.v"
def = "build/layout/final.def"
gds = "build/layout/final.gds"

[[mode]]
name = "func"
sdc = ["flow/constraints/correlator_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/correlator_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and the chains stitched after placement"

[power]
workload = "test=workload"
