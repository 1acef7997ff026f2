# power over the whole workload run at 666 ps, table loads and drain included,
# for the run record beside the full-rate figures; run by hand with --only power,ir
include = ["signoff/smd_slice_1g5.limits.toml", "signoff/smd_slice_block.toml"]

design = "design_1g5.json"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { PERIOD_PS = "666" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
