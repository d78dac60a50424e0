# Clock trees and timing repair of the top at the slow and fast corners, functional mode.
source flow/settings.tcl
source flow/$::env(LEVEL)/settings.tcl
set ::env(FROM_DB) $::env(PLACE_DB)
source flow/read_design.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# PORT BUFFERS
# Every port that switches gets a buffer of its own beside its pin, also where it only feeds a
# partition, so the chip sees one cell's load and drive at each pin.
buffer_ports -inputs -outputs -buffer_cell $port_buffer
detailed_placement

# TREES
# core_clk reaches the top's flops, its clock gates and the clock pins of the five partitions.
# The partitions' timing views give their own insertion delay (max_clock_tree_path), which the
# builder balances against, so the top's flops are clocked level with the partitions' flops.
# csr_clk gets a tree of its own for the AXI slave. A sink cluster spans at most
# clock_cluster_diameter: one that reached 30 um down the channel beside the front end left two
# dispatch flops with 113 ps of clock slew at TT against 60 (T12).
set_routing_layers -signal $route_bottom_layer-$top_layer -clock $clock_bottom_layer-$top_layer
estimate_parasitics -placement
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -max_skew $clock_max_skew -max_slew $clock_max_slew -sink_clustering_max_diameter $clock_cluster_diameter

# CSR CLOCK BALANCE
# csr_clk's own tree is a few buffers deep, while core_clk's depth is set by the partitions'
# insertion, so csr_clk would reach the CSR block some 300 ps early. Buffers in series at the
# root of csr_clk bring its mean arrival there level with core_clk's on the same block.
proc mean_arrival {clock pattern} {
  set scene [expr {[llength [sta::corners]] > 1 ? [list -scene slow] : {}}]
  set sum 0.0
  set count 0
  foreach pin [all_registers -clock_pins] {
    if {![string match $pattern [get_full_name [$pin instance]]]} continue
    with_output_to_variable text [list report_arrival {*}$scene -digits 3 $pin]
    if {[regexp "\\($clock \\^\\) r \[-0-9.\]+:(\[-0-9.\]+)" $text -> late]} {
      set sum [expr {$sum + $late}]
      incr count
    }
  }
  if {!$count} { error "cts: no $clock sinks in $pattern" }
  expr {$sum / $count}
}

set csr_net [[$block findBTerm csr_clk] getNet]
set csr_root [$csr_net getName]
set root_buffer [[lindex [$csr_net getITerms] 0] getInst]
set root_place [lmap value [$root_buffer getLocation] { expr {$value / double($dbu)} }]
set offset [expr {[mean_arrival core_clk u_csr*] - [mean_arrival csr_clk u_csr*]}]
puts "cts: csr_clk reaches the CSR block [format %.1f $offset] ps before core_clk"
set added 0
while {$offset > $csr_balance_step && $added < 40} {
  insert_buffer -net $csr_root -buffer_cell $csr_balance_buffer -location $root_place \
    -buffer_name csr_balance -net_name csr_balance_net
  incr added
  estimate_parasitics -placement
  set offset [expr {[mean_arrival core_clk u_csr*] - [mean_arrival csr_clk u_csr*]}]
}
puts "cts: $added buffers at the root of csr_clk, which now reaches the CSR block [format %.1f $offset] ps before core_clk"

# TIMING AFTER THE TREE
# Port budgets count from the mean arrival at the registers once the tree is built, so the
# constraints are read again.
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_worst_slack -max > $stage_dir/slack_tree.txt
report_worst_slack -min >> $stage_dir/slack_tree.txt

# REPAIR
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
global_connect

write_db $stage_dir/cts.odb
write_def $stage_dir/cts.def
write_verilog -remove_cells [list $tap_master] $stage_dir/cts.v
source flow/summary.tcl
