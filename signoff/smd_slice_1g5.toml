include = ["signoff/smd_slice_1g5.limits.toml", "signoff/smd_slice_block.toml"]
design = "design_1g5.json"

# Power and static drop are judged at full rate, over the workload run's
# sustained traffic at 666 ps: cycles 5561 to 9532, as in signoff/smd_slice.toml.
# The bench's clock rises at 0.333 + 0.666 n ns in cycle n.
[power]
from_ns = 3703.959
to_ns = 6348.645

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { PERIOD_PS = "666" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
