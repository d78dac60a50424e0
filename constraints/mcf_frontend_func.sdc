source /opt/signoff/sdc.tcl

# CORE CLOCK
create_clock -name core_clk -period 1205 [get_ports core_clk]
set_clock_uncertainty -setup 36 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The register file has only a typical view, so its cell takes a 10% derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_128x64]
# The register file has only a typical view, so its cell takes a 10% derate.
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_128x64]

# MODE
# Functional mode holds scan_en low, so the scan inputs of the flops are untimed here;
# the shift mode's constraints time them at 10 ns.
set_case_analysis 0 [get_ports scan_en]

# PORT DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

set outside [at_mean_arrival core_clk]

# DESCRIPTOR LINKS
set links [get_ports {desc_valid* desc_mlid* desc_sl* desc_length* desc_handle*}]
set_input_delay {*}$outside -max 660 $links
# The links come from the die's pins on wires that the top leaves without cells. The top's
# tree is balanced at SS, and at FF the top's registers, behind chains of small buffers, are
# clocked about 55 ps ahead of this partition's flops. The partition takes that hold here.
# With 20 ps, routed revision A still missed by 2.8 ps, and 35 ps leaves room for flat timing.
set_input_delay {*}$outside -min -35 $links
set_output_delay {*}$outside -max 660 [get_ports desc_ready*]
set_output_delay {*}$outside -min 0 [get_ports desc_ready*]

# RESET, ALLOCATION AND ENTRY RETURN
set between_levels [get_ports {rst_n free_valid free_entry*}]
set_input_delay {*}$outside -max 780 $between_levels
set_input_delay {*}$outside -min 0 $between_levels
set_output_delay {*}$outside -max 780 [get_ports alloc_*]
set_output_delay {*}$outside -min 0 [get_ports alloc_*]

# CONFIGURATION
set configuration [get_ports {cfg_enable cfg_hold cfg_depth_threshold* cfg_share_high* cfg_share_low*}]
set_input_delay {*}$outside -max 780 $configuration
set_input_delay {*}$outside -min 0 $configuration
set_output_delay {*}$outside -max 780 [get_ports cfg_hold_ack]
set_output_delay {*}$outside -min 0 [get_ports cfg_hold_ack]

# SCAN
set_input_delay {*}$outside -max 840 [get_ports {scan_en scan_in*}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en scan_in*}]
set_output_delay {*}$outside -max 840 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
