include = "signoff/mcf_slice.limits.toml"
design = "designs/mcf_slice.json"
name = "mcf_slice-$revision"
# csr_clk is core_clk divided by two outside the slice, and both are created at their ports with
# a common origin, so every transfer between them is synchronous and timed as one core cycle.
related_clocks = [["core_clk", "csr_clk"]]

# Revision b moves the north edge in (-D revision=b); each revision's layout has its own folder.
# The partitions are read from their routed hand-off views; early sign-off of a placed top,
# before they are routed, takes their placement views (-D blocks=place).
[vars]
revision = "a"
blocks = "views"

[files]
synth = "build/mcf_slice/synth/synth.v"
def = "build/mcf_slice_$revision/eco/eco.def"
gds = "build/mcf_slice_$revision/final/mcf_slice.gds"

[[mode]]
name = "func"
sdc = ["constraints/mcf_slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mcf_slice_shift.sdc"]

[[macro]]
name = "mcf_quadrant"
lef = "build/mcf_quadrant/$blocks/mcf_quadrant.lef"
gds = "build/mcf_quadrant/views/mcf_quadrant.gds"
lib = { slow = "build/mcf_quadrant/$blocks/mcf_quadrant_slow.lib", typical = "build/mcf_quadrant/$blocks/mcf_quadrant_typical.lib", fast = "build/mcf_quadrant/$blocks/mcf_quadrant_fast.lib" }
report = "build/mcf_quadrant/signoff/report.json"

[[macro]]
name = "mcf_frontend"
lef = "build/mcf_frontend/$blocks/mcf_frontend.lef"
gds = "build/mcf_frontend/views/mcf_frontend.gds"
lib = { slow = "build/mcf_frontend/$blocks/mcf_frontend_slow.lib", typical = "build/mcf_frontend/$blocks/mcf_frontend_typical.lib", fast = "build/mcf_frontend/$blocks/mcf_frontend_fast.lib" }
report = "build/mcf_frontend/signoff/report.json"

