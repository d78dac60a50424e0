include = "signoff/mcf_slice_eco.limits.toml"
design = "designs/mcf_slice_eco.json"
name = "mcf_slice_eco-$revision"
# csr_clk is core_clk divided by two outside the slice, and both are created at their ports with
# a common origin, so every transfer between them is synchronous and timed as one core cycle.
related_clocks = [["core_clk", "csr_clk"]]

# Release 1.1: the functional ECO on each revision's routed release 1.0 top (-D revision=b).
# The netlist is the resynthesized patched RTL; the partitions are release 1.0's.
[vars]
revision = "a"
blocks = "views"

[files]
synth = "build/eco/synth/synth.v"
def = "build/eco/$revision/eco/eco.def"
gds = "build/eco/$revision/final/mcf_slice.gds"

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
sources.VDD = [["M9", 9.740, 21.19], ["M9", 9.740, 25.19], ["M9", 9.740, 29.19], ["M9", 9.740, 33.19], ["M9", 9.740, 37.19], ["M9", 58.892, 21.19], ["M9", 58.892, 25.19], ["M9", 58.892, 29.19], ["M9", 58.892, 33.19], ["M9", 58.892, 37.19], ["M9", 108.044, 21.19], ["M9", 108.044, 25.19], ["M9", 108.044, 29.19], ["M9", 108.044, 33.19], ["M9", 108.044, 37.19], ["M9", 157.196, 21.19], ["M9", 157.196, 25.19], ["M9", 157.196, 29.19], ["M9", 157.196, 33.19], ["M9", 157.196, 37.19], ["M9", 206.348, 21.19], ["M9", 206.348, 25.19], ["M9", 206.348, 29.19], ["M9", 206.348, 33.19], ["M9", 206.348, 37.19], ["M9", 255.500, 21.19], ["M9", 255.500, 25.19], ["M9", 255.500, 29.19], ["M9", 255.500, 33.19], ["M9", 255.500, 37.19], ["M9", 304.652, 21.19], ["M9", 304.652, 25.19], ["M9", 304.652, 29.19], ["M9", 304.652, 33.19], ["M9", 304.652, 37.19], ["M9", 9.740, 79.75], ["M9", 9.740, 83.75], ["M9", 9.740, 87.75], ["M9", 9.740, 91.75], ["M9", 9.740, 95.75], ["M9", 58.892, 79.75], ["M9", 58.892, 83.75], ["M9", 58.892, 87.75], ["M9", 58.892, 91.75], ["M9", 58.892, 95.75], ["M9", 108.044, 79.75], ["M9", 108.044, 83.75], ["M9", 108.044, 87.75], ["M9", 108.044, 91.75], ["M9", 108.044, 95.75], ["M9", 157.196, 79.75], ["M9", 157.196, 83.75], ["M9", 157.196, 87.75], ["M9", 157.196, 91.75], ["M9", 157.196, 95.75], ["M9", 206.348, 79.75], ["M9", 206.348, 83.75], ["M9", 206.348, 87.75], ["M9", 206.348, 91.75], ["M9", 206.348, 95.75], ["M9", 255.500, 79.75], ["M9", 255.500, 83.75], ["M9", 255.500, 87.75], ["M9", 255.500, 91.75], ["M9", 255.500, 95.75], ["M9", 304.652, 79.75], ["M9", 304.652, 83.75], ["M9", 304.652, 87.75], ["M9", 304.652, 91.75], ["M9", 304.652, 95.75], ["M9", 9.740, 138.31], ["M9", 9.740, 142.31], ["M9", 9.740, 146.31], ["M9", 9.740, 150.31], ["M9", 9.740, 154.31], ["M9", 58.892, 138.31], ["M9", 58.892, 142.31], ["M9", 58.892, 146.31], ["M9", 58.892, 150.31], ["M9", 58.892, 154.31], ["M9", 108.044, 138.31], ["M9", 108.044, 142.31], ["M9", 108.044, 146.31], ["M9", 108.044, 150.31], ["M9", 108.044, 154.31], ["M9", 157.196, 138.31], ["M9", 157.196, 142.31], ["M9", 157.196, 146.31], ["M9", 157.196, 150.31], ["M9", 157.196, 154.31], ["M9", 206.348, 138.31], ["M9", 206.348, 142.31], ["M9", 206.348, 146.31], ["M9", 206.348, 150.31], ["M9", 206.348, 154.31], ["M9", 255.500, 138.31], ["M9", 255.500, 142.31], ["M9", 255.500, 146.31], ["M9", 255.500, 150.31], ["M9", 255.500, 154.31], ["M9", 304.652, 138.31], ["M9", 304.652, 142.31], ["M9", 304.652, 146.31], ["M9", 304.652, 150.31], ["M9", 304.652, 154.31], ["M9", 9.740, 197.06], ["M9", 9.740, 201.06], ["M9", 9.740, 205.06], ["M9", 9.740, 209.06], ["M9", 9.740, 213.06], ["M9", 58.892, 197.06], ["M9", 58.892, 201.06], ["M9", 58.892, 205.06], ["M9", 58.892, 209.06], ["M9", 58.892, 213.06], ["M9", 108.044, 197.06], ["M9", 108.044, 201.06], ["M9", 108.044, 205.06], ["M9", 108.044, 209.06], ["M9", 108.044, 213.06], ["M9", 157.196, 197.06], ["M9", 157.196, 201.06], ["M9", 157.196, 205.06], ["M9", 157.196, 209.06], ["M9", 157.196, 213.06], ["M9", 206.348, 197.06], ["M9", 206.348, 201.06], ["M9", 206.348, 205.06], ["M9", 206.348, 209.06], ["M9", 206.348, 213.06], ["M9", 255.500, 197.06], ["M9", 255.500, 201.06], ["M9", 255.500, 205.06], ["M9", 255.500, 209.06], ["M9", 255.500, 213.06], ["M9", 304.652, 197.06], ["M9", 304.652, 201.06], ["M9", 304.652, 205.06], ["M9", 304.652, 209.06], ["M9", 304.652, 213.06]]
sources.VSS = [["M9", 31.116, 21.19], ["M9", 31.116, 25.19], ["M9", 31.116, 29.19], ["M9", 31.116, 33.19], ["M9", 31.116, 37.19], ["M9", 80.268, 21.19], ["M9", 80.268, 25.19], ["M9", 80.268, 29.19], ["M9", 80.268, 33.19], ["M9", 80.268, 37.19], ["M9", 129.420, 21.19], ["M9", 129.420, 25.19], ["M9", 129.420, 29.19], ["M9", 129.420, 33.19], ["M9", 129.420, 37.19], ["M9", 178.572, 21.19], ["M9", 178.572, 25.19], ["M9", 178.572, 29.19], ["M9", 178.572, 33.19], ["M9", 178.572, 37.19], ["M9", 227.724, 21.19], ["M9", 227.724, 25.19], ["M9", 227.724, 29.19], ["M9", 227.724, 33.19], ["M9", 227.724, 37.19], ["M9", 276.876, 21.19], ["M9", 276.876, 25.19], ["M9", 276.876, 29.19], ["M9", 276.876, 33.19], ["M9", 276.876, 37.19], ["M9", 31.116, 79.75], ["M9", 31.116, 83.75], ["M9", 31.116, 87.75], ["M9", 31.116, 91.75], ["M9", 31.116, 95.75], ["M9", 80.268, 79.75], ["M9", 80.268, 83.75], ["M9", 80.268, 87.75], ["M9", 80.268, 91.75], ["M9", 80.268, 95.75], ["M9", 129.420, 79.75], ["M9", 129.420, 83.75], ["M9", 129.420, 87.75], ["M9", 129.420, 91.75], ["M9", 129.420, 95.75], ["M9", 178.572, 79.75], ["M9", 178.572, 83.75], ["M9", 178.572, 87.75], ["M9", 178.572, 91.75], ["M9", 178.572, 95.75], ["M9", 227.724, 79.75], ["M9", 227.724, 83.75], ["M9", 227.724, 87.75], ["M9", 227.724, 91.75], ["M9", 227.724, 95.75], ["M9", 276.876, 79.75], ["M9", 276.876, 83.75], ["M9", 276.876, 87.75], ["M9", 276.876, 91.75], ["M9", 276.876, 95.75], ["M9", 31.116, 138.31], ["M9", 31.116, 142.31], ["M9", 31.116, 146.31], ["M9", 31.116, 150.31], ["M9", 31.116, 154.31], ["M9", 80.268, 138.31], ["M9", 80.268, 142.31], ["M9", 80.268, 146.31], ["M9", 80.268, 150.31], ["M9", 80.268, 154.31], ["M9", 129.420, 138.31], ["M9", 129.420, 142.31], ["M9", 129.420, 146.31], ["M9", 129.420, 150.31], ["M9", 129.420, 154.31], ["M9", 178.572, 138.31], ["M9", 178.572, 142.31], ["M9", 178.572, 146.31], ["M9", 178.572, 150.31], ["M9", 178.572, 154.31], ["M9", 227.724, 138.31], ["M9", 227.724, 142.31], ["M9", 227.724, 146.31], ["M9", 227.724, 150.31], ["M9", 227.724, 154.31], ["M9", 276.876, 138.31], ["M9", 276.876, 142.31], ["M9", 276.876, 146.31], ["M9", 276.876, 150.31], ["M9", 276.876, 154.31], ["M9", 31.116, 197.06], ["M9", 31.116, 201.06], ["M9", 31.116, 205.06], ["M9", 31.116, 209.06], ["M9", 31.116, 213.06], ["M9", 80.268, 197.06], ["M9", 80.268, 201.06], ["M9", 80.268, 205.06], ["M9", 80.268, 209.06], ["M9", 80.268, 213.06], ["M9", 129.420, 197.06], ["M9", 129.420, 201.06], ["M9", 129.420, 205.06], ["M9", 129.420, 209.06], ["M9", 129.420, 213.06], ["M9", 178.572, 197.06], ["M9", 178.572, 201.06], ["M9", 178.572, 205.06], ["M9", 178.572, 209.06], ["M9", 178.572, 213.06], ["M9", 227.724, 197.06], ["M9", 227.724, 201.06], ["M9", 227.724, 205.06], ["M9", 227.724, 209.06], ["M9", 227.724, 213.06], ["M9", 276.876, 197.06], ["M9", 276.876, 201.06], ["M9", 276.876, 205.06], ["M9", 276.876, 209.06], ["M9", 276.876, 213.06]]

# The released layout of the same revision; only the patch's cells and the nets they touch change.
[frozen]
start = "build/mcf_slice_$revision/eco/eco.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["u_combine/alloc_slice_q*", "u_combine/g_entry*.slice*"]
reason = "the ECO's new flops: the slice number of each entry and its allocation register, placed beside a flop of their own clock and joined to the entries' gated clocks"

# The ECO's own targets. The patch (scripts/eco_patch.py) plans 186 new cells in each revision:
# 58 flops and the 128 gates of their input logic and of disp_ingress[5:4]. The design-rule repair
# of the patch's nets adds two buffers. Released cells stay where they are, at their size. The
# router also takes up neighbours of the 260 nets that the patch touches: 1,538 nets in revision A
# and 2,158 in B on the first ECO layouts, so the bound leaves about a sixth over B's.
[[goal]]
figure = "cells_added"
max = 190

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 2500
