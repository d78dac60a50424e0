set mode $::env(MODE)
set corner $::env(CORNER)
set top_dir $::env(TOP_DIR)
set block_dir $::env(BLOCK_DIR)
set report_dir $::env(REPORT_DIR)
set tag ${mode}_$corner
set revision [file tail $top_dir]
set partitions {mcf_quadrant mcf_frontend}
file mkdir $report_dir
set summary [open $report_dir/flat_$tag.txt w]

set failures {}
proc fail {text} {
  global failures summary
  lappend failures $text
  puts $summary "FLAT FAIL: $text"
  puts "FLAT FAIL: $text"
}
proc note {text} {
  global summary
  puts $summary $text
  puts "flat: $text"
}
proc stop {} {
  global mode corner revision summary
  foreach check {setup hold} { note "$mode $corner $check not timed" }
  puts "FLAT $revision $mode $corner FAIL"
  close $summary
  exit 1
}

# INPUTS
# The top's netlist after repair on extracted parasitics is the one its final SPEF was extracted from.
set top_netlist $top_dir/eco/eco.v
set top_spef $top_dir/final/mcf_slice.spef
set netlists [list $top_netlist]
set spefs [list $top_spef]
foreach partition $partitions {
  lappend netlists $block_dir/$partition/views/$partition.v
  lappend spefs $block_dir/$partition/views/$partition.spef
}
note "revision $revision, mode $mode, corner $corner"
foreach file [concat $netlists $spefs] {
  if {![file readable $file]} {
    fail "missing $file"
    continue
  }
  note "input $file of [clock format [file mtime $file] -format {%Y-%m-%d %H:%M:%S}]"
}
if {[llength $failures]} { stop }
if {[file mtime $top_spef] < [file mtime $top_netlist]} {
  fail "$top_spef is older than $top_netlist, so it was not extracted from that netlist"
}

# The top's global-route stamp holds the hashes of the partition views that its routes were built on.
set stamp $top_dir/groute.stamp
if {![file readable $stamp]} {
  fail "missing $stamp, so the partition views of the top's routes are unknown"
} elseif {[file mtime $stamp] > [file mtime $top_spef]} {
  fail "$stamp is newer than $top_spef, so the top's routes are being rebuilt"
} else {
  set channel [open $stamp]
  set hashes [split [read $channel] \n]
  close $channel
  foreach partition $partitions {
    foreach view [list $partition.lef ${partition}_slow.lib ${partition}_fast.lib] {
      set file $block_dir/$partition/views/$view
      if {![file readable $file] || [lindex [exec sha256sum $file] 0] ni $hashes} {
        fail "$file is not the view that the top's routes in $top_dir were built on"
      }
    }
  }
}

# LIBRARIES
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] { read_lef $lef }
# One corner a session, since with several loaded the latencies of one leak into the other.
foreach lib $::env(LIBS) {
  if {[catch {read_liberty $lib} message]} { fail "Liberty $lib: $message" }
}

# HIERARCHY
# No view of a partition is read, so every partition instance can only link to its routed netlist.
foreach netlist $netlists {
  if {[catch {read_verilog $netlist} message]} { fail "netlist $netlist: $message" }
}
if {[catch {link_design -hier mcf_slice} message]} {
  fail "mcf_slice does not link from its netlists: $message"
  stop
}

