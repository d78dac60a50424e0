# SUPPLIES
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# TOP GRID
# Rails on M1 and M2 in the top's own rows, sparse vertical M7 straps in pairs between the
# reserved stripes, and the M8 and M9 mesh that carries the supply from the bumps.
# A pair sits in the middle of every other free band between stripes, and one in each half band
# at the west and east edges over the port buffers' rows, so straps and reservation never meet.
set track_um [expr {$track / double($dbu)}]
set pair_half [expr {(2 * 0.544 + 0.5) / 2.0}]
set first_band [expr {($offset_tracks + $pitch_tracks) * $track_um}]
set west_band [expr {($offset_tracks + $inset_tracks) * $track_um / 2.0}]
set east_edge [expr {($offset_tracks + ($reserved - 1) * $pitch_tracks + $inset_tracks + $reserved_tracks) * $track_um}]
set east_band [expr {($east_edge + [$die_box dx] / double($dbu)) / 2.0}]
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.5 -pitch [expr {2 * $pitch_tracks * $track_um}] \
  -offset [expr {$first_band - $pair_half - $core_margin}] -extend_to_boundary
foreach middle [list $west_band $east_band] {
  add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.5 -pitch [expr {2 * $pitch_tracks * $track_um}] \
    -offset [expr {$middle - $pair_half - $core_margin}] -number_of_straps 1 -extend_to_boundary
}
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 24.0 -offset 6.0 -extend_to_boundary
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 24.576 -offset 6.0 -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
# Stacked vias at the default cut pitch stand 34 nm apart on V6, where the rules want 45 nm.
add_pdn_connect -grid core -layers {M2 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# PARTITIONS
# Their supply pins are M6 straps, which the top's M7 straps cross.
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells {mcf_quadrant mcf_frontend} \
  -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078

pdngen
