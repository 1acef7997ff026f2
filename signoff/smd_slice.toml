include = ["signoff/smd_slice.limits.toml", "signoff/smd_slice_block.toml"]
design = "design.json"

# Power and static drop are judged at full rate, over the workload run's
# sustained traffic: cycles 5561 to 9532, from the last of the three output
# streams' first beats to the first of their last ones. The bench's clock
# rises at 0.354 + 0.709 n ns in cycle n. make check-power-window holds these
# times to the run's log, since they move whenever the workload's cases do.
[power]
from_ns = 3943.103
to_ns = 6758.542


# the layout is closed at 666 ps; this configuration times it at the
# specification's 709 ps
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { PERIOD_PS = "709" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
