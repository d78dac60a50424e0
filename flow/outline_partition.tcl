# A partition keeps its height from the floorplan of the top and takes its width from
# the utilization target; taps are counted at one per 50 um of row and one at each end.
set core_height [expr {$block_height - 2 * $core_margin}]
set tap_area [expr {($core_height / $row_height) * 2 * 0.108 * 0.27}]
for {set pass 0} {$pass < 2} {incr pass} {
  set core_width [expr {($cell_area + $macro_area + $tap_area) / ($target_utilization * $core_height)}]
  set tap_area [expr {($core_height / $row_height) * ($core_width / 50.0 + 2) * 0.108 * 0.27}]
}
set die_width [expr {ceil(($core_width + 2 * $core_margin) / 0.054) * 0.054}]
set core_width [expr {$die_width - 2 * $core_margin}]
set die [list 0 0 $die_width $block_height]
set core [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$block_height - $core_margin}]]
