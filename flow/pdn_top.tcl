# SUPPLIES
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# TOP GRID
# Rails on M1 and M2 in the top's own rows, vertical M7 straps in pairs between the reserved
# stripes, and the M8 and M9 mesh that carries the supply from the bumps.
# Sign-off draws each partition's current at its centre, over the M6 supply straps there, so
# the M7 straps that cross them and the M8 straps above must be close: with a pair in every
# other free band and M8 every 24 um the drop was 5.4%, and 2.9% with a pair in every band and
# M8 every 8 um. M7 takes no strap wider than 0.64 um, so each free band holds two pairs of
# 0.6 um straps in its middle, and the half bands at the west and east edges over the port
# buffers' rows one pair each; M8 and M9, which carry no signals, are wider. Straps and reservation never meet.
set track_um [expr {$track / double($dbu)}]
set strap_width 0.6
set strap_spacing 0.4
set pair_pitch [expr {2 * ($strap_width + $strap_spacing)}]
set pairs_half [expr {($pair_pitch + 2 * $strap_width + $strap_spacing) / 2.0}]
set first_band [expr {($offset_tracks + $pitch_tracks) * $track_um}]
set west_band [expr {($offset_tracks + $inset_tracks) * $track_um / 2.0}]
set east_edge [expr {($offset_tracks + ($reserved - 1) * $pitch_tracks + $inset_tracks + $reserved_tracks) * $track_um}]
set east_band [expr {($east_edge + [$die_box dx] / double($dbu)) / 2.0}]
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
set pair_half [expr {($strap_width + $strap_spacing / 2.0)}]
foreach pair {0 1} {
  set shift [expr {$pair * $pair_pitch - $pairs_half - $core_margin}]
  add_pdn_stripe -grid core -layer M7 -width $strap_width -spacing $strap_spacing \
    -pitch [expr {$pitch_tracks * $track_um}] -offset [expr {$first_band + $shift}] -extend_to_boundary
}
foreach middle [list $west_band $east_band] {
  add_pdn_stripe -grid core -layer M7 -width $strap_width -spacing $strap_spacing \
    -pitch [expr {2 * $pitch_tracks * $track_um}] -offset [expr {$middle - $pair_half - $core_margin}] \
    -number_of_straps 1 -extend_to_boundary
}
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 1.0 -extend_to_boundary
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 1.2 -pitch 24.576 -offset 6.0 -extend_to_boundary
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
