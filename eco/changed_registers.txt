# Registers of release 1.0 whose input logic the ECO changes, as the layout names them
# (new registers are found by name). disp_ingress[5:4] take the entry's slice number.
u_dispatch/disp_ingress\[4\]$_DFF_P_
u_dispatch/disp_ingress\[5\]$_DFF_P_
