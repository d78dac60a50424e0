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

# EVERY PORT (core_clk)
set core [at_mean_arrival core_clk]
set_input_delay {*}$core -max 4000 [all_inputs -no_clocks]
set_input_delay {*}$core -min 0 [all_inputs -no_clocks]
set_output_delay {*}$core -max 4000 [all_outputs]
set_output_delay {*}$core -min 0 [all_outputs]
