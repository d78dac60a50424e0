source flow/pins.tcl

set die_box [$block getDieArea]
set height [expr {[$die_box dy] / double($dbu)}]

# OUTPUT LINKS ON THE EAST EDGE
# Output 0 at the north; each output's credit flags, accept, accepted VL and entry lie together,
# level with the die's pins for the same output.
set links {}
for {set output 0} {$output < 16} {incr output} {
  for {set vl 0} {$vl < 8} {incr vl} { lappend links "out_credit\[[expr {$output * 8 + $vl}]\]" }
  lappend links "out_accept\[$output\]"
  for {set bit 0} {$bit < 3} {incr bit} { lappend links "out_accept_vl\[[expr {$output * 3 + $bit}]\]" }
  for {set bit 0} {$bit < 5} {incr bit} { lappend links "out_accept_entry\[[expr {$output * 5 + $bit}]\]" }
}
spread_pins $links east [expr {$height - 1.0}] 1.0 {M4 M6}

# LEVELS ON THE WEST EDGE
# From the north: table window and configuration (from the registers), allocation (from the
# front end), release, status and readout (to and from the combine logic), reset, clock and scan.
set west {}
foreach bus {cfg_tbl_valid cfg_tbl_write cfg_tbl_macro cfg_tbl_addr cfg_tbl_wdata cfg_tbl_ack cfg_tbl_rdata
             cfg_slice_id cfg_quad_id
             alloc_valid alloc_entry alloc_phase alloc_mlid alloc_sl alloc_port alloc_class alloc_pred_valid alloc_pred
             rel_fire rel_last stat_done stat_held stat_phase fire_valid fire_entry fire_mask
             rst_n core_clk scan_en scan_in scan_out} {
  lappend west {*}[port_bits $bus]
}
spread_pins $west west [expr {$height - 1.0}] 1.0 {M4 M6}

foreach bterm [$block getBTerms] {
  if {![llength [$bterm getBPins]]} { error "pins: [$bterm getName] has no place" }
}