[[macro]]
name = "fakeram_256x64"
model = ["model/macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["model/macros/fakeregfile_128x64.sv"]

[[allow]]
what = "constant_output"
names = ["axil_bresp[0]", "axil_rresp[0]"]
reason = "the slave answers only OKAY (00) or SLVERR (10), as the interface specification's register section states, so bit 0 of each response is 0"

[[allow]]
what = "unread_input"
names = ["axil_araddr[0]", "axil_araddr[1]", "axil_awaddr[0]", "axil_awaddr[1]"]
reason = "registers are whole 32-bit words, and the interface specification's register section has the slave ignore address bits 1:0"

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

[[coverage.exclude]]
module = "top_csr_regs"
text = ["end else if (register_write) begin"]
reason = "the configuration flops clock only through u_config_gate, enabled in reset, on a register write and on a table load, so no functional edge reaches them with all three at 0; the gate opens otherwise only with scan_en at 1, where the scan flops take their chain"

# Bumps on the M9 straps, from scripts/bump_sources.py on revision A's placed DEF; the same points serve both revisions.
[power]
sources.VDD = [["M9", 9.740, 22.13], ["M9", 9.740, 26.13], ["M9", 9.740, 30.13], ["M9", 9.740, 34.13], ["M9", 9.740, 38.13], ["M9", 58.892, 22.13], ["M9", 58.892, 26.13], ["M9", 58.892, 30.13], ["M9", 58.892, 34.13], ["M9", 58.892, 38.13], ["M9", 108.044, 22.13], ["M9", 108.044, 26.13], ["M9", 108.044, 30.13], ["M9", 108.044, 34.13], ["M9", 108.044, 38.13], ["M9", 157.196, 22.13], ["M9", 157.196, 26.13], ["M9", 157.196, 30.13], ["M9", 157.196, 34.13], ["M9", 157.196, 38.13], ["M9", 206.348, 22.13], ["M9", 206.348, 26.13], ["M9", 206.348, 30.13], ["M9", 206.348, 34.13], ["M9", 206.348, 38.13], ["M9", 255.500, 22.13], ["M9", 255.500, 26.13], ["M9", 255.500, 30.13], ["M9", 255.500, 34.13], ["M9", 255.500, 38.13], ["M9", 304.652, 22.13], ["M9", 304.652, 26.13], ["M9", 304.652, 30.13], ["M9", 304.652, 34.13], ["M9", 304.652, 38.13], ["M9", 9.740, 82.61], ["M9", 9.740, 86.61], ["M9", 9.740, 90.61], ["M9", 9.740, 94.61], ["M9", 9.740, 98.61], ["M9", 58.892, 82.61], ["M9", 58.892, 86.61], ["M9", 58.892, 90.61], ["M9", 58.892, 94.61], ["M9", 58.892, 98.61], ["M9", 108.044, 82.61], ["M9", 108.044, 86.61], ["M9", 108.044, 90.61], ["M9", 108.044, 94.61], ["M9", 108.044, 98.61], ["M9", 157.196, 82.61], ["M9", 157.196, 86.61], ["M9", 157.196, 90.61], ["M9", 157.196, 94.61], ["M9", 157.196, 98.61], ["M9", 206.348, 82.61], ["M9", 206.348, 86.61], ["M9", 206.348, 90.61], ["M9", 206.348, 94.61], ["M9", 206.348, 98.61], ["M9", 255.500, 82.61], ["M9", 255.500, 86.61], ["M9", 255.500, 90.61], ["M9", 255.500, 94.61], ["M9", 255.500, 98.61], ["M9", 304.652, 82.61], ["M9", 304.652, 86.61], ["M9", 304.652, 90.61], ["M9", 304.652, 94.61], ["M9", 304.652, 98.61], ["M9", 9.740, 143.09], ["M9", 9.740, 147.09], ["M9", 9.740, 151.09], ["M9", 9.740, 155.09], ["M9", 9.740, 159.09], ["M9", 58.892, 143.09], ["M9", 58.892, 147.09], ["M9", 58.892, 151.09], ["M9", 58.892, 155.09], ["M9", 58.892, 159.09], ["M9", 108.044, 143.09], ["M9", 108.044, 147.09], ["M9", 108.044, 151.09], ["M9", 108.044, 155.09], ["M9", 108.044, 159.09], ["M9", 157.196, 143.09], ["M9", 157.196, 147.09], ["M9", 157.196, 151.09], ["M9", 157.196, 155.09], ["M9", 157.196, 159.09], ["M9", 206.348, 143.09], ["M9", 206.348, 147.09], ["M9", 206.348, 151.09], ["M9", 206.348, 155.09], ["M9", 206.348, 159.09], ["M9", 255.500, 143.09], ["M9", 255.500, 147.09], ["M9", 255.500, 151.09], ["M9", 255.500, 155.09], ["M9", 255.500, 159.09], ["M9", 304.652, 143.09], ["M9", 304.652, 147.09], ["M9", 304.652, 151.09], ["M9", 304.652, 155.09], ["M9", 304.652, 159.09], ["M9", 9.740, 203.58], ["M9", 9.740, 207.58], ["M9", 9.740, 211.58], ["M9", 9.740, 215.58], ["M9", 9.740, 219.58], ["M9", 58.892, 203.58], ["M9", 58.892, 207.58], ["M9", 58.892, 211.58], ["M9", 58.892, 215.58], ["M9", 58.892, 219.58], ["M9", 108.044, 203.58], ["M9", 108.044, 207.58], ["M9", 108.044, 211.58], ["M9", 108.044, 215.58], ["M9", 108.044, 219.58], ["M9", 157.196, 203.58], ["M9", 157.196, 207.58], ["M9", 157.196, 211.58], ["M9", 157.196, 215.58], ["M9", 157.196, 219.58], ["M9", 206.348, 203.58], ["M9", 206.348, 207.58], ["M9", 206.348, 211.58], ["M9", 206.348, 215.58], ["M9", 206.348, 219.58], ["M9", 255.500, 203.58], ["M9", 255.500, 207.58], ["M9", 255.500, 211.58], ["M9", 255.500, 215.58], ["M9", 255.500, 219.58], ["M9", 304.652, 203.58], ["M9", 304.652, 207.58], ["M9", 304.652, 211.58], ["M9", 304.652, 215.58], ["M9", 304.652, 219.58]]
sources.VSS = [["M9", 31.116, 22.13], ["M9", 31.116, 26.13], ["M9", 31.116, 30.13], ["M9", 31.116, 34.13], ["M9", 31.116, 38.13], ["M9", 80.268, 22.13], ["M9", 80.268, 26.13], ["M9", 80.268, 30.13], ["M9", 80.268, 34.13], ["M9", 80.268, 38.13], ["M9", 129.420, 22.13], ["M9", 129.420, 26.13], ["M9", 129.420, 30.13], ["M9", 129.420, 34.13], ["M9", 129.420, 38.13], ["M9", 178.572, 22.13], ["M9", 178.572, 26.13], ["M9", 178.572, 30.13], ["M9", 178.572, 34.13], ["M9", 178.572, 38.13], ["M9", 227.724, 22.13], ["M9", 227.724, 26.13], ["M9", 227.724, 30.13], ["M9", 227.724, 34.13], ["M9", 227.724, 38.13], ["M9", 276.876, 22.13], ["M9", 276.876, 26.13], ["M9", 276.876, 30.13], ["M9", 276.876, 34.13], ["M9", 276.876, 38.13], ["M9", 31.116, 82.61], ["M9", 31.116, 86.61], ["M9", 31.116, 90.61], ["M9", 31.116, 94.61], ["M9", 31.116, 98.61], ["M9", 80.268, 82.61], ["M9", 80.268, 86.61], ["M9", 80.268, 90.61], ["M9", 80.268, 94.61], ["M9", 80.268, 98.61], ["M9", 129.420, 82.61], ["M9", 129.420, 86.61], ["M9", 129.420, 90.61], ["M9", 129.420, 94.61], ["M9", 129.420, 98.61], ["M9", 178.572, 82.61], ["M9", 178.572, 86.61], ["M9", 178.572, 90.61], ["M9", 178.572, 94.61], ["M9", 178.572, 98.61], ["M9", 227.724, 82.61], ["M9", 227.724, 86.61], ["M9", 227.724, 90.61], ["M9", 227.724, 94.61], ["M9", 227.724, 98.61], ["M9", 276.876, 82.61], ["M9", 276.876, 86.61], ["M9", 276.876, 90.61], ["M9", 276.876, 94.61], ["M9", 276.876, 98.61], ["M9", 31.116, 143.09], ["M9", 31.116, 147.09], ["M9", 31.116, 151.09], ["M9", 31.116, 155.09], ["M9", 31.116, 159.09], ["M9", 80.268, 143.09], ["M9", 80.268, 147.09], ["M9", 80.268, 151.09], ["M9", 80.268, 155.09], ["M9", 80.268, 159.09], ["M9", 129.420, 143.09], ["M9", 129.420, 147.09], ["M9", 129.420, 151.09], ["M9", 129.420, 155.09], ["M9", 129.420, 159.09], ["M9", 178.572, 143.09], ["M9", 178.572, 147.09], ["M9", 178.572, 151.09], ["M9", 178.572, 155.09], ["M9", 178.572, 159.09], ["M9", 227.724, 143.09], ["M9", 227.724, 147.09], ["M9", 227.724, 151.09], ["M9", 227.724, 155.09], ["M9", 227.724, 159.09], ["M9", 276.876, 143.09], ["M9", 276.876, 147.09], ["M9", 276.876, 151.09], ["M9", 276.876, 155.09], ["M9", 276.876, 159.09], ["M9", 31.116, 203.58], ["M9", 31.116, 207.58], ["M9", 31.116, 211.58], ["M9", 31.116, 215.58], ["M9", 31.116, 219.58], ["M9", 80.268, 203.58], ["M9", 80.268, 207.58], ["M9", 80.268, 211.58], ["M9", 80.268, 215.58], ["M9", 80.268, 219.58], ["M9", 129.420, 203.58], ["M9", 129.420, 207.58], ["M9", 129.420, 211.58], ["M9", 129.420, 215.58], ["M9", 129.420, 219.58], ["M9", 178.572, 203.58], ["M9", 178.572, 207.58], ["M9", 178.572, 211.58], ["M9", 178.572, 215.58], ["M9", 178.572, 219.58], ["M9", 227.724, 203.58], ["M9", 227.724, 207.58], ["M9", 227.724, 211.58], ["M9", 227.724, 215.58], ["M9", 227.724, 219.58], ["M9", 276.876, 203.58], ["M9", 276.876, 207.58], ["M9", 276.876, 211.58], ["M9", 276.876, 215.58], ["M9", 276.876, 219.58]]