# A linked copy of a module may take a name of its own (mcf_quadrant_u_quad1), so the match is by prefix.
set instances {}
foreach partition $partitions {
  set cells {}
  foreach cell [get_cells -quiet -filter "is_hierarchical == 1" *] {
    if {[string match $partition* [get_property $cell ref_name]]} { lappend cells $cell }
  }
  if {![llength $cells]} {
    fail "no instance of $partition in $top_netlist"
    stop
  }
  foreach cell $cells {
    set name [get_full_name $cell]
    dict set instances $name $partition
    set count [llength [get_cells -quiet $name/*]]
    note "instance $name of $partition, $count cells"
    if {!$count} { fail "$name holds no cell" }
  }
}

proc region {name} {
  global instances
  if {[string first / $name] < 0} { return port }
  set head [lindex [split $name /] 0]
  if {[dict exists $instances $head]} { return $head }
  return top
}

# PARASITICS
# The top's SPEF goes first. Read again after a partition's, it left the wires into the partitions unjoined.
# The reader's warnings partly come with the first timing update, so the log is kept until the count below.
utl::teeStringBegin
if {[catch {read_spef $top_spef} message]} { fail "SPEF $top_spef: $message" }
dict for {instance partition} $instances {
  set spef $block_dir/$partition/views/$partition.spef
  if {[catch {read_spef -path $instance $spef} message]} { fail "SPEF $spef on $instance: $message" }
}

# CONSTRAINTS
set ::clock_tree_built 1
read_sdc constraints/mcf_slice_$mode.sdc
set_propagated_clock [all_clocks]
# The top has no SRAM and so no derate for their typical-only views; the partitions' own lines apply.
foreach partition $partitions {
  set file [open constraints/${partition}_$mode.sdc]
  foreach line [split [read $file] \n] {
    if {[string match "set_timing_derate *get_lib_cells*" $line]} { eval $line }
  }
  close $file
}

# ANNOTATION
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set log [utl::teeStringEnd]
set reader_warnings {}
foreach line [split $log \n] {
  if {![regexp {WARNING|ERROR} $line]} continue
  foreach spef $spefs {
    if {[string first $spef $line] >= 0} { lappend reader_warnings $line }
  }
}
if {[llength $reader_warnings]} {
  fail "[llength $reader_warnings] warnings of the SPEF reader, first: [lindex $reader_warnings 0]"
}

set section none
set unannotated {}
set partial {}
foreach line [split $annotation \n] {
  if {[regexp {^Found ([0-9]+) unannotated} $line -> count]} {
    set section unannotated
    set unannotated_count $count
  } elseif {[regexp {^Found ([0-9]+) partially} $line -> count]} {
    set section partial
    set partial_count $count
  } elseif {[regexp {^\s+(\S+)} $line -> pin] && $section ne "none"} {
    lappend $section $pin
  } elseif {[string trim $line] ne ""} {
    fail "annotation report line not understood: $line"
  }
}
if {![info exists unannotated_count] || ![info exists partial_count]} {
  fail "no annotation counts in the report"
  set unannotated_count [llength $unannotated]
  set partial_count [llength $partial]
}
if {$unannotated_count != [llength $unannotated] || $partial_count != [llength $partial]} {
  fail "annotation report lists [llength $unannotated] and [llength $partial] drivers for counts of $unannotated_count and $partial_count"
}

# A driver without a load needs no parasitics; every other one must have them in full.
set loadless 0
set missing {}
foreach name $unannotated {
  set pin [get_pins -quiet $name]
  if {![llength $pin]} { set pin [get_ports -quiet $name] }
  if {[llength $pin] && ![llength [get_fanout -from [get_nets -of_objects $pin] -pin_levels 1]]} {
    incr loadless
  } else {
    lappend missing $name
  }
}
set annotation_file [open $report_dir/annotation_$tag.txt w]
puts $annotation_file $annotation
close $annotation_file
note "annotation: $unannotated_count drivers without parasitics, $loadless of them without a load; $partial_count drivers with part of their parasitics"
foreach name [concat $missing $partial] {
  dict incr by_region [region $name]
}
if {[llength $missing] || [llength $partial]} {
  fail "[llength $missing] loaded drivers without parasitics and [llength $partial] with part of them, by region: $by_region, first: [lindex [concat $missing $partial] 0]"
}

# PORT REFERENCE
# Port budgets count from the mean clock arrival at the registers. Flat, the mean takes in every
# partition's registers, where the top alone sees only its own.
foreach clock [lmap clock [all_clocks] { get_name $clock }] {
  set all {0.0 0}
  set own {0.0 0}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    if {[get_property [$pin instance] is_macro]} continue
    set arrival [expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2}]
    lassign $all sum count
    set all [list [expr {$sum + $arrival}] [incr count]]
    if {[region [get_full_name $pin]] ne "top"} continue
    lassign $own sum count
    set own [list [expr {$sum + $arrival}] [incr count]]
  }
  lassign $all all_sum all_count
  lassign $own own_sum own_count
  if {!$all_count || !$own_count} {
    fail "$clock: no register with an arrival"
    continue
  }
  set reference [get_full_name [lindex [at_mean_arrival $clock] end]]
  note [format "port reference: %s mean arrival %.1f ps over %d registers, %.1f ps over the top's own %d; reference pin %s" \
    $clock [expr {$all_sum / $all_count}] $all_count [expr {$own_sum / $own_count}] $own_count $reference]
}

# TIMING
set figures {}
set worst_in_partition {}
set worst_outside {}
foreach check {setup hold} side {max min} {
  set wns [sta::worst_slack -$side]
  set tns [sta::total_negative_slack -$side]
  set violations [sta::endpoint_violation_count $side]
  dict set figures $check $wns
  report_checks -path_delay $side -group_path_count 10 -endpoint_path_count 1 -format full_clock_expanded \
    -fields {slew cap} -digits 1 > $report_dir/${check}_$tag.txt

  # Worst path of every endpoint, over all path groups
  set ends {}
  foreach path [find_timing_paths -path_delay $side -group_path_count [sta::endpoint_count] -endpoint_path_count 1] {
    set end [get_full_name [get_property $path endpoint]]
    set slack [get_property $path slack]
    if {[dict exists $ends $end] && [lindex [dict get $ends $end] 0] <= $slack} continue
    dict set ends $end [list $slack [get_full_name [get_property $path startpoint]] $end]
  }
  set paths [lsort -real -index 0 [dict values $ends]]

  note [format "%s %s %s WNS %+.1f ps TNS %.1f ps, %d violations" $mode $corner $check $wns $tns $violations]
  puts $summary "  worst $check paths: slack, start, end, regions"
  foreach path [lrange $paths 0 9] {
    lassign $path slack start end
    puts $summary [format "  %+8.1f  %s -> %s  (%s -> %s)" $slack $start $end [region $start] [region $end]]
  }

  # Regions
  set classes {}
  foreach path $paths {
    lassign $path slack start end
    set class "[region $start] -> [region $end]"
    if {![dict exists $classes $class]} { dict set classes $class [list 0 0 $slack] }
    lassign [dict get $classes $class] count failing worst
    dict set classes $class [list [incr count] [expr {$failing + ($slack < 0)}] [expr {min($worst, $slack)}]]
  }
  foreach instance [dict keys $instances] {
    if {[dict exists $classes "$instance -> $instance"]} {
      dict set worst_in_partition $check $instance [lindex [dict get $classes "$instance -> $instance"] 2]
    }
  }
  set outside {}
  dict for {class record} $classes {
    lassign $class start arrow end
    if {$start ne $end || ![dict exists $instances $end]} { lappend outside [lindex $record 2] }
  }
  if {[llength $outside]} { dict set worst_outside $check [tcl::mathfunc::min {*}$outside] }
  puts $summary "  $check by region of start and end: endpoints, violating, worst slack"
  foreach class [lsort -real -index 1 [lmap {class record} $classes { list $class [lindex $record 2] }]] {
    lassign [dict get $classes [lindex $class 0]] count failing worst
    puts $summary [format "  %-28s %6d %6d %+8.1f" [lindex $class 0] $count $failing $worst]
  }
  set worst_class [lindex [lsort -real -index 1 [lmap {class record} $classes { list $class [lindex $record 2] }]] 0 0]
  note "$mode $corner $check worst region: $worst_class"
}

# PORT PATHS
# The worst path through each port, which the timing model check compares with the top's Liberty view.
source scripts/port_paths.tcl
write_port_paths $report_dir/ports_$tag.txt

# AGAINST EACH LEVEL ALONE
# The top alone times the partitions by their Liberty views, so it sees no path that starts and
# ends in one partition; those are left out of its comparison. A partition alone is compared on
# hold only, since its setup alone is mostly on the port budgets that flat timing replaces by real paths.
proc figures_of {file} {
  set values {}
  set channel [open $file]
  foreach line [split [read $channel] \n] {
    if {[llength $line] == 2} { dict set values {*}$line }
  }
  close $channel
  return $values
}
set top_summary $top_dir/final/summary_$mode.txt
if {[file readable $top_summary]} {
  set alone [figures_of $top_summary]
  foreach check {setup hold} suffix {wns_ps hold_ps} {
    set key ${corner}_$suffix
    if {![dict exists $alone $key]} {
      note "top alone: no $key in $top_summary"
      continue
    }
    if {![dict exists $worst_outside $check]} {
      note "top alone: no flat $check path outside the partitions to compare"
      continue
    }
    set flat [dict get $worst_outside $check]
    note [format "top alone: %s %+.1f ps, flat outside the partitions' own paths %+.1f ps, flat minus alone %+.1f ps" \
      $check [dict get $alone $key] $flat [expr {$flat - [dict get $alone $key]}]]
  }
} else {
  note "top alone: no figures for mode $mode ($top_summary missing)"
}
dict for {instance partition} $instances {
  set file $block_dir/$partition/final/summary_$mode.txt
  if {![file readable $file]} {
    note "$instance alone: no figures ($file missing)"
    continue
  }
  set alone [figures_of $file]
  set key ${corner}_hold_ps
  if {![dict exists $alone $key] || ![dict exists $worst_in_partition hold $instance]} {
    note "$instance alone: no hold figure to compare"
    continue
  }
  set flat [dict get $worst_in_partition hold $instance]
  note [format "%s alone: hold %+.1f ps, flat inside it %+.1f ps, flat minus alone %+.1f ps" \
    $instance [dict get $alone $key] $flat [expr {$flat - [dict get $alone $key]}]]
}

# VERDICT
foreach check {setup hold} {
  if {[dict get $figures $check] < 0} { fail "$check slack [format %+.1f [dict get $figures $check]] ps" }
}
close $summary
puts "FLAT $revision $mode $corner [expr {[llength $failures] ? "FAIL" : "PASS"}]"
exit [expr {[llength $failures] > 0}]
