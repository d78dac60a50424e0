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

# Bumps on the M9 straps, from scripts/bump_sources.py on the placed DEF; the same points serve both revisions.
[power]
sources.VDD = [["M9", 9.740, 20.38], ["M9", 9.740, 24.38], ["M9", 9.740, 28.38], ["M9", 9.740, 32.38], ["M9", 9.740, 36.38], ["M9", 58.892, 20.38], ["M9", 58.892, 24.38], ["M9", 58.892, 28.38], ["M9", 58.892, 32.38], ["M9", 58.892, 36.38], ["M9", 108.044, 20.38], ["M9", 108.044, 24.38], ["M9", 108.044, 28.38], ["M9", 108.044, 32.38], ["M9", 108.044, 36.38], ["M9", 157.196, 20.38], ["M9", 157.196, 24.38], ["M9", 157.196, 28.38], ["M9", 157.196, 32.38], ["M9", 157.196, 36.38], ["M9", 206.348, 20.38], ["M9", 206.348, 24.38], ["M9", 206.348, 28.38], ["M9", 206.348, 32.38], ["M9", 206.348, 36.38], ["M9", 255.500, 20.38], ["M9", 255.500, 24.38], ["M9", 255.500, 28.38], ["M9", 255.500, 32.38], ["M9", 255.500, 36.38], ["M9", 304.652, 20.38], ["M9", 304.652, 24.38], ["M9", 304.652, 28.38], ["M9", 304.652, 32.38], ["M9", 304.652, 36.38], ["M9", 9.740, 77.40], ["M9", 9.740, 81.40], ["M9", 9.740, 85.40], ["M9", 9.740, 89.40], ["M9", 9.740, 93.40], ["M9", 58.892, 77.40], ["M9", 58.892, 81.40], ["M9", 58.892, 85.40], ["M9", 58.892, 89.40], ["M9", 58.892, 93.40], ["M9", 108.044, 77.40], ["M9", 108.044, 81.40], ["M9", 108.044, 85.40], ["M9", 108.044, 89.40], ["M9", 108.044, 93.40], ["M9", 157.196, 77.40], ["M9", 157.196, 81.40], ["M9", 157.196, 85.40], ["M9", 157.196, 89.40], ["M9", 157.196, 93.40], ["M9", 206.348, 77.40], ["M9", 206.348, 81.40], ["M9", 206.348, 85.40], ["M9", 206.348, 89.40], ["M9", 206.348, 93.40], ["M9", 255.500, 77.40], ["M9", 255.500, 81.40], ["M9", 255.500, 85.40], ["M9", 255.500, 89.40], ["M9", 255.500, 93.40], ["M9", 304.652, 77.40], ["M9", 304.652, 81.40], ["M9", 304.652, 85.40], ["M9", 304.652, 89.40], ["M9", 304.652, 93.40], ["M9", 9.740, 134.43], ["M9", 9.740, 138.43], ["M9", 9.740, 142.43], ["M9", 9.740, 146.43], ["M9", 9.740, 150.43], ["M9", 58.892, 134.43], ["M9", 58.892, 138.43], ["M9", 58.892, 142.43], ["M9", 58.892, 146.43], ["M9", 58.892, 150.43], ["M9", 108.044, 134.43], ["M9", 108.044, 138.43], ["M9", 108.044, 142.43], ["M9", 108.044, 146.43], ["M9", 108.044, 150.43], ["M9", 157.196, 134.43], ["M9", 157.196, 138.43], ["M9", 157.196, 142.43], ["M9", 157.196, 146.43], ["M9", 157.196, 150.43], ["M9", 206.348, 134.43], ["M9", 206.348, 138.43], ["M9", 206.348, 142.43], ["M9", 206.348, 146.43], ["M9", 206.348, 150.43], ["M9", 255.500, 134.43], ["M9", 255.500, 138.43], ["M9", 255.500, 142.43], ["M9", 255.500, 146.43], ["M9", 255.500, 150.43], ["M9", 304.652, 134.43], ["M9", 304.652, 138.43], ["M9", 304.652, 142.43], ["M9", 304.652, 146.43], ["M9", 304.652, 150.43], ["M9", 9.740, 191.26], ["M9", 9.740, 195.26], ["M9", 9.740, 199.26], ["M9", 9.740, 203.26], ["M9", 9.740, 207.26], ["M9", 58.892, 191.26], ["M9", 58.892, 195.26], ["M9", 58.892, 199.26], ["M9", 58.892, 203.26], ["M9", 58.892, 207.26], ["M9", 108.044, 191.26], ["M9", 108.044, 195.26], ["M9", 108.044, 199.26], ["M9", 108.044, 203.26], ["M9", 108.044, 207.26], ["M9", 157.196, 191.26], ["M9", 157.196, 195.26], ["M9", 157.196, 199.26], ["M9", 157.196, 203.26], ["M9", 157.196, 207.26], ["M9", 206.348, 191.26], ["M9", 206.348, 195.26], ["M9", 206.348, 199.26], ["M9", 206.348, 203.26], ["M9", 206.348, 207.26], ["M9", 255.500, 191.26], ["M9", 255.500, 195.26], ["M9", 255.500, 199.26], ["M9", 255.500, 203.26], ["M9", 255.500, 207.26], ["M9", 304.652, 191.26], ["M9", 304.652, 195.26], ["M9", 304.652, 199.26], ["M9", 304.652, 203.26], ["M9", 304.652, 207.26]]
sources.VSS = [["M9", 31.116, 20.38], ["M9", 31.116, 24.38], ["M9", 31.116, 28.38], ["M9", 31.116, 32.38], ["M9", 31.116, 36.38], ["M9", 80.268, 20.38], ["M9", 80.268, 24.38], ["M9", 80.268, 28.38], ["M9", 80.268, 32.38], ["M9", 80.268, 36.38], ["M9", 129.420, 20.38], ["M9", 129.420, 24.38], ["M9", 129.420, 28.38], ["M9", 129.420, 32.38], ["M9", 129.420, 36.38], ["M9", 178.572, 20.38], ["M9", 178.572, 24.38], ["M9", 178.572, 28.38], ["M9", 178.572, 32.38], ["M9", 178.572, 36.38], ["M9", 227.724, 20.38], ["M9", 227.724, 24.38], ["M9", 227.724, 28.38], ["M9", 227.724, 32.38], ["M9", 227.724, 36.38], ["M9", 276.876, 20.38], ["M9", 276.876, 24.38], ["M9", 276.876, 28.38], ["M9", 276.876, 32.38], ["M9", 276.876, 36.38], ["M9", 31.116, 77.40], ["M9", 31.116, 81.40], ["M9", 31.116, 85.40], ["M9", 31.116, 89.40], ["M9", 31.116, 93.40], ["M9", 80.268, 77.40], ["M9", 80.268, 81.40], ["M9", 80.268, 85.40], ["M9", 80.268, 89.40], ["M9", 80.268, 93.40], ["M9", 129.420, 77.40], ["M9", 129.420, 81.40], ["M9", 129.420, 85.40], ["M9", 129.420, 89.40], ["M9", 129.420, 93.40], ["M9", 178.572, 77.40], ["M9", 178.572, 81.40], ["M9", 178.572, 85.40], ["M9", 178.572, 89.40], ["M9", 178.572, 93.40], ["M9", 227.724, 77.40], ["M9", 227.724, 81.40], ["M9", 227.724, 85.40], ["M9", 227.724, 89.40], ["M9", 227.724, 93.40], ["M9", 276.876, 77.40], ["M9", 276.876, 81.40], ["M9", 276.876, 85.40], ["M9", 276.876, 89.40], ["M9", 276.876, 93.40], ["M9", 31.116, 134.43], ["M9", 31.116, 138.43], ["M9", 31.116, 142.43], ["M9", 31.116, 146.43], ["M9", 31.116, 150.43], ["M9", 80.268, 134.43], ["M9", 80.268, 138.43], ["M9", 80.268, 142.43], ["M9", 80.268, 146.43], ["M9", 80.268, 150.43], ["M9", 129.420, 134.43], ["M9", 129.420, 138.43], ["M9", 129.420, 142.43], ["M9", 129.420, 146.43], ["M9", 129.420, 150.43], ["M9", 178.572, 134.43], ["M9", 178.572, 138.43], ["M9", 178.572, 142.43], ["M9", 178.572, 146.43], ["M9", 178.572, 150.43], ["M9", 227.724, 134.43], ["M9", 227.724, 138.43], ["M9", 227.724, 142.43], ["M9", 227.724, 146.43], ["M9", 227.724, 150.43], ["M9", 276.876, 134.43], ["M9", 276.876, 138.43], ["M9", 276.876, 142.43], ["M9", 276.876, 146.43], ["M9", 276.876, 150.43], ["M9", 31.116, 191.26], ["M9", 31.116, 195.26], ["M9", 31.116, 199.26], ["M9", 31.116, 203.26], ["M9", 31.116, 207.26], ["M9", 80.268, 191.26], ["M9", 80.268, 195.26], ["M9", 80.268, 199.26], ["M9", 80.268, 203.26], ["M9", 80.268, 207.26], ["M9", 129.420, 191.26], ["M9", 129.420, 195.26], ["M9", 129.420, 199.26], ["M9", 129.420, 203.26], ["M9", 129.420, 207.26], ["M9", 178.572, 191.26], ["M9", 178.572, 195.26], ["M9", 178.572, 199.26], ["M9", 178.572, 203.26], ["M9", 178.572, 207.26], ["M9", 227.724, 191.26], ["M9", 227.724, 195.26], ["M9", 227.724, 199.26], ["M9", 227.724, 203.26], ["M9", 227.724, 207.26], ["M9", 276.876, 191.26], ["M9", 276.876, 195.26], ["M9", 276.876, 199.26], ["M9", 276.876, 203.26], ["M9", 276.876, 207.26]]
