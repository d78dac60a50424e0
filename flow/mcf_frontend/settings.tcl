# OUTLINE
set target_utilization 0.54
# The height sets the width, and with it the top's west column. About 1,200 nets cross the
# front end from north to south, so at 81 um of height or more (34.4 um wide) global routing
# overflowed, and at 72.9 um it warned of crowding (R19). 252 rows give 40.77 um.
set block_height 68.04
set core_margin 0.54

set top_layer $partition_top_layer
set outline_script flow/outline_partition.tcl
set power_grid_script flow/pdn_partition.tcl

# SCAN CHAINS
set scan_chains {
  core_clk {scan_in[0] scan_out[0] scan_in[1] scan_out[1]}
}

# ASYNCHRONOUS INPUTS
set asynchronous_inputs {}

# TIMING REPAIR
# The routed front end read its worst hold at FF 3.6 ps under the repair's margin, on the
# inputs from the die's pins, so it repairs to 15 ps to keep 5 ps in flat timing.
set hold_margin 15
