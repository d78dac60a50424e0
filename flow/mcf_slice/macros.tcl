# PARTITIONS
# Hardened blocks, unrotated, on the grid of the cell rows and of M4 and M5.
# The small term keeps a place that is already on the grid from falling a step in rounding.
proc place_partition {name x y} {
  set x [expr {floor($x / 0.432 + 1e-6) * 0.432}]
  set y [expr {floor($y / 0.27 + 1e-6) * 0.27}]
  place_macro -macro_name $name -location [list $x $y] -orientation R0
  [[ord::get_db_block] findInst $name] setPlacementStatus FIRM
  puts "partitions: $name at $x $y"
}

for {set q 0} {$q < 4} {incr q} {
  place_partition u_quad$q $quadrant_x [lindex $quadrant_y $q]
}
place_partition u_frontend $frontend_x $frontend_y

# CROSSBAR RESERVATION ON M7
# Evenly spaced vertical stripes over the whole die, for the chip's crossbar buses; the
# top's signals and its M7 straps use the tracks between them.
set m7 [[$db getTech] findLayer M7]
set die_box [$block getDieArea]
set reserved 0
for {set x [expr {$reserved_pitch - $reserved_width}]} {$x + $reserved_width <= [$die_box xMax] / double($dbu)} {set x [expr {$x + $reserved_pitch}]} {
  odb::dbObstruction_create $block $m7 [expr {round($x * $dbu)}] [$die_box yMin] \
    [expr {round(($x + $reserved_width) * $dbu)}] [$die_box yMax]
  incr reserved
}
puts "reservation: $reserved stripes of $reserved_width um on M7, pitch $reserved_pitch um"
