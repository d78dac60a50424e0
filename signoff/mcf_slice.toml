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
sources.VDD = [["M9", 9.740, 12.0], ["M9", 9.740, 16.0], ["M9", 9.740, 20.0], ["M9", 9.740, 24.0], ["M9", 9.740, 28.0], ["M9", 9.740, 62.0], ["M9", 9.740, 66.0], ["M9", 9.740, 70.0], ["M9", 9.740, 74.0], ["M9", 9.740, 78.0], ["M9", 9.740, 112.0], ["M9", 9.740, 116.0], ["M9", 9.740, 120.0], ["M9", 9.740, 124.0], ["M9", 9.740, 128.0], ["M9", 9.740, 162.0], ["M9", 9.740, 166.0], ["M9", 9.740, 170.0], ["M9", 9.740, 174.0], ["M9", 9.740, 178.0], ["M9", 58.892, 12.0], ["M9", 58.892, 16.0], ["M9", 58.892, 20.0], ["M9", 58.892, 24.0], ["M9", 58.892, 28.0], ["M9", 58.892, 62.0], ["M9", 58.892, 66.0], ["M9", 58.892, 70.0], ["M9", 58.892, 74.0], ["M9", 58.892, 78.0], ["M9", 58.892, 112.0], ["M9", 58.892, 116.0], ["M9", 58.892, 120.0], ["M9", 58.892, 124.0], ["M9", 58.892, 128.0], ["M9", 58.892, 162.0], ["M9", 58.892, 166.0], ["M9", 58.892, 170.0], ["M9", 58.892, 174.0], ["M9", 58.892, 178.0], ["M9", 108.044, 12.0], ["M9", 108.044, 16.0], ["M9", 108.044, 20.0], ["M9", 108.044, 24.0], ["M9", 108.044, 28.0], ["M9", 108.044, 62.0], ["M9", 108.044, 66.0], ["M9", 108.044, 70.0], ["M9", 108.044, 74.0], ["M9", 108.044, 78.0], ["M9", 108.044, 112.0], ["M9", 108.044, 116.0], ["M9", 108.044, 120.0], ["M9", 108.044, 124.0], ["M9", 108.044, 128.0], ["M9", 108.044, 162.0], ["M9", 108.044, 166.0], ["M9", 108.044, 170.0], ["M9", 108.044, 174.0], ["M9", 108.044, 178.0], ["M9", 157.196, 12.0], ["M9", 157.196, 16.0], ["M9", 157.196, 20.0], ["M9", 157.196, 24.0], ["M9", 157.196, 28.0], ["M9", 157.196, 62.0], ["M9", 157.196, 66.0], ["M9", 157.196, 70.0], ["M9", 157.196, 74.0], ["M9", 157.196, 78.0], ["M9", 157.196, 112.0], ["M9", 157.196, 116.0], ["M9", 157.196, 120.0], ["M9", 157.196, 124.0], ["M9", 157.196, 128.0], ["M9", 157.196, 162.0], ["M9", 157.196, 166.0], ["M9", 157.196, 170.0], ["M9", 157.196, 174.0], ["M9", 157.196, 178.0], ["M9", 206.348, 12.0], ["M9", 206.348, 16.0], ["M9", 206.348, 20.0], ["M9", 206.348, 24.0], ["M9", 206.348, 28.0], ["M9", 206.348, 62.0], ["M9", 206.348, 66.0], ["M9", 206.348, 70.0], ["M9", 206.348, 74.0], ["M9", 206.348, 78.0], ["M9", 206.348, 112.0], ["M9", 206.348, 116.0], ["M9", 206.348, 120.0], ["M9", 206.348, 124.0], ["M9", 206.348, 128.0], ["M9", 206.348, 162.0], ["M9", 206.348, 166.0], ["M9", 206.348, 170.0], ["M9", 206.348, 174.0], ["M9", 206.348, 178.0], ["M9", 255.500, 12.0], ["M9", 255.500, 16.0], ["M9", 255.500, 20.0], ["M9", 255.500, 24.0], ["M9", 255.500, 28.0], ["M9", 255.500, 62.0], ["M9", 255.500, 66.0], ["M9", 255.500, 70.0], ["M9", 255.500, 74.0], ["M9", 255.500, 78.0], ["M9", 255.500, 112.0], ["M9", 255.500, 116.0], ["M9", 255.500, 120.0], ["M9", 255.500, 124.0], ["M9", 255.500, 128.0], ["M9", 255.500, 162.0], ["M9", 255.500, 166.0], ["M9", 255.500, 170.0], ["M9", 255.500, 174.0], ["M9", 255.500, 178.0], ["M9", 304.652, 12.0], ["M9", 304.652, 16.0], ["M9", 304.652, 20.0], ["M9", 304.652, 24.0], ["M9", 304.652, 28.0], ["M9", 304.652, 62.0], ["M9", 304.652, 66.0], ["M9", 304.652, 70.0], ["M9", 304.652, 74.0], ["M9", 304.652, 78.0], ["M9", 304.652, 112.0], ["M9", 304.652, 116.0], ["M9", 304.652, 120.0], ["M9", 304.652, 124.0], ["M9", 304.652, 128.0], ["M9", 304.652, 162.0], ["M9", 304.652, 166.0], ["M9", 304.652, 170.0], ["M9", 304.652, 174.0], ["M9", 304.652, 178.0]]
sources.VSS = [["M9", 6.540, 37.0], ["M9", 6.540, 41.0], ["M9", 6.540, 45.0], ["M9", 6.540, 49.0], ["M9", 6.540, 53.0], ["M9", 6.540, 87.0], ["M9", 6.540, 91.0], ["M9", 6.540, 95.0], ["M9", 6.540, 99.0], ["M9", 6.540, 103.0], ["M9", 6.540, 137.0], ["M9", 6.540, 141.0], ["M9", 6.540, 145.0], ["M9", 6.540, 149.0], ["M9", 6.540, 153.0], ["M9", 6.540, 187.0], ["M9", 6.540, 191.0], ["M9", 6.540, 195.0], ["M9", 6.540, 199.0], ["M9", 6.540, 203.0], ["M9", 55.692, 37.0], ["M9", 55.692, 41.0], ["M9", 55.692, 45.0], ["M9", 55.692, 49.0], ["M9", 55.692, 53.0], ["M9", 55.692, 87.0], ["M9", 55.692, 91.0], ["M9", 55.692, 95.0], ["M9", 55.692, 99.0], ["M9", 55.692, 103.0], ["M9", 55.692, 137.0], ["M9", 55.692, 141.0], ["M9", 55.692, 145.0], ["M9", 55.692, 149.0], ["M9", 55.692, 153.0], ["M9", 55.692, 187.0], ["M9", 55.692, 191.0], ["M9", 55.692, 195.0], ["M9", 55.692, 199.0], ["M9", 55.692, 203.0], ["M9", 104.844, 37.0], ["M9", 104.844, 41.0], ["M9", 104.844, 45.0], ["M9", 104.844, 49.0], ["M9", 104.844, 53.0], ["M9", 104.844, 87.0], ["M9", 104.844, 91.0], ["M9", 104.844, 95.0], ["M9", 104.844, 99.0], ["M9", 104.844, 103.0], ["M9", 104.844, 137.0], ["M9", 104.844, 141.0], ["M9", 104.844, 145.0], ["M9", 104.844, 149.0], ["M9", 104.844, 153.0], ["M9", 104.844, 187.0], ["M9", 104.844, 191.0], ["M9", 104.844, 195.0], ["M9", 104.844, 199.0], ["M9", 104.844, 203.0], ["M9", 153.996, 37.0], ["M9", 153.996, 41.0], ["M9", 153.996, 45.0], ["M9", 153.996, 49.0], ["M9", 153.996, 53.0], ["M9", 153.996, 87.0], ["M9", 153.996, 91.0], ["M9", 153.996, 95.0], ["M9", 153.996, 99.0], ["M9", 153.996, 103.0], ["M9", 153.996, 137.0], ["M9", 153.996, 141.0], ["M9", 153.996, 145.0], ["M9", 153.996, 149.0], ["M9", 153.996, 153.0], ["M9", 153.996, 187.0], ["M9", 153.996, 191.0], ["M9", 153.996, 195.0], ["M9", 153.996, 199.0], ["M9", 153.996, 203.0], ["M9", 203.148, 37.0], ["M9", 203.148, 41.0], ["M9", 203.148, 45.0], ["M9", 203.148, 49.0], ["M9", 203.148, 53.0], ["M9", 203.148, 87.0], ["M9", 203.148, 91.0], ["M9", 203.148, 95.0], ["M9", 203.148, 99.0], ["M9", 203.148, 103.0], ["M9", 203.148, 137.0], ["M9", 203.148, 141.0], ["M9", 203.148, 145.0], ["M9", 203.148, 149.0], ["M9", 203.148, 153.0], ["M9", 203.148, 187.0], ["M9", 203.148, 191.0], ["M9", 203.148, 195.0], ["M9", 203.148, 199.0], ["M9", 203.148, 203.0], ["M9", 252.300, 37.0], ["M9", 252.300, 41.0], ["M9", 252.300, 45.0], ["M9", 252.300, 49.0], ["M9", 252.300, 53.0], ["M9", 252.300, 87.0], ["M9", 252.300, 91.0], ["M9", 252.300, 95.0], ["M9", 252.300, 99.0], ["M9", 252.300, 103.0], ["M9", 252.300, 137.0], ["M9", 252.300, 141.0], ["M9", 252.300, 145.0], ["M9", 252.300, 149.0], ["M9", 252.300, 153.0], ["M9", 252.300, 187.0], ["M9", 252.300, 191.0], ["M9", 252.300, 195.0], ["M9", 252.300, 199.0], ["M9", 252.300, 203.0], ["M9", 301.452, 37.0], ["M9", 301.452, 41.0], ["M9", 301.452, 45.0], ["M9", 301.452, 49.0], ["M9", 301.452, 53.0], ["M9", 301.452, 87.0], ["M9", 301.452, 91.0], ["M9", 301.452, 95.0], ["M9", 301.452, 99.0], ["M9", 301.452, 103.0], ["M9", 301.452, 137.0], ["M9", 301.452, 141.0], ["M9", 301.452, 145.0], ["M9", 301.452, 149.0], ["M9", 301.452, 153.0], ["M9", 301.452, 187.0], ["M9", 301.452, 191.0], ["M9", 301.452, 195.0], ["M9", 301.452, 199.0], ["M9", 301.452, 203.0]]
