# LANDING CHECKS
# The flow stops here on an unconstrained endpoint, a macro off the core or over another,
# or a supply pin that reaches no grid. Constraints that match nothing are found in the log.
set faults {}

# UNCONSTRAINED ENDPOINTS AND PORTS
# Asynchronous inputs of the level have a delay bound in place of an input delay. Scan inputs
# of flops are untimed in functional mode, which holds scan_en low; the shift mode times them.
check_setup -verbose -unconstrained_endpoints -no_clock -no_input_delay -no_output_delay \
  -multiple_clock -loops -generated_clocks > $stage_dir/check_setup.txt
set file [open $stage_dir/check_setup.txt]
foreach line [split [read $file] "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string match "Warning:*" $name] || $name in $asynchronous_inputs} continue
  if {[string match */SI $name]} continue
  lappend faults "timing: $name"
}
close $file

# MACROS
set core_box [$block getCoreArea]
set boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { lappend faults "$name is not fixed" }
  if {[$box xMin] < [$core_box xMin] || [$box yMin] < [$core_box yMin] ||
      [$box xMax] > [$core_box xMax] || [$box yMax] > [$core_box yMax]} {
    lappend faults "$name lies outside the core"
  }
  foreach {other other_box} $boxes {
    if {[$box xMin] < [lindex $other_box 2] && [lindex $other_box 0] < [$box xMax] &&
        [$box yMin] < [lindex $other_box 3] && [lindex $other_box 1] < [$box yMax]} {
      lappend faults "$name overlaps $other"
    }
  }
  lappend boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# SUPPLIES
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend faults "[$inst getName]/[[$iterm getMTerm] getName] has no supply net"
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} { lappend faults "$net grid: $message" }
}

set report [open $stage_dir/checks.txt w]
foreach fault $faults { puts $report $fault }
close $report
if {[llength $faults]} {
  foreach fault [lrange $faults 0 19] { puts "checks: $fault" }
  error "checks: [llength $faults] faults, see $stage_dir/checks.txt"
}
puts "checks: no unconstrained endpoint, macros legal, supplies connected"
