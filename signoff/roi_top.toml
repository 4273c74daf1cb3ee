include = ["signoff/roi_top.limits.toml", "signoff/roi_top.$variant.toml"]
design = "designs/roi_top.json"
name = "roi_top$variant_suffix"

# Flow folders of both levels, so that a trial can be judged with -D flow=... -D quad=..., and the configuration's
# variant: base for the frozen top, eco for its ECO on the late kit update
[vars]
variant = "base"
flow = "build/flow/roi_top"
quad = "build/flow/roi_quad"
quad_signoff = "build/signoff/roi_quad"
quad_lef = "build/flow/roi_quad/abstract/roi_quad.lef"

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

[[macro]]
name = "roi_quad"
lef = "$quad_lef"
gds = "$quad/results/6_final.gds"
lib = { slow = "$quad/abstract/roi_quad_slow.lib", typical = "$quad/abstract/roi_quad_typ.lib", fast = "$quad/abstract/roi_quad_fast.lib" }
report = "$quad_signoff/report.json"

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

# Power over the sustained workload's full-load window
[power]
workload = "test=workload"
from_ns = "full_load_start_ns"
to_ns = "full_load_end_ns"

# Lane FIFO crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_framer*.u_fifo.read_gray", "u_framer*.u_fifo.read_pointer", "u_framer*.u_fifo.write_gray", "u_framer*.u_fifo.write_pointer"]
reason = "Gray-coded FIFO pointers, each bit through a two-flop synchronizer of the other clock. A pointer's top bit equals its Gray code's, and synthesis keeps one register for both."

[[crossing]]
scheme = "qualified"
from = ["u_framer*.u_fifo.g_entry[*].entry_word"]
to = ["u_framer*.held_word"]
reason = "FIFO entries, which the link side reads only after the write pointer that covers them has crossed"
