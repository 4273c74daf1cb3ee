# Top ECO on the late kit update

# Frozen database and the updated kit, so that a trial can be judged with -D frozen=... -D kit=...
# The ECO is judged and recorded as roi_top-eco.
[vars]
variant_suffix = "-eco"
frozen = "build/flow/roi_top"
kit = "build/kit"

# Extraction rules of the updated kit at every corner
# The rules keep the kit's file name, under which sign-off widens the nominal rules to the slow and fast corners.
[[corner]]
name = "slow_1p08V_125C"
rcx = "$kit/openrcx/IHP_rcx_patterns.rules"

[[corner]]
name = "typ_1p20V_25C"
rcx = "$kit/openrcx/IHP_rcx_patterns.rules"

[[corner]]
name = "fast_1p32V_m40C"
rcx = "$kit/openrcx/IHP_rcx_patterns.rules"

# Frozen top
# The ECO resizes and swaps cells and adds buffers on the frozen database, so its logic, ports, pins and outline stay.
[frozen]
start = "$frozen/results/6_final.odb"
keep = ["ports", "logic", "pins", "pin_order", "outline"]
