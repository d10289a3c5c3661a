# Sign-off of the 1.5 GHz grade (666 ps); what both grades share is in chest_block.toml
include = ["signoff/chest_1500.limits.toml", "signoff/chest_block.toml"]
design = "design_1500.json"

[[mode]]
name = "func"
sdc = ["flow/constraints/chest_1500_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/chest_shift.sdc"]

# Scan ports carry nothing in functional mode; their budget there is half a core
# period, as the functional constraints set it.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.333]
output_ns = [0.0, 0.333]
