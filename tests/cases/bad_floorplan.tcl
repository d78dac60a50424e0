# A quadrant floorplan that breaks one rule of each kind, for scripts/check_floorplan.tcl.
set block [ord::get_db_block]

# Core cut to half its height: the utilization doubles.
set core [$block getCoreArea]
$block setCoreArea [odb::new_Rect [$core xMin] [$core yMin] [$core xMax] [expr {[$core yMin] + [$core dy] / 2}]]

# A table macro turned, its pins away from the logic.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
    $inst setOrient R0
    $inst setPlacementStatus FIRM
    break
  }
}

# An output link pin moved to the north edge.
set die [$block getDieArea]
set bpin [lindex [[$block findBTerm "out_credit\[0\]"] getBPins] 0]
set box [lindex [$bpin getBoxes] 0]
set layer [$box getTechLayer]
odb::dbBox_destroy $box
odb::dbBox_create $bpin $layer 100000 [expr {[$die yMax] - 300}] 100024 [$die yMax]

# One scan flop cut out of its chain.
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    [$inst findITerm SI] disconnect
    break
  }
}
