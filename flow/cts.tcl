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
set macro_buffers {}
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
  lappend macro_buffers $buffer
}
detailed_placement

# MACRO CLOCK LATENCY
# A leaf net far out in the tree can clock a macro 40 ps or more after the flops' mean (the
# quadrant's mask SRAMs, first routed run). Where the macro's buffer would sit nearer the mean
# one level up, its input moves to the net that feeds the leaf buffer. Judged at the slow corner
# on the placement's wire estimate, against the mean of the free-running flops' clock pins.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
proc clock_arrival {pin} {
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival eq "" || $arrival eq "INF"} { error "cts: no clock arrival at [get_full_name $pin]" }
  return $arrival
}
set flop_arrivals {}
foreach leaf $leaves {
  foreach iterm [[lindex $leaf 2] getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getInst] getMaster] ne "" && [[[$iterm getInst] getMaster] isSequential]} {
      lappend flop_arrivals [clock_arrival [get_pins [$iterm getName]]]
    }
  }
}
set flop_mean [expr {[tcl::mathop::+ {*}$flop_arrivals] / [llength $flop_arrivals]}]
foreach buffer $macro_buffers {
  set leaf_net [[$buffer findITerm A] getNet]
  set leaf_driver ""
  foreach iterm [$leaf_net getITerms] {
    if {[$iterm isOutputSignal]} { set leaf_driver [$iterm getInst] }
  }
  set macro_pin [lindex [lmap iterm [[[$buffer findITerm Y] getNet] getITerms] {
    expr {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isBlock] ? $iterm : [continue]}
  }] 0]
  set at_leaf [expr {[clock_arrival [get_pins [$macro_pin getName]]] - $flop_mean}]
  set choice leaf
  if {$leaf_driver ne "" && [regexp {^BUF} [[$leaf_driver getMaster] getName]]} {
    set leaf_delay [expr {[clock_arrival [get_pins [[$leaf_driver findITerm Y] getName]]] \
      - [clock_arrival [get_pins [[$leaf_driver findITerm A] getName]]]}]
    set one_up [expr {$at_leaf - $leaf_delay}]
    if {abs($one_up) < abs($at_leaf)} {
      set parent_net [[$leaf_driver findITerm A] getNet]
      [$buffer findITerm A] disconnect
      [$buffer findITerm A] connect $parent_net
      set choice "one level up ([$parent_net getName]), about [format %+.1f $one_up] ps"
    }
  }
  puts "cts: [$buffer getName] at [format %+.1f $at_leaf] ps from the flops' mean on the leaf net; kept on the $choice"
}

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
