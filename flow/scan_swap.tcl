# SCAN FLOP SWAP
# Every rising-edge flop becomes the scan flop of the same drive and threshold, with SE on scan_en.
# ASAP7's scan flops have only QN, as the flops that synthesis uses, so no logic changes.
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
set plain {}
foreach inst [$block getInsts] {
  if {[regexp {^(DFFHQNx[0-9])_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> base vt]} {
    lappend plain $inst $base $vt
  }
}

set swapped 0
foreach {inst base vt} $plain {
  set name [$inst getName]
  set twin [$db findMaster "[dict get $scan_twins $base]_ASAP7_75t_$vt"]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  set region [$inst getRegion]
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $twin $name]
  if {$region ne "NULL"} { $region addInst $scan_flop }
  dict for {pin net} $nets {
    if {$net ne "NULL"} { [$scan_flop findITerm $pin] connect $net }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}

# Flops left plain (asynchronous controls, falling edge) stay off the chains.
set left {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(DFF|DHL|DLL)} $master]} { lappend left "[$inst getName] $master" }
}
puts "scan: $swapped flops swapped to scan flops, [llength $left] sequential cells left plain"
foreach line [lrange $left 0 19] { puts "scan: left plain $line" }
