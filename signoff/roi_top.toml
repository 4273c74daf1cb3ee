include = "signoff/roi_top.limits.toml"
design = "designs/roi_top.json"
name = "roi_top"

[files]
synth = "build/flow/roi_top/results/1_2_yosys.v"
odb = "build/flow/roi_top/results/6_final.odb"
gds = "build/flow/roi_top/results/6_final.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "roi_quad"
lef = "build/flow/roi_quad/abstract/roi_quad.lef"
gds = "build/flow/roi_quad/results/6_final.gds"
lib = { slow = "build/flow/roi_quad/abstract/roi_quad_slow.lib", typical = "build/flow/roi_quad/abstract/roi_quad_typ.lib", fast = "build/flow/roi_quad/abstract/roi_quad_fast.lib" }

# Scan ports in functional mode, the project's own budget
# Chains 0 to 18 are timed on the core clock at 4.2 ns and chain 19 on the link clock at 3.0 ns, so every scan
# port keeps a bound once the chains are stitched.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[mode]]
name = "func"
sdc = ["constraints/roi_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/roi_top.shift.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after synthesis"

# Crossings between the clocks and from the reset pins
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "link_rst_n"]
modes = ["func"]
reason = "asynchronous reset pins, each released through a two-flop synchronizer in every domain that it resets"
