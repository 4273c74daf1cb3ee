include = ["signoff/roi_quad.limits.toml", "signoff/roi_quad.$variant.toml"]
design = "designs/roi_quad.json"
name = "roi_quad$variant_suffix"

# Flow folder, so that a trial variant can be judged with -D flow=build/flow/roi_quad-NAME, and the configuration's
# variant: base for the frozen partition, eco for its ECO on the late kit update
[vars]
flow = "build/flow/roi_quad"
variant = "base"

[files]
synth = "$flow/results/1_2_yosys.v"
odb = "$flow/results/6_final.odb"
gds = "$flow/results/6_final.gds"

# The kit's extra rules run only at a release for a design of this size, as sign-off does there
[decks]
extra_rules = false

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

# Frame start at the partition pins
[[allow]]
what = "unread_input"
names = ["pix_sof"]
reason = "the partition learns each frame start from the top's write command, which also carries the slot; pix_sof stays on the north edge beside pix_valid, where the floorplan of both levels places it"

# Power over the sustained workload's full-load window
[power]
workload = "test=workload"
from_ns = "full_load_start_ns"
to_ns = "full_load_end_ns"
