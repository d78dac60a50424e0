include = "signoff/mcf_frontend.limits.toml"
design = "designs/mcf_frontend.json"

[files]
synth = "build/mcf_frontend/synth/synth.v"
def = "build/mcf_frontend/route/route.def"
gds = "build/mcf_frontend/views/mcf_frontend.gds"

[[mode]]
name = "func"
sdc = ["constraints/mcf_frontend_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mcf_frontend_shift.sdc"]

# PORT BUDGETS
# Derived from the top's budgets and the accept-to-release loop (see the plan's timing budget).
[[timing.port]]
name = "desc_*"
modes = ["func"]
input_ns = [0.0, 0.66]
output_ns = [0.0, 0.66]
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
name = "fakeregfile_128x64"
model = ["model/macros/fakeregfile_128x64.sv"]

# The bench is the top's, so it needs the other partition's SRAM model too.
[[macro]]
name = "fakeram_256x64"
model = ["model/macros/fakeram_256x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain flops after the floorplan and are chained after global placement"
