# OUTLINE
set target_utilization 0.54
set block_height 118.0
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
