include = "signoff/roi_quad.limits.toml"
design = "designs/roi_quad.json"
name = "roi_quad"

[files]
synth = "build/flow/roi_quad/results/1_2_yosys.v"
odb = "build/flow/roi_quad/results/6_final.odb"
gds = "build/flow/roi_quad/results/6_final.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/roi_quad.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/roi_quad.shift.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after synthesis"
