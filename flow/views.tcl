# Timing view of a placed partition at one corner. Each corner has a session of its own,
# because with several corners loaded every view would take the slow clock-to-output.
source flow/settings.tcl
source flow/$::env(LEVEL)/settings.tcl
set ::env(FROM_DB) $stage_dir/place.odb
source flow/read_design.tcl
estimate_parasitics -placement

set corner $::env(VIEW_CORNER)
write_timing_model -library_name ${level}_$corner -cell_name $level $stage_dir/${level}_$corner.lib
