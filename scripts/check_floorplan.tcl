# Floorplan and scan targets of one level, on its floorplan and placed DEF:
#   openroad -exit scripts/check_floorplan.tcl, with LEVEL, BUILD, TECH_LEF, CELL_LEFS and MACRO_LEFS set.
# A patch named by CHECK_PATCH edits the design before the checks, to see them fail.
set level $::env(LEVEL)
set build $::env(BUILD)
# A revision of the top has a layout folder of its own.
set layout_dir [expr {[info exists ::env(LAYOUT_DIR)] ? $::env(LAYOUT_DIR) : "$build/$level"}]
set revision [expr {[info exists ::env(REVISION)] && $::env(REVISION) ne "" ? $::env(REVISION) : "a"}]
set failures {}
set notes {}
proc fail {text} { global failures; lappend failures $text }
proc note {text} { global notes; lappend notes $text }

# TARGETS OF THE SPECIFICATION
set utilization_target [dict create mcf_quadrant 52.0 mcf_frontend 54.0]
set utilization_tolerance 1.0
set channel_limit 12.0
set slvt_limit 32.0
set north_strip_least 16.0
set ratio_least 1.25
set ratio_most 1.35
set csr_height_least 25.0
set revision_b_share 0.05
set top_layer [dict create mcf_quadrant M6 mcf_frontend M6 mcf_slice M7]
set supply_pin_layer [dict create mcf_quadrant M6 mcf_frontend M6 mcf_slice M9]
set reserved_share [expr {1.0 / 3.0}]

# Pin sides by port name; the first pattern that matches holds.
set pin_sides {
  mcf_quadrant {out_* east * west}
  mcf_frontend {desc_* west alloc_* east cfg_hold_ack east free_* south * north}
  mcf_slice {desc_* west out_* east disp_* south * north}
}
set macro_orientations {
  mcf_quadrant {fakeram_256x64 MY}
  mcf_frontend {fakeregfile_128x64 R0}
  mcf_slice {mcf_quadrant R0 mcf_frontend R0}
}

# DESIGN
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] { read_lef $lef }
if {$level eq "mcf_slice"} {
  foreach block {mcf_quadrant mcf_frontend} { read_lef $build/$block/place/$block.lef }
}
read_def $layout_dir/place/place.def
if {[info exists ::env(CHECK_PATCH)] && $::env(CHECK_PATCH) ne ""} {
  source $::env(CHECK_PATCH)
}
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set core [$block getCoreArea]
proc um {value} { global dbu; expr {$value / $dbu} }

# UTILIZATION
# Netlist, taps and macros over the core, before placement adds its buffers.
proc area_of {insts} {
  set area 0.0
  foreach inst $insts {
    set master [$inst getMaster]
    set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
  return $area
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
if {[dict exists $utilization_target $level]} {
  set floorplan_cells 0.0
  set def [open $layout_dir/floorplan/floorplan.def]
  set text [read $def]
  close $def
  set masters {}
  set first [string first "\nCOMPONENTS" $text]
  set components [string range $text $first [string first "\nEND COMPONENTS" $text $first]]
  foreach {all name master} [regexp -all -inline {\n\s*- (\S+) (\S+)} $components] {
    dict incr masters $master
  }
  set db [ord::get_db]
  dict for {master count} $masters {
    set found [$db findMaster $master]
    if {$found eq "NULL"} { fail "utilization: master $master of the floorplan is unknown"; continue }
    set floorplan_cells [expr {$floorplan_cells + $count * [um [$found getWidth]] * [um [$found getHeight]]}]
  }
  set utilization [expr {100.0 * $floorplan_cells / $core_area}]
  set placed [expr {100.0 * [area_of [$block getInsts]] / $core_area}]
  set target [dict get $utilization_target $level]
  note "utilization [format %.2f $utilization]% at the floorplan (target $target%), [format %.2f $placed]% placed"
  if {abs($utilization - $target) > $utilization_tolerance} {
    fail "utilization [format %.2f $utilization]% is not within $utilization_tolerance of $target%"
  }
}

# THRESHOLD VOLTAGES
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} continue
  incr cells
  if {[string match *_SL [$master getName]]} { incr slvt }
}
set share [expr {$cells ? 100.0 * $slvt / $cells : 0.0}]
note "SLVT [format %.1f $share]% of $cells cells"
if {$share > $slvt_limit} { fail "SLVT share [format %.1f $share]% over $slvt_limit%" }

