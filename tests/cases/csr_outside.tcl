# One cell of the CSR block placed south of its region, beside the dispatch pins.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[string match u_csr* [$inst getName]] && [$inst getRegion] ne "NULL"} {
    $inst setLocation [lindex [[$block getCoreArea] ll] 0] [expr {[[$block getCoreArea] yMin] + 2700}]
    break
  }
}
