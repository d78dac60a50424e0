# PIN PLACEMENT
# Tracks of the pin layers: offset and pitch in um, across the edge that a pin sits on.
set pin_tracks {
  M4 {0.012 0.048 0.024}
  M5 {0.012 0.048 0.024}
  M6 {0.016 0.064 0.032}
  M7 {0.016 0.064 0.032}
}
set pin_depth 0.300

# Port bits in order, for a bus or a single port.
proc port_bits {name} {
  set bits {}
  foreach port [get_ports -quiet $name] { lappend bits [get_full_name $port] }
  if {![llength $bits]} {
    foreach port [get_ports -quiet "$name\[*\]"] { lappend bits [get_full_name $port] }
  }
  return [lsort -dictionary $bits]
}

# Spread pins evenly along one edge, from one coordinate to another (um), on tracks of the
# given layers in turn. Pins follow the list's order from the first coordinate.
proc spread_pins {pins edge first last layers} {
  global pin_tracks pin_depth
  set die [[ord::get_db_block] getDieArea]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set count [llength $pins]
  if {!$count} return
  set step [expr {$count > 1 ? ($last - $first) / double($count - 1) : 0.0}]
  foreach layer $layers {
    lassign [dict get $pin_tracks $layer] offset pitch width
    if {$count > 1 && abs($step) * [llength $layers] < $pitch} {
      error "pins: $count pins do not fit between $first and $last on $layers"
    }
  }
  set index 0
  foreach pin $pins {
    set layer [lindex $layers [expr {$index % [llength $layers]}]]
    lassign [dict get $pin_tracks $layer] offset pitch width
    set along [expr {$first + $index * $step}]
    set along [expr {$offset + round(($along - $offset) / $pitch) * $pitch}]
    switch $edge {
      west  { set location [list [expr {[$die xMin] / double($dbu)}] $along]; set size [list $pin_depth $width] }
      east  { set location [list [expr {[$die xMax] / double($dbu)}] $along]; set size [list $pin_depth $width] }
      south { set location [list $along [expr {[$die yMin] / double($dbu)}]]; set size [list $width $pin_depth] }
      north { set location [list $along [expr {[$die yMax] / double($dbu)}]]; set size [list $width $pin_depth] }
    }
    place_pin -pin_name $pin -layer $layer -location $location -pin_size $size -force_to_die_boundary
    incr index
  }
}
