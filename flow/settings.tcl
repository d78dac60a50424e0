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
