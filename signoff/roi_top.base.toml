# Frozen top on the kit as installed

# The frozen top keeps the configuration's own name, under which runs/signoff.csv records it
[vars]
variant_suffix = ""
