source flow/pins.tcl

set die_box [$block getDieArea]
set die_width [expr {[$die_box dx] / double($dbu)}]
set die_height [expr {[$die_box dy] / double($dbu)}]

# Put each port on the die's edge level with the partition pin that its net reaches,
# on that pin's layer.
proc pins_level_with_partitions {pattern edge} {
  global pin_tracks pin_depth
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set count 0
  foreach bterm [$block getBTerms] {
    if {![string match $pattern [$bterm getName]]} continue
    set target ""
    foreach iterm [[$bterm getNet] getITerms] {
      if {[[[$iterm getInst] getMaster] isBlock]} { set target $iterm }
    }
    if {$target eq ""} { error "pins: [$bterm getName] reaches no partition" }
    set box [$target getBBox]
    set pin_shape [lindex [[lindex [[$target getMTerm] getMPins] 0] getGeometry] 0]
    set layer [[$pin_shape getTechLayer] getName]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    set x [expr {($edge eq "west" ? [$die xMin] : [$die xMax]) / double($dbu)}]
    lassign [dict get $pin_tracks $layer] offset pitch width
    place_pin -pin_name [$bterm getName] -layer $layer -location [list $x $y] \
      -pin_size [list $pin_depth $width] -force_to_die_boundary
    incr count
  }
  puts "pins: $count ports matching $pattern on the $edge edge, level with the partitions"
}

# DESCRIPTOR LINKS ON THE WEST EDGE, OUTPUT LINKS ON THE EAST EDGE
pins_level_with_partitions desc_* west
pins_level_with_partitions out_* east

# DISPATCH ON THE SOUTH EDGE, IN THE CHANNEL BESIDE THE FRONT END
# The front end covers the west column's south edge, so the dispatch pins sit on M5 in the
# channel between it and u_quad3, and their wires run north in the channel to the logic.
set dispatch {}
foreach bus {disp_valid disp_last disp_handle disp_length disp_ingress disp_entry disp_mask} {
  lappend dispatch {*}[port_bits $bus]
}
spread_pins $dispatch south [expr {$frontend_x + $frontend_width + 0.5}] [expr {$quadrant_x - 0.5}] {M5}

# REGISTERS, CLOCKS, RESETS AND SCAN ON THE NORTH EDGE
# In this order from the west; revision B keeps it.
set north {}
foreach bus {scan_en scan_in scan_out core_rst_n csr_rst_n core_clk csr_clk
             axil_awvalid axil_awready axil_awaddr axil_wvalid axil_wready axil_wdata axil_wstrb
             axil_bvalid axil_bready axil_bresp axil_arvalid axil_arready axil_araddr
             axil_rvalid axil_rready axil_rdata axil_rresp} {
  lappend north {*}[port_bits $bus]
}
spread_pins $north north 2.0 90.0 {M5 M7}

foreach bterm [$block getBTerms] {
  if {![llength [$bterm getBPins]]} { error "pins: [$bterm getName] has no place" }
}
