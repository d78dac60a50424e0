# A patch summary naming one more ECO flop than the netlist has on its chains
$a\
chain u_combine/g_entry\\[0\\].unchained$_DFF_P_ ahead of u_combine/g_entry\\[0\\].handle\\[0\\]$_DFF_P_
