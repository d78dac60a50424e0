# TABLE MACROS
# A row along the south edge, each at the west end of the fifth of the partition that holds
# the logic it feeds. Pins face east (MY), toward that logic; the arbiters of a group sit
# between its mask macro and the east edge.
set macros {}
foreach pattern $macro_order {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} { lappend found $inst }
  }
  if {[llength $found] != 1} { error "macros: $pattern matches [llength $found] macros" }
  lappend macros [lindex $found 0]
}

set core_box [$block getCoreArea]
set core_x0 [expr {[$core_box xMin] / double($dbu)}]
set core_y0 [expr {[$core_box yMin] / double($dbu)}]
set slot [expr {[$core_box dx] / double($dbu) / [llength $macros]}]

# Pins of the macros land on M4 tracks when the origin is on the 48 nm grid.
set macro_y [expr {ceil($core_y0 / 0.048) * 0.048}]
set index 0
foreach inst $macros {
  set x [expr {round(($core_x0 + $index * $slot) / 0.216) * 0.216}]
  if {$x < $core_x0} { set x [expr {$x + 0.216}] }
  place_macro -macro_name [$inst getName] -location [list $x $macro_y] -orientation MY
  $inst setPlacementStatus FIRM
  puts "macros: [$inst getName] at $x $macro_y MY"
  incr index
}
