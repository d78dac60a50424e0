source /opt/signoff/sdc.tcl

# CLOCKS
# csr_clk is core_clk divided by two outside the slice and rises with every second core_clk
# edge, so both start at their ports from one origin and every transfer between them is timed.
create_clock -name core_clk -period 1205 [get_ports core_clk]
create_clock -name csr_clk -period 2410 [get_ports csr_clk]
set_clock_uncertainty -setup 36 [get_clocks {core_clk csr_clk}]
set_clock_uncertainty -hold 8 [get_clocks {core_clk csr_clk}]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# MODE
# Functional mode holds scan_en low, so the scan inputs of the flops are untimed here;
# the shift mode's constraints time them at 10 ns.
set_case_analysis 0 [get_ports scan_en]

# PORT DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

set core [at_mean_arrival core_clk]
set csr [at_mean_arrival csr_clk]

# DESCRIPTOR LINKS (core_clk)
set links [get_ports {desc_valid* desc_mlid* desc_sl* desc_length* desc_handle*}]
set_input_delay {*}$core -max 540 $links
set_input_delay {*}$core -min 0 $links
set_output_delay {*}$core -max 540 [get_ports desc_ready*]
set_output_delay {*}$core -min 0 [get_ports desc_ready*]

# OUTPUT LINKS (core_clk)
set_input_delay {*}$core -max 600 [get_ports out_credit*]
set_input_delay {*}$core -min 0 [get_ports out_credit*]
set_output_delay {*}$core -max 600 [get_ports out_accept*]
set_output_delay {*}$core -min 0 [get_ports out_accept*]

# DISPATCH (core_clk)
set_output_delay {*}$core -max 480 [get_ports disp_*]
set_output_delay {*}$core -min 0 [get_ports disp_*]

# AXI4-LITE (csr_clk)
set axi_inputs [get_ports {axil_awvalid axil_awaddr* axil_wvalid axil_wdata* axil_wstrb* axil_bready axil_arvalid axil_araddr* axil_rready}]
set axi_outputs [get_ports {axil_awready axil_wready axil_bvalid axil_bresp* axil_arready axil_rvalid axil_rdata* axil_rresp*}]
set_input_delay {*}$csr -max 960 $axi_inputs
set_input_delay {*}$csr -min 0 $axi_inputs
set_output_delay {*}$csr -max 960 $axi_outputs
set_output_delay {*}$csr -min 0 $axi_outputs

# SCAN (core_clk)
set_input_delay {*}$core -max 600 [get_ports {scan_en scan_in*}]
set_input_delay {*}$core -min 0 [get_ports {scan_en scan_in*}]
set_output_delay {*}$core -max 600 [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]

# RESETS
# The resets are asserted asynchronously and reach only the two synchronizers, so they are
# bounded to one core_clk period from the pin, not given a port budget.
set_max_delay 1205 -ignore_clock_latency -from [get_ports {core_rst_n csr_rst_n}]
# The synchronizers take the reset's release on a clock edge, so no hold check applies.
set_false_path -hold -from [get_ports {core_rst_n csr_rst_n}]
