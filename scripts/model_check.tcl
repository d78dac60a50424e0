# The wrapper of a level's Liberty view at one corner, timed at its ports with the kit's cells of
# that corner for the drivers.
set corner $::env(CORNER)
set model_dir $::env(MODEL_DIR)
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_liberty $::env(VIEW)
read_verilog $model_dir/wrapper.v
link_design $::env(LEVEL)_wrapper
read_sdc $model_dir/wrapper.sdc

# PORT PATHS
source scripts/port_paths.tcl
write_port_paths $model_dir/ports_$corner.txt
puts "model: $corner ports written to $model_dir/ports_$corner.txt"
