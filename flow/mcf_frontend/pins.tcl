source flow/pins.tcl

set die_box [$block getDieArea]
set width [expr {[$die_box dx] / double($dbu)}]
set height [expr {[$die_box dy] / double($dbu)}]

# DESCRIPTOR LINKS ON THE WEST EDGE
# Link 0 at the north; each link's fields lie together, level with the die's pins for the link.
set links {}
for {set link 0} {$link < 16} {incr link} {
  lappend links "desc_valid\[$link\]" "desc_ready\[$link\]"
  foreach {field bits} {desc_mlid 16 desc_sl 4 desc_length 13 desc_handle 16} {
    for {set bit 0} {$bit < $bits} {incr bit} { lappend links "$field\[[expr {$link * $bits + $bit}]\]" }
  }
}
spread_pins $links west [expr {$height - 1.0}] 1.0 {M4 M6}

# ALLOCATION ON THE EAST EDGE
# Above the register file, toward the quadrants and the combine logic.
set allocation {}
foreach bus {alloc_valid alloc_entry alloc_phase alloc_class alloc_port alloc_sl alloc_mlid alloc_handle alloc_length
             alloc_pred_valid alloc_pred cfg_hold_ack} {
  lappend allocation {*}[port_bits $bus]
}
spread_pins $allocation east [expr {$height - 2.0}] [expr {$regfile_top + 4.0}] {M4 M6}

# ENTRY RETURN ON THE SOUTH EDGE, FROM THE DISPATCH LOGIC
set entry_return {}
foreach bus {free_valid free_entry} {
  lappend entry_return {*}[port_bits $bus]
}
spread_pins $entry_return south [expr {$width * 0.5}] [expr {$width - 2.0}] {M5}

# CONFIGURATION, RESET, CLOCK AND SCAN ON THE NORTH EDGE, FROM THE REGISTERS
set north {}
foreach bus {cfg_enable cfg_hold cfg_depth_threshold cfg_share_high cfg_share_low rst_n core_clk scan_en scan_in scan_out} {
  lappend north {*}[port_bits $bus]
}
spread_pins $north north [expr {$width * 0.25}] [expr {$width - 2.0}] {M5}

foreach bterm [$block getBTerms] {
  if {![llength [$bterm getBPins]]} { error "pins: [$bterm getName] has no place" }
}
