# A placed quadrant with one fault of each kind that the flow's landing checks stop on.
set block [ord::get_db_block]

# An output port without its delay: an unconstrained endpoint.
unset_output_delay -clock core_clk [get_ports {stat_done[0]}]

# A constraint that names nothing.
set_false_path -from [get_ports no_such_port]

# The second table macro moved over the first.
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
lassign [[lindex $macros 0] getLocation] x y
[lindex $macros 1] setPlacementStatus PLACED
[lindex $macros 1] setLocation [expr {$x + 1000}] $y
[lindex $macros 1] setPlacementStatus FIRM

# A scan flop's supply pin taken off the grid.
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    [$inst findITerm VDD] disconnect
    break
  }
}
