# Insertion delay and skew of the top's clock trees, with the partitions' own insertion added
# at their clock pins, from a database behind the clock tree (CHECK_DB). Times are late
# arrivals of the rising edge at the slow corner, in ps. It fails where it finds no tree.
source flow/settings.tcl
source flow/$::env(LEVEL)/settings.tcl
set ::clock_tree_built 1
set ::env(FROM_DB) $::env(CHECK_DB)
source flow/read_design.tcl
set block [ord::get_db_block]
set_propagated_clock [all_clocks]
if {[info exists ::env(ROUTED)] && $::env(ROUTED)} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

# LIMITS
# Skew over every sink of core_clk, the partitions' flops included, and the offset of csr_clk
# from core_clk at the CSR block.
set skew_limit 60.0
set csr_offset_limit 30.0
set failures {}

# INSERTION INSIDE THE PARTITIONS
# The max_clock_tree_path arc of each partition's slow view; from a table, its first value,
# at the sharpest slew at the pin.
set inside {}
foreach partition {mcf_quadrant mcf_frontend} {
  set view $::env(BLOCK_DIR)/$partition/$block_stage/${partition}_slow.lib
  set file [open $view]
  set text [read $file]
  close $file
  if {![regexp {timing_type : max_clock_tree_path;\s*cell_rise\([^)]*\) \{[^\}]*?values\("([-0-9.]+)} $text -> delay]} {
    lappend failures "no max_clock_tree_path in $view"
    set delay 0.0
  }
  dict set inside $partition $delay
}

# ARRIVAL AT EACH SINK
proc late_arrival {pin clock} {
  with_output_to_variable text [list report_arrival -digits 3 $pin]
  if {[regexp "\\($clock \\^\\) r \[-0-9.\]+:(\[-0-9.\]+)" $text -> late]} { return $late }
  return ""
}

set groups {}
foreach pin [all_registers -clock_pins] {
  set inst [$pin instance]
  set name [get_full_name $inst]
  set master [[$block findInst $name] getMaster]
  foreach clock {core_clk csr_clk} {
    set late [late_arrival $pin $clock]
    if {$late eq ""} continue
    if {[$master isBlock]} {
      set group "$name (pin + [dict get $inside [$master getName]] inside)"
      set late [expr {$late + [dict get $inside [$master getName]]}]
    } elseif {[string match u_csr* $name]} {
      set group "CSR block, $clock"
    } else {
      set group "top logic, $clock"
    }
    dict lappend groups $group $late
    dict lappend groups "all sinks, $clock" $late
  }
}

# TABLE
set report [open $::env(STAGE_DIR)/clock_report.txt w]
proc line {report text} { puts $report $text; puts $text }
line $report [format "%-40s %6s %8s %8s %8s" group sinks min mean max]
set stats {}
foreach group [lsort [dict keys $groups]] {
  set values [dict get $groups $group]
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
  dict set stats $group [list $low $mean $high]
  line $report [format "%-40s %6d %8.1f %8.1f %8.1f" $group [llength $values] $low $mean $high]
}

# FIGURES
foreach needed {"all sinks, core_clk" "CSR block, core_clk" "CSR block, csr_clk"} {
  if {![dict exists $stats $needed]} { lappend failures "no sinks in $needed" }
}
if {![llength $failures]} {
  lassign [dict get $stats "all sinks, core_clk"] low mean high
  set skew [expr {$high - $low}]
  lassign [dict get $stats "top logic, core_clk"] top_low top_mean top_high
  set offset [expr {[lindex [dict get $stats "CSR block, csr_clk"] 1] - [lindex [dict get $stats "CSR block, core_clk"] 1]}]
  line $report "core_clk insertion [format %.1f $mean] ps mean, skew [format %.1f $skew] ps over all sinks with the partitions' insertion"
  line $report "csr_clk against core_clk at the CSR block [format %+.1f $offset] ps"
  if {$top_high <= 0.0} { lappend failures "the top's flops see no clock tree" }
  if {$skew > $skew_limit} { lappend failures "core_clk skew [format %.1f $skew] ps over $skew_limit" }
  if {abs($offset) > $csr_offset_limit} { lappend failures "csr_clk off core_clk by [format %.1f $offset] ps at the CSR block" }
}

# THE TOOL'S OWN FIGURES
puts $report ""
with_output_to_variable text {report_clock_skew -include_internal_latency -digits 1}
puts $report $text
with_output_to_variable text {report_clock_latency -include_internal_latency -digits 1}
puts $report $text

foreach failure $failures { line $report "CLOCKS FAIL: $failure" }
close $report
if {[llength $failures]} { exit 1 }
puts "CLOCKS PASS"
