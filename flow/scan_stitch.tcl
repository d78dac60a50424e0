# SCAN STITCHING
# Scan flops are chained by place after global placement: a serpentine over bands of the
# die, cut into the level's chains of each clock. Chains never mix clocks, and the chains of
# one clock get equal lengths. SDFH has only QN, so each chain inverts at every stage.
set band 6.0

# The clock port that reaches a clock pin, through clock gates and buffers.
proc clock_source {net} {
  for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} { set input $iterm; break }
      }
    }
    set net [$input getNet]
  }
  return ""
}

set dbu [$block getDbUnitsPerMicron]
set by_clock {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set clock [clock_source [[$inst findITerm CLK] getNet]]
  if {$clock eq ""} { error "scan: no clock port reaches [$inst getName]" }
  lassign [$inst getLocation] x y
  set row [expr {int($y / ($band * $dbu))}]
  set key [expr {$row % 2 ? -$x : $x}]
  dict lappend by_clock $clock [list $row $key $inst]
}

foreach {clock ports} $scan_chains {
  if {![dict exists $by_clock $clock]} { error "scan: no scan flop on $clock" }
  set flops [lmap entry [lsort -integer -index 1 [lsort -integer -index 0 [dict get $by_clock $clock]]] { lindex $entry 2 }]
  set length [expr {int(ceil([llength $flops] / ([llength $ports] / 2.0)))}]
  set index 0
  foreach {scan_in scan_out} $ports {
    set chain [lrange $flops [expr {$index * $length}] [expr {($index + 1) * $length - 1}]]
    incr index

    set in_term [$block findBTerm $scan_in]
    set previous [$in_term getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block $scan_in]
      $in_term connect $previous
    }
    foreach flop $chain {
      [$flop findITerm SI] connect $previous
      set previous [[$flop findITerm QN] getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "[$flop getName]_scan_qn"]
        [$flop findITerm QN] connect $previous
      }
    }

    # The RTL ties each scan output low; the tie cell goes with its net.
    set out_term [$block findBTerm $scan_out]
    set tied [$out_term getNet]
    $out_term disconnect
    $out_term connect $previous
    if {$tied ne "NULL" && ![llength [$tied getBTerms]]} {
      set others 0
      foreach iterm [$tied getITerms] {
        if {[$iterm isInputSignal]} { incr others }
      }
      if {!$others} {
        foreach iterm [$tied getITerms] { odb::dbInst_destroy [$iterm getInst] }
        odb::dbNet_destroy $tied
      }
    }
    puts "scan: chain $scan_in to $scan_out on $clock, [llength $chain] flops"
  }
}
