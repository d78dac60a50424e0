include = "signoff/mcf_quadrant.limits.toml"
design = "designs/mcf_quadrant.json"

[files]
synth = "build/mcf_quadrant/synth/synth.v"
def = "build/mcf_quadrant/route/route.def"
gds = "build/mcf_quadrant/views/mcf_quadrant.gds"

[[mode]]
name = "func"
sdc = ["constraints/mcf_quadrant_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mcf_quadrant_shift.sdc"]

# PORT BUDGETS
# Derived from the top's budgets and the accept-to-release loop (see the plan's timing budget).
[[timing.port]]
name = "out_*"
modes = ["func"]
input_ns = [0.0, 0.72]
output_ns = [0.0, 0.72]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.84]
output_ns = [0.0, 0.84]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.78]
output_ns = [0.0, 0.78]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[macro]]
name = "fakeram_256x64"
model = ["model/macros/fakeram_256x64.sv"]

# The bench is the top's, so it needs the other partition's SRAM model too.
[[macro]]
name = "fakeregfile_128x64"
model = ["model/macros/fakeregfile_128x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain flops after the floorplan and are chained after global placement"
