# The top's M7 reservation one stripe short, as when the stripe count stays behind a wider outline.
set block [ord::get_db_block]
set last ""
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getName] ne "M7"} continue
  if {$last eq "" || [$box xMin] > [[$last getBBox] xMin]} { set last $obstruction }
}
odb::dbObstruction_destroy $last
