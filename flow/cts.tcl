# Clock tree and timing repair of a partition at the slow and fast corners, functional mode.
source flow/settings.tcl
source flow/$::env(LEVEL)/settings.tcl
set ::env(FROM_DB) $::env(PLACE_DB)
source flow/read_design.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# MACRO CLOCK PINS OFF THE TREE
# The tree builder would give the SRAMs a tree of their own, clocked well ahead of the flops
# that read them, so their clock pins leave the clock net here and join the register tree below.
set clock_nets {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_nets [[$block findBTerm [get_full_name $source]] getNet]
  }
}
set macro_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ni $clock_nets} continue
    lappend macro_clocks $iterm
    $iterm disconnect
  }
}
puts "cts: [llength $macro_clocks] macro clock pins taken off the clock net"

# PORT BUFFERS
# Every port that switches gets a buffer of its own, so that the top sees one cell's load and drive.
buffer_ports -inputs -outputs -buffer_cell $port_buffer
detailed_placement

# CLOCK TREE
set_routing_layers -signal $route_bottom_layer-$top_layer -clock $clock_bottom_layer-$top_layer
estimate_parasitics -placement
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -max_skew $clock_max_skew -max_slew $clock_max_slew

# MACRO CLOCK PINS ON THE REGISTER TREE
# Each macro gets a buffer of its own on the leaf net of its nearest flop, so it is clocked
# one buffer after the registers around it; a leaf buffer alone is too weak for the macro's
# clock pins, and a buffer one level up clocked the register file 70 ps early.
# Only flops on the free-running tree count: a leaf behind a clock gate would gate the SRAM.
proc free_running {net clock_nets} {
  for {set depth 0} {$depth < 16} {incr depth} {
    if {$net in $clock_nets} { return 1 }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "" || ![regexp {^(BUF|INV|CKINV)} [[$driver getMaster] getName]]} { return 0 }
    set net [[lindex [lmap iterm [$driver getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }] 0] getNet]
  }
  return 0
}
set leaves {}
set free_nets {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} continue
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL"} continue
  set net [$clock_pin getNet]
  if {![dict exists $free_nets $net]} { dict set free_nets $net [free_running $net $clock_nets] }
  if {![dict get $free_nets $net]} continue
  lassign [$inst getLocation] x y
  lappend leaves [list $x $y $net]
}
set macro_buffer [[ord::get_db] findMaster $macro_clock_buffer]
set by_macro {}
foreach iterm $macro_clocks {
  dict lappend by_macro [[$iterm getInst] getName] $iterm
}
dict for {name iterms} $by_macro {
  lassign [[lindex $iterms 0] getAvgXY] found x y
  set best ""
  set best_distance 1e12
  foreach leaf $leaves {
    set distance [expr {abs([lindex $leaf 0] - $x) + abs([lindex $leaf 1] - $y)}]
    if {$distance < $best_distance} { set best_distance $distance; set best [lindex $leaf 2] }
  }
  set buffer [odb::dbInst_create $block $macro_buffer "clkbuf_macro_[string map {. _ / _} $name]"]
  set net [odb::dbNet_create $block "clknet_macro_[string map {. _ / _} $name]"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $best
  [$buffer findITerm Y] connect $net
  foreach iterm $iterms { $iterm connect $net }
  $buffer setLocation [expr {round($x)}] [expr {round($y)}]
  $buffer setPlacementStatus PLACED
  puts "cts: $name clocked by [$buffer getName] from [$best getName]"
}
detailed_placement

# PORT BUDGETS AGAINST THE BUILT TREE
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
read_sdc $::env(SDC)
estimate_parasitics -placement

# SETUP AND HOLD REPAIR
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
# Hold cells in front of the SRAMs' inputs can push those paths past setup again.
repair_timing -setup -setup_margin $setup_margin
detailed_placement
check_placement -verbose
global_connect

write_db $stage_dir/cts_func.odb
