# Pin placement of a level, from its database: one line for each shape of each signal pin.
read_db $::env(FROM_DB)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
proc um {value} { global dbu; format %.3f [expr {$value / $dbu}] }

# EDGE OF EACH SHAPE
# A shape that touches no edge is written as inside, which the comparison fails.
proc edge_of {box} {
  global die
  if {[$box xMin] <= [$die xMin]} { return west }
  if {[$box xMax] >= [$die xMax]} { return east }
  if {[$box yMin] <= [$die yMin]} { return south }
  if {[$box yMax] >= [$die yMax]} { return north }
  return inside
}

set rows {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set direction [string tolower [$bterm getIoType]]
  set shapes 0
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set edge [edge_of $box]
      # Along the edge: west and east pins from south to north, south and north pins from west to east
      set along [expr {$edge in {west east} ? [$box yMin] : [$box xMin]}]
      lappend rows [list [lsearch {west south east north inside} $edge] $along $name $direction $edge \
        [[$box getTechLayer] getName] [um [$box xMin]] [um [$box yMin]] [um [$box getDX]] [um [$box getDY]]]
      incr shapes
    }
  }
  if {!$shapes} { lappend rows [list 5 0 $name $direction none none - - - -] }
}

# FILE
set file [open $::env(PIN_FILE) w]
set revision [expr {[info exists ::env(REVISION)] && $::env(REVISION) ne "" ? ", revision $::env(REVISION)" : ""}]
puts $file "# pins of $::env(LEVEL)$revision, from $::env(FROM_DB)"
puts $file "# written by flow/handoff_pins.tcl"
puts $file "# die [um [$die xMin]] [um [$die yMin]] [um [$die xMax]] [um [$die yMax]]"
puts $file "# lengths in um, with x and y at the lower left corner of each shape"
puts $file "name direction edge layer x y width height"
foreach row [lsort -integer -index 0 [lsort -integer -index 1 $rows]] {
  puts $file [join [lrange $row 2 end] " "]
}
close $file
puts "pins: [llength $rows] shapes of [llength [$block getBTerms]] terminals written to $::env(PIN_FILE)"
