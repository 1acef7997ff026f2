# power over the whole workload run, table loads and drain included, for the
# run record beside the full-rate figures; run by hand with --only power,ir
include = ["signoff/smd_slice.limits.toml", "signoff/smd_slice_block.toml"]

design = "design.json"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { PERIOD_PS = "709" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
