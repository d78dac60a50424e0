# The four quadrants are stacked along the east edge with u_quad0 to the north, and a strip
# without partitions above them. The front end stands in the south-west corner beside the
# descriptor pins, so the top's own logic fills the west column above it in one piece, with the
# CSR block to the north-west. The outline follows from the partitions' sizes.
set db [ord::get_db]
set quadrant [$db findMaster mcf_quadrant]
set frontend [$db findMaster mcf_frontend]
set quadrant_width [expr {[$quadrant getWidth] / double($dbu)}]
set quadrant_height [expr {[$quadrant getHeight] / double($dbu)}]
set frontend_width [expr {[$frontend getWidth] / double($dbu)}]
set frontend_height [expr {[$frontend getHeight] / double($dbu)}]

set die_width [expr {ceil(($frontend_margin + $frontend_width + $frontend_channel + $quadrant_width + $edge_margin) / 0.432) * 0.432}]
# Quadrants are asked for on a pitch of whole rows. Placement moves each partition up to the
# next multiple of 0.192 um, so the channels come out at 4.104, 4.104 and 3.912 um, south to north.
set pitch_rows [expr {int(ceil(($quadrant_height + $quadrant_channel) / 0.27))}]
set south_rows [expr {int(floor($south_margin / 0.27))}]
set stack_height [expr {3 * $pitch_rows * 0.27 + $quadrant_height}]
set die_height [expr {ceil(($south_margin + $stack_height + $north_strip) / 0.27) * 0.27}]

set frontend_x $frontend_margin
set frontend_y [expr {$south_rows * 0.27}]

# REVISION B
# The north edge moves in by 5% of revision A's height, to the nm. Partitions, and with them the
# west, east and south pins, keep their places from revision A; the strip above u_quad0 and the
# CSR region give up the height.
if {$revision eq "b"} {
  set die_height [expr {round(1000 * $die_height * (1.0 - $revision_b_cut)) / 1000.0}]
}

set die [list 0 0 $die_width $die_height]
set core [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]

# Places of the partitions, lower left corners
set quadrant_x [expr {$die_width - $edge_margin - $quadrant_width}]
set quadrant_y {}
for {set q 0} {$q < 4} {incr q} {
  lappend quadrant_y [expr {($south_rows + (3 - $q) * $pitch_rows) * 0.27}]
}
puts "outline: revision $revision, [format %.3f $die_width] x [format %.3f $die_height] um, ratio [format %.2f [expr {$die_width / $die_height}]]"
