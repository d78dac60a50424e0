# TABLE MACROS
# A row along the south-west corner, pins facing east (MY) into a channel of their own. Spread
# over the width, the 42 um macros left only M6 and a 10 um strip for the wires that run east
# to west, and global routing overflowed at every macro (R10); side by side they leave the
# entry table and the arbiters full rows east of them.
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
set slot [expr {[[[lindex $macros 0] getMaster] getWidth] / double($dbu) + $macro_channel}]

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