# PIN SIDES AND LAYERS
set layer_order {M1 M2 M3 M4 M5 M6 M7 M8 M9 Pad}
set highest [lsearch $layer_order [dict get $top_layer $level]]
set wrong_side 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set pins [$bterm getBPins]
  if {![llength $pins]} { fail "pins: $name has no pin"; continue }
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    if {$layer ne [dict get $supply_pin_layer $level]} { fail "pins: supply $name on $layer" }
    continue
  }
  if {[lsearch $layer_order $layer] > $highest} { fail "pins: $name on $layer, above [dict get $top_layer $level]" }
  set side ""
  if {[$box xMin] <= [$die xMin]} { set side west }
  if {[$box xMax] >= [$die xMax]} { set side east }
  if {[$box yMin] <= [$die yMin]} { set side south }
  if {[$box yMax] >= [$die yMax]} { set side north }
  foreach {pattern expected} [dict get $pin_sides $level] {
    if {[string match $pattern $name]} break
  }
  if {$side ne $expected} {
    if {[incr wrong_side] <= 10} { fail "pins: $name on the [expr {$side eq "" ? "inside" : $side}], not the $expected" }
  }
}
if {$wrong_side > 10} { fail "pins: [expr {$wrong_side - 10}] more ports on a wrong side" }

# MACROS AND PARTITIONS
set blocks {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  set expected [dict get [dict get $macro_orientations $level] [$master getName]]
  if {[$inst getOrient] ne $expected} { fail "macros: [$inst getName] is [$inst getOrient], not $expected" }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} { fail "macros: [$inst getName] is not fixed" }
  lappend blocks $inst
}
if {$level eq "mcf_quadrant"} {
  # One row along the south edge, each with its own fifth of the width.
  set rows {}
  foreach inst $blocks { lappend rows [[$inst getBBox] yMin] }
  if {[llength [lsort -unique $rows]] != 1} { fail "macros: the table macros are not in one row" }
  if {[um [expr {[lindex $rows 0] - [$core yMin]}]] > 1.0} { fail "macros: the row is not on the south edge" }
}

