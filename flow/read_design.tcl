# The top reads the partitions' views of the stage that BLOCK_STAGE names, by default their placement.
set block_stage [expr {[info exists ::env(BLOCK_STAGE)] ? $::env(BLOCK_STAGE) : "place"}]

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
      read_lef $::env(BLOCK_DIR)/$block/$block_stage/$block.lef
    }
  }
}

# TIMING LIBRARIES
# The slow corner alone, or the slow and fast corners side by side where FAST_LIBS names the
# fast views (clock tree and routing of the partitions).
if {[info exists ::env(FAST_LIBS)] && $::env(FAST_LIBS) ne ""} {
  define_corners slow fast
  foreach lib $::env(LAYOUT_LIBS) {
    read_liberty -corner slow $lib
  }
  foreach lib $::env(FAST_LIBS) {
    read_liberty -corner fast $lib
  }
} else {
  foreach lib $::env(LAYOUT_LIBS) {
    read_liberty $lib
  }
}
if {$level eq "mcf_slice"} {
  foreach block {mcf_quadrant mcf_frontend} {
    if {[info exists ::env(FAST_LIBS)] && $::env(FAST_LIBS) ne ""} {
      read_liberty -corner slow $::env(BLOCK_DIR)/$block/$block_stage/${block}_slow.lib
      read_liberty -corner fast $::env(BLOCK_DIR)/$block/$block_stage/${block}_fast.lib
    } else {
      read_liberty $::env(BLOCK_DIR)/$block/$block_stage/${block}_slow.lib
    }
  }
}

# NETLIST
if {![info exists ::env(FROM_DB)]} {
  read_verilog $::env(NETLIST)
  link_design $level
}

read_sdc $::env(SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
# Clock nets are routed on M5 and above, whose resistance is well under the platform's mean.
set_wire_rc -clock -layer M5
set_thread_count $::env(THREADS)
