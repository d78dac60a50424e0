# QUEUE REGISTER FILE
# Against the east edge, below the allocation pins, with its pins facing west (R0) toward
# the enqueue and dequeue logic that sits between it and the descriptor links.
set regfile {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_128x64"} { lappend regfile $inst }
}
if {[llength $regfile] != 1} { error "macros: [llength $regfile] register files" }
set regfile [lindex $regfile 0]

set core_box [$block getCoreArea]
set master [$regfile getMaster]

# Every signal pin sits in one M4 column at the macro's west edge, and the macro's own M4 supply
# rails start 48 nm east of it. Where an M5 track runs over that column the router drops its
# M4 to M5 vias onto the pins, and their M4 ends reach the rails (R18: 289 violations at
# x = 37.6 um). The macro steps west on the 0.216 um grid until the column lies midway
# between two M5 tracks.
set pin_box [lindex [[lindex [[$master findMTerm "wdata_in\[0\]"] getMPins] 0] getGeometry] 0]
set pin_middle [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set m5 [[[ord::get_db] getTech] findLayer M5]
lassign [[$block findTrackGrid $m5] getGridPatternX 0] m5_origin m5_count m5_pitch
set step [expr {round(0.216 * $dbu)}]
set x [expr {(([$core_box xMax] - [$master getWidth]) / $step) * $step}]
while {($x + $pin_middle - $m5_origin) % $m5_pitch != $m5_pitch / 2} {
  set x [expr {$x - $step}]
}

# The write port (wdata_in) is level with the middle of the west edge, so the enqueue
# multiplexer gathers as many links from the north as from the south.
set write_port {}
foreach mterm [$master getMTerms] {
  if {[string match "wdata_in*" [$mterm getName]]} {
    foreach box [[lindex [$mterm getMPins] 0] getGeometry] { lappend write_port [$box yMin] [$box yMax] }
  }
}
set write_port [lsort -integer $write_port]
set write_middle [expr {([lindex $write_port 0] + [lindex $write_port end]) / 2}]
set y [expr {round(([$core_box yMin] + [$core_box yMax] - 2 * $write_middle) / 2.0 / (0.048 * $dbu)) * round(0.048 * $dbu)}]

place_macro -macro_name [$regfile getName] -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] -orientation R0
$regfile setPlacementStatus FIRM
set regfile_top [expr {($y + [$master getHeight]) / double($dbu)}]
puts "macros: [$regfile getName] at [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] R0"
