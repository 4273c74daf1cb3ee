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

# Port budgets of the partition, the project's own
# The pixel word has 3.3 ns outside the top and 0.3 ns of top wire; pix_valid and pix_sof run along the north band.
[[timing.port]]
name = "pix_data*"
modes = ["func"]
input_ns = [0.0, 3.6]

[[timing.port]]
name = "pix_valid"
modes = ["func"]
input_ns = [0.0, 4.3]

[[timing.port]]
name = "pix_sof"
modes = ["func"]
input_ns = [0.0, 4.3]

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 20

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