# CHANNELS, STRIP AND REGIONS OF THE TOP
if {$level eq "mcf_slice"} {
  foreach inst $blocks {
    set box [$inst getBBox]
    set nearest_x ""
    set nearest_y ""
    foreach other $blocks {
      if {$other eq $inst} continue
      set obox [$other getBBox]
      # facing across a vertical channel, east of this one
      if {[$obox xMin] >= [$box xMax] && [$obox yMin] < [$box yMax] && [$box yMin] < [$obox yMax]} {
        set gap [um [expr {[$obox xMin] - [$box xMax]}]]
        if {$nearest_x eq "" || $gap < $nearest_x} { set nearest_x $gap }
      }
      # facing across a horizontal channel, north of this one
      if {[$obox yMin] >= [$box yMax] && [$obox xMin] < [$box xMax] && [$box xMin] < [$obox xMax]} {
        set gap [um [expr {[$obox yMin] - [$box yMax]}]]
        if {$nearest_y eq "" || $gap < $nearest_y} { set nearest_y $gap }
      }
    }
    foreach gap [list $nearest_x $nearest_y] {
      if {$gap ne "" && $gap > $channel_limit} { fail "channels: [format %.2f $gap] um beside [$inst getName]" }
    }
    if {$nearest_x ne ""} { note "channel east of [$inst getName]: [format %.2f $nearest_x] um" }
    if {$nearest_y ne ""} { note "channel north of [$inst getName]: [format %.2f $nearest_y] um" }
  }

  # Revision B has given 5% of revision A's height from the strip and the CSR region.
  if {$revision eq "b"} {
    set cut [expr {$revision_b_share * [um [$die dy]] / (1.0 - $revision_b_share)}]
    set strip_least [expr {$north_strip_least - $cut}]
    set csr_cut 0.0
  } else {
    set strip_least $north_strip_least
    set csr_cut [expr {$revision_b_share * [um [$die dy]]}]
  }
  set quad0 [$block findInst u_quad0]
  set strip [um [expr {[$die yMax] - [[$quad0 getBBox] yMax]}]]
  note "strip above u_quad0 [format %.2f $strip] um (at least [format %.2f $strip_least])"
  if {$strip < $strip_least} { fail "strip above u_quad0 is [format %.2f $strip] um" }
  foreach inst $blocks {
    if {[[$inst getBBox] yMax] > [[$quad0 getBBox] yMax]} { fail "strip: [$inst getName] reaches into it" }
  }

  # CSR REGION
  # The CSR block's placed cells, not the free space, are measured against the north-west
  # region, and the region against what revision B leaves of it.
  set csr_region [$block findRegion csr_region]
  if {$csr_region eq "NULL"} {
    fail "CSR region: no region named csr_region in the placed design"
  } else {
    set boxes [$csr_region getBoundaries]
    if {[llength $boxes] != 1} { fail "CSR region: [llength $boxes] boxes, not one" }
    set box [lindex $boxes 0]
    set csr_height [expr {[um [$box yMax]] - [um [$box yMin]] - $csr_cut}]
    note "CSR region [format %.2f [um [$box xMin]]] to [format %.2f [um [$box xMax]]] um across,\
      [format %.2f [um [$box yMin]]] to [format %.2f [um [$box yMax]]] um up,\
      [format %.2f $csr_height] um tall after revision B"
    if {$csr_height < $csr_height_least} { fail "CSR region [format %.2f $csr_height] um tall after revision B" }
    if {[$box yMax] < [$core yMax] || [$box xMin] > [$core xMin]} { fail "CSR region: not in the north-west corner of the core" }
    foreach inst $blocks {
      if {[[$inst getBBox] xMin] < [$box xMax] && [[$inst getBBox] yMax] > [$box yMin]} {
        fail "CSR region: overlaps [$inst getName]"
      }
    }
    # Cells of the netlist only: buffers that repair adds on the block's long nets are the wires'.
    set def [open $layout_dir/floorplan/floorplan.def]
    set text [read $def]
    close $def
    set first [string first "\nCOMPONENTS" $text]
    set components [string range $text $first [string first "\nEND COMPONENTS" $text $first]]
    set netlist_cells {}
    foreach {all name} [regexp -all -inline {\n\s*- (u_csr\S*) } $components] {
      dict set netlist_cells [string map {\\ ""} $name] 1
    }
    set csr_cells 0
    set outside {}
    set low ""
    foreach inst [$block getInsts] {
      if {![dict exists $netlist_cells [string map {\\ ""} [$inst getName]]]} continue
      incr csr_cells
      set cell [$inst getBBox]
      if {$low eq "" || [$cell yMin] < $low} { set low [$cell yMin] }
      if {[$cell xMin] < [$box xMin] || [$cell xMax] > [$box xMax] || [$cell yMin] < [$box yMin] || [$cell yMax] > [$box yMax]} {
        lappend outside [$inst getName]
      }
    }
    # Timing repair may remove or rebuild some of them.
    if {!$csr_cells} {
      fail "CSR region: none of the floorplan's [dict size $netlist_cells] cells of u_csr placed"
    } else {
      note "CSR block $csr_cells of [dict size $netlist_cells] cells placed, lowest at [format %.2f [um $low]] um,\
        [llength $outside] outside the region"
    }
    if {[llength $outside]} {
      fail "CSR region: [llength $outside] cells of u_csr outside it, such as [lindex $outside 0]"
    }
  }
  # OUTLINE
  # About 1.3:1 in both revisions. Revision B is 5% less tall, so revision A sits low in the band.
  set ratio [expr {double([$die dx]) / [$die dy]}]
  note "outline [format %.3f [um [$die dx]]] x [format %.3f [um [$die dy]]] um, ratio [format %.4f $ratio]"
  if {$ratio < $ratio_least || $ratio > $ratio_most} {
    fail "outline: ratio [format %.4f $ratio] is outside $ratio_least to $ratio_most"
  }

  # Output pins of each quadrant level with the die's pins for the same outputs.
  set off 0
  foreach bterm [$block getBTerms] {
    if {![string match out_* [$bterm getName]]} continue
    set die_box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    foreach iterm [[$bterm getNet] getITerms] {
      if {![[[$iterm getInst] getMaster] isBlock]} continue
      set pin_box [$iterm getBBox]
      if {abs(([$die_box yMin] + [$die_box yMax]) - ([$pin_box yMin] + [$pin_box yMax])) > 2 * 0.1 * $dbu} { incr off }
    }
  }
  if {$off} { fail "pins: $off output link pins not level with their quadrant's pins" }

  # CROSSBAR RESERVATION: a third of M7, evenly spaced, over the whole die, with no M7 strap in it.
  # The share is counted in tracks, and a third is the least the chip takes.
  set m7_pitch [[[[ord::get_db] getTech] findLayer M7] getPitch]
  set stripes {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] ne "M7"} continue
    if {[$box yMin] > [$die yMin] || [$box yMax] < [$die yMax]} { fail "reservation: a stripe does not span the die" }
    lappend stripes [list [$box xMin] [$box xMax]]
  }
  set stripes [lsort -integer -index 0 $stripes]
  set reserved 0
  foreach stripe $stripes { set reserved [expr {$reserved + [lindex $stripe 1] - [lindex $stripe 0]}] }
  set reserved_tracks [expr {$reserved / double($m7_pitch)}]
  set die_tracks [expr {[$die dx] / double($m7_pitch)}]
  set reserved_part [expr {$reserved_tracks / $die_tracks}]
  note "M7 reservation [llength $stripes] stripes, [format %.0f $reserved_tracks] of [format %.1f $die_tracks] tracks ([format %.2f [expr {100 * $reserved_part}]]%)"
  if {[llength $stripes] < 3 || $reserved_tracks < $die_tracks * $reserved_share} {
    fail "reservation: M7 stripes take [format %.0f $reserved_tracks] tracks, short of a third ([format %.1f [expr {$die_tracks * $reserved_share}]])"
  }
  if {$reserved_part > $reserved_share + 0.03} {
    fail "reservation: M7 stripes take [format %.2f [expr {100 * $reserved_part}]]% of the tracks, more than 3 points over a third"
  }
  set pitches {}
  for {set i 1} {$i < [llength $stripes]} {incr i} {
    lappend pitches [expr {[lindex $stripes $i 0] - [lindex $stripes $i-1 0]}]
  }
  if {[llength [lsort -unique $pitches]] > 1} { fail "reservation: M7 stripes are not evenly spaced" }
  foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M7"} continue
        foreach stripe $stripes {
          if {[$wire xMin] < [lindex $stripe 1] && [lindex $stripe 0] < [$wire xMax]} {
            fail "reservation: [$net getName] strap on M7 at [um [$wire xMin]] um"
          }
        }
      }
    }
  }
}

