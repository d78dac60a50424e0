# Revision B's pin file with two neighbouring AXI4-Lite pins on the north edge in each other's place
$1 == "axil_wdata[0]" { $1 = "axil_wdata[1]"; print; next }
$1 == "axil_wdata[1]" { $1 = "axil_wdata[0]"; print; next }
{ print }
