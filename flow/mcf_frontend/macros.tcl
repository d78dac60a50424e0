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
set x [expr {floor(([$core_box xMax] - [$master getWidth]) / double($dbu) / 0.216) * 0.216}]
set y [expr {round(0.25 * [$core_box dy] / double($dbu) / 0.048) * 0.048}]
place_macro -macro_name [$regfile getName] -location [list $x $y] -orientation R0
$regfile setPlacementStatus FIRM
set regfile_top [expr {$y + [$master getHeight] / double($dbu)}]
puts "macros: [$regfile getName] at $x $y R0"
