# TECHNOLOGY, CELLS AND MACROS
if {[info exists ::env(FROM_DB)]} {
  read_db $::env(FROM_DB)
} else {
  read_lef $::env(TECH_LEF)
  foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
  }
  if {$level eq "mcf_slice"} {
    foreach block {mcf_quadrant mcf_frontend} {
      read_lef $::env(BLOCK_DIR)/$block/place/$block.lef
    }
  }
}

# TIMING LIBRARIES (SLOW CORNER)
foreach lib $::env(LAYOUT_LIBS) {
  read_liberty $lib
}
if {$level eq "mcf_slice"} {
  foreach block {mcf_quadrant mcf_frontend} {
    read_liberty $::env(BLOCK_DIR)/$block/place/${block}_slow.lib
  }
}

# NETLIST
if {![info exists ::env(FROM_DB)]} {
  read_verilog $::env(NETLIST)
  link_design $level
}

read_sdc $::env(SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_thread_count $::env(THREADS)
