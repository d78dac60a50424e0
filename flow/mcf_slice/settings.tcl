# OUTLINE
# Margins and channels in um; the partitions' sizes come from their own floorplans.
# Every port gets a buffer beside its pin, so the west and east edges keep rows between the die's
# edge and the partitions' 2 um halos. Rows narrower than about 2 um are cut away, which left the
# east band of a 4 um margin empty. The 816 descriptor buffers fill about a quarter of the west
# band, and the 192 output link buffers of a quadrant about a tenth of the east band.
set edge_margin 6.0
set frontend_margin 7.0
set core_margin 0.54
set quadrant_channel 4.0
# Every north-south wire of the top's own logic beside the front end runs in this channel, as the
# front end fills the west column there; 11.5 um keeps it under the 12 um limit after rounding.
set frontend_channel 11.5
set south_margin 2.0
set north_strip 16.0

set top_layer $top_top_layer
# The reserved M7 stripes are obstructions already, so the router keeps a smaller margin.
set route_adjustment 0.05
set outline_script flow/mcf_slice/outline.tcl
set power_grid_script flow/pdn_top.tcl

# PLACEMENT
# The top's own cells fill about a fifth of the west column. At the partitions' density of 0.70
# the placer packed them into clumps, and revision B's detailed route ended with 6,675
# violations where horizontal wires to the quadrants' west pins cross them (x 30 to 50 um,
# y 80 to 130 um). A lower target spreads them over the column.
set place_density 0.50

# The south end of the channel beside the front end holds the dispatch pins' buffers, and the
# rest of it is left to the wires.
set dispatch_band 10.0

# CSR REGION
# North-west corner of the west column, measured down from the core's top edge; the block's
# cells fill about a tenth of it.
set csr_region_height 40.0

# CROSSBAR RESERVATION
# Stripes of 64 M7 tracks; their count and pitch follow from the die's width.
set reserved_tracks 64

# SCAN CHAINS
# The top's own chains: 10 in the core domain, 11 in the CSR domain.
set scan_chains {
  core_clk {scan_in[10] scan_out[10]}
  csr_clk {scan_in[11] scan_out[11]}
}

# ASYNCHRONOUS INPUTS
set asynchronous_inputs {core_rst_n csr_rst_n}

# REVISION
# Revision b moves the north edge in by a share of revision a's height.
set revision [expr {[info exists ::env(REVISION)] && $::env(REVISION) ne "" ? $::env(REVISION) : "a"}]
set revision_b_cut 0.05

# CLOCK TREE
set clock_cluster_diameter 20.0

# CLOCK BALANCE
# csr_clk is delayed at its root in steps of about one buffer until it is within a step of core_clk.
set csr_balance_buffer BUFx4_ASAP7_75t_L
set csr_balance_step 15.0

# ROUTE REPAIR
set hold_buffer_percent 3
