source flow/settings.tcl
source flow/$::env(LEVEL)/settings.tcl
source flow/read_design.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# CELL AREA AFTER THE SCAN SWAP
# Flops are counted as their scan twins, so the outline holds the netlist that is placed.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[regexp {^(DFFHQNx[0-9])_ASAP7_75t_(\w+)$} [$master getName] -> base vt] && [dict exists $scan_twins $base]} {
    set twin [[ord::get_db] findMaster "[dict get $scan_twins $base]_ASAP7_75t_$vt"]
    set area [expr {[$twin getWidth] * [$twin getHeight] / double($dbu * $dbu)}]
  }
  set cell_area [expr {$cell_area + $area}]
}
puts "floorplan: cells [llength [$block getInsts]], cell area with scan [format %.1f $cell_area] um2, macros [format %.1f $macro_area] um2"

# DIE AND CORE
source $outline_script
initialize_floorplan -die_area $die -core_area $core -site $site
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
set_routing_layers -signal M2-$top_layer -clock M2-$top_layer
puts "floorplan: die $die, core $core"

# MACROS
source flow/$level/macros.tcl

# PINS
source flow/$level/pins.tcl

# TAPS
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_row_halo -halo_width_y $macro_row_halo

# POWER GRID
source $power_grid_script

# SCAN FLOPS
source flow/scan_swap.tcl
global_connect

# UTILIZATION
set placed_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set placed_area [expr {$placed_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
set core_box [$block getCoreArea]
set core_area [expr {[$core_box dx] * [$core_box dy] / double($dbu * $dbu)}]
set utilization [expr {100.0 * $placed_area / $core_area}]
puts "floorplan: utilization [format %.2f $utilization]% (cells, taps and macros over the core)"

write_db $stage_dir/floorplan.odb
write_def $stage_dir/floorplan.def
write_verilog $stage_dir/floorplan.v
