set level $::env(LEVEL)
set stage_dir $::env(STAGE_DIR)
file mkdir $stage_dir

# SITE, TAPS AND RAILS
set site asap7sc7p5t
set row_height 0.270
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25
set macro_row_halo 2.0

# ROUTING LAYERS
set partition_top_layer M6
set top_top_layer M7

# SCAN
# Plain flops and their scan twins of the same drive and threshold.
set scan_twins {
  DFFHQNx1 SDFHx1
  DFFHQNx2 SDFHx2
  DFFHQNx3 SDFHx3
}

# PLACEMENT
set place_density 0.70

# CLOCK TREE
# LVT buffers on a tree whose wires the estimate takes on M5; times in ps.
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_max_skew 30
set clock_max_slew 60
set macro_clock_buffer BUFx12f_ASAP7_75t_L

# PORT BUFFERS
set port_buffer BUFx2_ASAP7_75t_L

# TIMING REPAIR
# Sign-off times hold with 8 ps of uncertainty at both corners, and flat timing at the top
# reads a partition's hold 4 to 6 ps worse, so the partitions keep 8 ps more.
set setup_margin 5
set hold_margin 8

# ROUTING
set route_bottom_layer M2
set clock_bottom_layer M4
set route_adjustment 0.25

# FILL
# Each threshold's implant needs fill of its own kind.
set fill_cells {}
foreach vt {R L} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${cell}_ASAP7_75t_$vt
  }
}
