# Clock insertion delay and skew of a routed partition at one corner, on its extracted parasitics, with the SRAMs' clock pins against the registers around them.
# Limits: skew of the flops at most 5% of the period (sign-off's bound for port registers on
# this kit), and every SRAM clock pin within half of that from the flops' mean latency.
set level $::env(LEVEL)
set build $::env(BUILD)
set skew_share 0.05

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] { read_lef $lef }
foreach lib $::env(LIBS) { read_liberty $lib }
read_def $build/$level/route/route.def
set ::clock_tree_built 1
read_sdc constraints/${level}_func.sdc
set_propagated_clock [all_clocks]
read_spef $build/$level/views/$level.spef

set failed 0
proc fail {message} {
  global failed
  puts "CHECK FAIL: $message"
  set failed 1
}

set clock [lindex [all_clocks] 0]
set period [get_property $clock period]
set corner $::env(CORNER)
set registers {}
set macros {}
# Flops alone make the skew; clock gates are no sinks of the tree, and SRAMs are listed apart.
foreach pin [all_registers -clock_pins] {
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival eq "" || $arrival eq "INF"} continue
  set cell_name [get_property [$pin instance] ref_name]
  if {[string match ICG* $cell_name]} continue
  if {[string match fake* $cell_name]} {
    lappend macros [list [get_full_name $pin] $arrival]
  } else {
    lappend registers [list [get_full_name $pin] $arrival]
  }
}
if {![llength $registers]} { fail "$corner: no register clock pin has an arrival" }
set registers [lsort -real -index 1 $registers]
lassign [lindex $registers 0] first low
lassign [lindex $registers end] last high
set skew [expr {$high - $low}]
puts "check: $corner insertion delay [format %.1f $low] ps ($first) to [format %.1f $high] ps ($last) over [llength $registers] flops, skew [format %.1f $skew] ps"
if {$skew > $skew_share * $period} { fail "$corner skew [format %.1f $skew] ps over [format %.1f [expr {$skew_share * $period}]] ps" }
set mean [expr {[tcl::mathop::+ {*}[lmap register $registers { lindex $register 1 }]] / [llength $registers]}]
set reach [expr {$skew_share * $period / 2}]
if {![llength $macros]} { fail "$corner: no SRAM clock pin has an arrival" }
foreach macro $macros {
  lassign $macro name arrival
  puts "check: $corner $name at [format %.1f $arrival] ps, flops' mean [format %.1f $mean] ps"
  if {abs($arrival - $mean) > $reach} { fail "$corner $name clocked [format %+.1f [expr {$arrival - $mean}]] ps from the flops' mean, over [format %.1f $reach] ps" }
}
puts [expr {$failed ? "CHECK $level $corner FAIL" : "CHECK $level $corner PASS"}]
exit $failed