# SUPPLY LAYERS
set highest_supply [lsearch $layer_order [dict get $supply_pin_layer $level]]
foreach net [$block getNets] {
  if {![$net isSpecial]} continue
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia]} continue
      if {[lsearch $layer_order [[$wire getTechLayer] getName]] > $highest_supply} {
        fail "grid: [$net getName] on [[$wire getTechLayer] getName]"
        break
      }
    }
  }
}

# ROUTING LAYERS OF THE FLOW'S SETTINGS
set ::env(STAGE_DIR) $layout_dir/check
source flow/settings.tcl
source flow/$level/settings.tcl
if {$top_layer ne [dict get [set ::top_layer_target [list mcf_quadrant M6 mcf_frontend M6 mcf_slice M7]] $level]} {
  fail "settings: the flow routes $level up to $top_layer"
}

# SCAN CHAINS
# Every flop but the asynchronous ones is a scan flop on a chain from a scan_in to a scan_out.
# A chain may pass buffers and inverters that placement put on the nets.
proc next_in_chain {net scan_flops} {
  set found {}
  set nets [list $net]
  for {set depth 0} {$depth < 16 && [llength $nets]} {incr depth} {
    set further {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SI" && [dict exists $scan_flops [$inst getName]]} {
          lappend found $inst
        } elseif {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend further [$output getNet] }
          }
        }
      }
      foreach bterm [$net getBTerms] {
        if {[string match scan_out* [$bterm getName]]} { lappend found [$bterm getName] }
      }
    }
    set nets $further
  }
  return $found
}

set scan_flops {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[string match SDFH* $name]} { dict set scan_flops [$inst getName] 0 }
  if {[string match DFFHQN* $name] || [string match DFFLQN* $name]} { fail "scan: [$inst getName] is not a scan flop" }
}
set chains 0
set chained 0
foreach bterm [$block getBTerms] {
  if {![string match scan_in* [$bterm getName]]} continue
  set net [$bterm getNet]
  if {$net eq "NULL"} continue
  set length 0
  set end ""
  while {1} {
    set next [next_in_chain $net $scan_flops]
    set flops [lsearch -all -inline -not -glob $next scan_out*]
    set outs [lsearch -all -inline -glob $next scan_out*]
    if {[llength $flops] > 1} { fail "scan: the chain from [$bterm getName] forks after $length flops"; break }
    if {![llength $flops]} {
      set end [lindex $outs 0]
      break
    }
    set flop [lindex $flops 0]
    if {[dict get $scan_flops [$flop getName]]} { fail "scan: the chain from [$bterm getName] meets a flop twice"; break }
    dict incr scan_flops [$flop getName]
    incr length
    set net [[$flop findITerm QN] getNet]
    if {$net eq "NULL"} break
  }
  if {$length} {
    incr chains
    incr chained $length
    note "scan: [$bterm getName] to $end, $length flops"
    if {$end eq ""} { fail "scan: the chain from [$bterm getName] ends at no scan output" }
  }
}
set loose [llength [lmap {name count} $scan_flops { if {$count == 1} continue; set name }]]
if {!$chains} { fail "scan: no chain" }
if {$loose} { fail "scan: $loose scan flops on no chain or on several" }
note "scan: $chains chains, $chained flops"

# VERDICT
foreach line $notes { puts "check: $line" }
foreach line $failures { puts "CHECK FAIL: $line" }
if {[llength $failures]} {
  puts "CHECK $level FAIL ([llength $failures])"
  exit 1
}
puts "CHECK $level PASS"
exit 0
