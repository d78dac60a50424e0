# OUTLINE
set target_utilization 0.52
# Four quadrants stacked on the east edge of the top, with its other columns, give an outline of
# about 1.3:1. At 28 entries and 202 rows revision A is at 1.27 and revision B at 1.34, inside
# 1.25 to 1.35 for quadrant cells from 4% fewer to 2.5% more.
set block_height 54.54
set core_margin 0.54

# MACROS
# Channel east of each macro for its pins, its read registers and the hold cells of its inputs.
set macro_channel 8.64
# Table macros from west to east: the SL-to-VL map, then the masks of output groups 0 to 3.
set macro_order {
  *u_map_ram*
  *g_mask*0*u_mask_ram*
  *g_mask*1*u_mask_ram*
  *g_mask*2*u_mask_ram*
  *g_mask*3*u_mask_ram*
}

set top_layer $partition_top_layer
set outline_script flow/outline_partition.tcl
set power_grid_script flow/pdn_partition.tcl

# SCAN CHAINS
set scan_chains {
  core_clk {scan_in[0] scan_out[0] scan_in[1] scan_out[1]}
}

# ASYNCHRONOUS INPUTS
set asynchronous_inputs {}

# ROUTING
# Over the table macros only M6 runs east to west, so the quadrant cannot afford the usual
# quarter of its tracks held back from global routing.
set route_adjustment 0.10

# TIMING REPAIR
# The routed quadrant kept its hold at FF near the repair's margin, and flat timing reads it
# 4 to 6 ps worse, so it repairs to 12 ps.
set hold_margin 12
