# Run as: gatesyn tools/synth.tcl, with the settings in the environment (tools/tools.mk)
set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)

# LIBRARIES
foreach lib $::env(SYNTH_LIBS) {
  read_liberty $lib
}
set_dont_use $::env(SYNTH_DONT_USE)
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L} -per_port
set_thread_count $::env(THREADS)

# SOURCES
set boxes {}
foreach box $::env(SYNTH_BLACKBOX) {
  lappend boxes -blackbox $box
}
read_rtl -top $top {*}$boxes $::env(SYNTH_FILES)

# Units that the floorplan fences keep their cells under their own instance names.
if {$::env(SYNTH_KEEP) ne ""} {
  set_keep_hierarchy $::env(SYNTH_KEEP)
}

# Registers keep their names and polarity, so the RTL and equivalence checks can pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# Instantiated clock gates stay, also those whose enable is constant.
set_dont_touch [get_cells -hierarchical *u_icg*]

synthesize -effort high -stages $out/stages

report_results > $out/results.txt
report_estimate > $out/estimate.txt
report_cell_usage > $out/cells.txt
write_netlist $out/synth.v
