# OUTLINE
set target_utilization 0.54
# At 118 um of height the front end was 17.6 um wide, and the 16:1 enqueue multiplexer into
# the register file could not be routed across it; half the height doubles the width.
set block_height 59.4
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
