include = "signoff/mcf_slice.limits.toml"
design = "designs/mcf_slice.json"
name = "mcf_slice-$revision"

# Revision b moves the north edge in (-D revision=b); each revision's layout has its own folder.
[vars]
revision = "a"

[files]
synth = "build/mcf_slice/synth/synth.v"
def = "build/mcf_slice_$revision/place/place.def"

[[mode]]
name = "func"
sdc = ["constraints/mcf_slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mcf_slice_shift.sdc"]

[[macro]]
name = "mcf_quadrant"
lef = "build/mcf_quadrant/place/mcf_quadrant.lef"
lib = { slow = "build/mcf_quadrant/place/mcf_quadrant_slow.lib", typical = "build/mcf_quadrant/place/mcf_quadrant_typical.lib", fast = "build/mcf_quadrant/place/mcf_quadrant_fast.lib" }

[[macro]]
name = "mcf_frontend"
lef = "build/mcf_frontend/place/mcf_frontend.lef"
lib = { slow = "build/mcf_frontend/place/mcf_frontend_slow.lib", typical = "build/mcf_frontend/place/mcf_frontend_typical.lib", fast = "build/mcf_frontend/place/mcf_frontend_fast.lib" }

[[macro]]
name = "fakeram_256x64"
model = ["model/macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["model/macros/fakeregfile_128x64.sv"]

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "csr_rst_n"]
modes = ["func"]
reason = "asserted asynchronously at the pins, released through the two-flop synchronizers of each domain"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "csr_rst_n"]
modes = ["shift"]
reason = "shift mode times the resets as data, and the synchronizers stay off the chains"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain flops after the floorplan and are chained after global placement"
