source flow/settings.tcl
source flow/$::env(LEVEL)/settings.tcl
source flow/read_design.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# GLOBAL PLACEMENT
global_placement -timing_driven -density $place_density

# SCAN CHAINS
source flow/scan_stitch.tcl

write_db $stage_dir/global.odb
