include = "signoff/smd_slice.limits.toml"
name = "smd_slice-eco"
design = "$eco/src/design.json"

[vars]
eco = "build/eco"
start = "build/flow"

[files]
synth = "$eco/synth/smd_slice.v"
def = "$eco/layout/smd_slice.def"
gds = "$eco/layout/smd_slice.gds"

# the ECO keeps the release 1.0 layout's ports, pins, outline, placement and
# clock tree; its start is that layout, rebuilt and known by its DEF's hash
[frozen]
start = "$start/eco/smd_slice.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "These gates drove only the replaced inputs of the changed LLR registers and were swept by the ECO stage, whose report lists them as removed."
except = [
  "_054078_", "_054107_", "_054187_", "_054206_", "_054216_", "_054299_", "_054318_", "_054328_", "_054409_",
  "_054428_", "_054438_", "_054097_", "_054521_", "_054550_", "_054633_", "_054652_", "_054662_", "_054747_",
  "_054766_", "_054776_", "_054858_", "_054878_", "_054888_", "_054540_", "_054965_", "_054994_", "_055074_",
  "_055093_", "_055103_", "_055183_", "_055202_", "_055212_", "_055291_", "_055310_", "_055320_", "_054984_",
  "_055401_", "_055430_", "_055509_", "_055528_", "_055538_", "_055616_", "_055635_", "_055645_", "_055730_",
  "_055749_", "_055759_", "_055420_", "_054075_", "_054184_", "_054296_", "_054406_", "_054518_", "_054630_",
  "_054744_", "_054855_", "_054962_", "_055071_", "_055180_", "_055288_", "_055398_", "_055506_", "_055613_",
  "_055727_"
]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]

[[inserted]]
hold = { scan_enable = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and the chains are stitched by placement"

# scan ports share the south edge's budget
[[timing.port]]
name = "scan_*"
input_ns = [0.0, 0.320]
output_ns = [0.0, 0.320]

# in shift mode the functional ports keep their edges' budgets
[[timing.port]]
name = "fec_*"
modes = ["shift"]
input_ns = [0.0, 0.285]
output_ns = [0.0, 0.285]

[[timing.port]]
name = "dsp_*"
modes = ["shift"]
input_ns = [0.0, 0.320]
output_ns = [0.0, 0.320]

[[timing.port]]
name = "rst_n"
modes = ["shift"]
input_ns = [0.0, 0.320]

[[timing.port]]
name = "pass_*"
modes = ["shift"]
input_ns = [0.0, 0.390]
output_ns = [0.0, 0.390]

# drivers and loads: the clock root buffer is stronger than the data drivers
[[timing.port]]
name = "clk"
driver = "BUFx8_ASAP7_75t_L"

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

# hand-off views of release 1.1, made by make views from the ECO's layout
[[rebuilt]]
committed = "views/smd_slice.lef"
built = "$eco/views/smd_slice.lef"

[[rebuilt]]
committed = "views/smd_slice_*.lib"
built = "$eco/views/smd_slice_*.lib"
