# Repair runs in a session of its own on the stitched database, so that timing sees the
# scan chains as read from the database and not as edited in place.
source flow/settings.tcl
source flow/$::env(LEVEL)/settings.tcl
set ::env(FROM_DB) $stage_dir/global.odb
source flow/read_design.tcl

# DESIGN RULES AND SETUP REPAIR
# The clocks are ideal until the tree is built.
estimate_parasitics -placement
report_worst_slack -max > $stage_dir/slack_global.txt
repair_design
repair_timing -setup -skip_last_gasp
detailed_placement
check_placement -verbose
global_connect

# DATABASES
write_db $stage_dir/place.odb
write_def $stage_dir/place.def
write_verilog -remove_cells [list $tap_master] $stage_dir/place.v
