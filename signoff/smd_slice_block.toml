[vars]
flow = "build/flow"

[files]
synth = "$flow/synth/smd_slice.v"
def = "$flow/eco/smd_slice.def"
gds = "$flow/final/smd_slice.gds"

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

# hand-off views, made by make views from the final layout; the LEF abstract
# is release 1.1's, so that the top can drop the block in
[[rebuilt]]
committed = "views/smd_slice.lef"
built = "$flow/views/smd_slice.lef"

[[rebuilt]]
committed = "views/smd_slice_*.lib"
built = "$flow/views/smd_slice_*.lib"
