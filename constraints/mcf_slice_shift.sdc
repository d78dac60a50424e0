source /opt/signoff/sdc.tcl

# CLOCKS
# Both clocks shift at 10 ns from one origin.
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name csr_clk -period 10000 [get_ports csr_clk]
set_clock_uncertainty -setup 36 [get_clocks {core_clk csr_clk}]
set_clock_uncertainty -hold 8 [get_clocks {core_clk csr_clk}]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# MODE
# Shift mode: scan_en is held high, so every flop loads its scan input.
set_case_analysis 1 [get_ports scan_en]

# PORT DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# PORTS
# Every port is timed against the clock of its domain, as in functional mode: the AXI4-Lite
# slave's against csr_clk and the rest against core_clk. Timed against core_clk, the slave's
# outputs missed hold by 9.2 ps in flat timing at FF, since csr_clk reaches the CSR block
# about 60 ps before core_clk's mean arrival (T12).
set core [at_mean_arrival core_clk]
set csr [at_mean_arrival csr_clk]
set core_inputs [get_ports {desc_valid* desc_mlid* desc_sl* desc_length* desc_handle* out_credit* scan_en scan_in* core_rst_n csr_rst_n}]
set core_outputs [get_ports {desc_ready* out_accept* disp_* scan_out*}]
set_input_delay {*}$core -max 4000 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 4000 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

set axi_inputs [get_ports {axil_awvalid axil_awaddr* axil_wvalid axil_wdata* axil_wstrb* axil_bready axil_arvalid axil_araddr* axil_rready}]
set axi_outputs [get_ports {axil_awready axil_wready axil_bvalid axil_bresp* axil_arready axil_rvalid axil_rdata* axil_rresp*}]
set_input_delay {*}$csr -max 4000 $axi_inputs
set_input_delay {*}$csr -min 0 $axi_inputs
set_output_delay {*}$csr -max 4000 $axi_outputs
set_output_delay {*}$csr -min 0 $axi_outputs
