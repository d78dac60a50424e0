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

# CHANNEL BESIDE THE FRONT END
# Every north-south wire of the top's logic passes the front end in this channel. A soft
# blockage keeps global placement's cells out of it above the dispatch pins' buffers, so the
# wires keep their vertical tracks: with cells in it, revision B's detailed route stopped with
# 796 violations there, on M3 and M5.
set frontend_box [[$block findInst u_frontend] getBBox]
set channel_blockage [odb::dbBlockage_create $block [$frontend_box xMax] \
  [expr {[$frontend_box yMin] + round($dispatch_band * $dbu)}] \
  [expr {round($quadrant_x * $dbu)}] [$frontend_box yMax]]
$channel_blockage setSoft

# CSR REGION
# The CSR block's cells are held to the north-west corner of the west column, below the top of
# the core of either revision. The region is inclusive, so repair buffers on its nets may
# stay inside it, and the rest of the top's logic may use what the block leaves free.
set core_box [$block getCoreArea]
set csr_box [list [$core_box xMin] [expr {[$core_box yMax] - round($csr_region_height * $dbu)}] \
  [expr {round(($quadrant_x - $macro_row_halo) * $dbu)}] [$core_box yMax]]
set csr_region [odb::dbRegion_create $block csr_region]
$csr_region setRegionType INCLUSIVE
odb::dbBox_create $csr_region {*}$csr_box
set csr_cells 0
set csr_area 0.0
foreach inst [$block getInsts] {
  if {[string match u_csr* [$inst getName]] && ![[$inst getMaster] isBlock]} {
    $csr_region addInst $inst
    incr csr_cells
    set master [$inst getMaster]
    set csr_area [expr {$csr_area + [$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
  }
}
puts "regions: $csr_cells cells of u_csr, [format %.1f $csr_area] um2, in\
  [lmap value $csr_box { expr {$value / double($dbu)} }]"

# CROSSBAR RESERVATION ON M7
# Evenly spaced vertical stripes over the whole die, for the chip's crossbar buses; the
# top's signals and its M7 straps use the tracks between them.
# The stripe count is rounded up, so the stripes hold at least a third of the die's M7 tracks
# at any width. The pitch is the widest whole number of tracks that fits them all, and each
# stripe stands in the middle of its pitch, so the west and east edges keep half a free band
# each for the straps over the port buffers' rows.
set m7 [[$db getTech] findLayer M7]
set track [$m7 getPitch]
set die_box [$block getDieArea]
set die_tracks [expr {[$die_box dx] / double($track)}]
set reserved [expr {int(ceil($die_tracks / 3.0 / $reserved_tracks))}]
set pitch_tracks [expr {int(floor($die_tracks / $reserved))}]
set offset_tracks [expr {int(floor(($die_tracks - $reserved * $pitch_tracks) / 2.0))}]
set inset_tracks [expr {($pitch_tracks - $reserved_tracks) / 2}]
for {set stripe 0} {$stripe < $reserved} {incr stripe} {
  set x [expr {($offset_tracks + $stripe * $pitch_tracks + $inset_tracks) * $track}]
  odb::dbObstruction_create $block $m7 $x [$die_box yMin] [expr {$x + $reserved_tracks * $track}] [$die_box yMax]
}
puts "reservation: $reserved stripes of $reserved_tracks tracks on M7 every $pitch_tracks,\
  [expr {$reserved * $reserved_tracks}] of [format %.1f $die_tracks] tracks"
