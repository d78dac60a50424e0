# Connectivity of a netlist or database, one line per instance, pin and port, for the ECO's patch.
source flow/settings.tcl
source flow/$::env(LEVEL)/settings.tcl
source flow/read_design.tcl
set block [ord::get_db_block]

set out [open $::env(ECO_DUMP) w]
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$net getSigType] in {POWER GROUND}} { continue }
  puts $out "B [$bterm getName] [$bterm getIoType] [$net getName]"
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set location [$inst getLocation]
  puts $out "I [$inst getName] [$master getName] [$master getType] [$inst getPlacementStatus] [lindex $location 0] [lindex $location 1] [$inst getOrient]"
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} { continue }
    puts $out "P [$inst getName] [[$iterm getMTerm] getName] [$iterm getIoType] [$net getName]"
  }
}
close $out
