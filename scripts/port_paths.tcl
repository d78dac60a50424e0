# Worst setup and hold path through each data port, for the timing model check. For an input the
# time is the external delay that the constraints put on it, ahead of its driving cell; for an
# output it is the data arrival at the port. Ports without a path are listed as none.
proc write_port_paths {file_name} {
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] { lappend clock_ports [get_full_name $source] }
  }
  set file [open $file_name w]
  puts $file "port direction check clock slack time"
  foreach direction {input output} ports [list [all_inputs] [all_outputs]] {
    foreach name [lsort -dictionary [lmap port $ports { get_full_name $port }]] {
      if {$name in $clock_ports} continue
      foreach check {setup hold} side {max min} {
        set through [expr {$direction eq "input" ? "-from" : "-to"}]
        with_output_to_variable text {report_checks $through [get_ports $name] -path_delay $side -digits 3}
        set time_line [expr {$direction eq "input" ? "input external delay" : "data arrival time"}]
        if {[regexp {\((?:input|output) port clocked by (\S+)\)} $text -> clock]
            && [regexp "(\[-0-9.\]+)\\s+\[\\^v\]?\\s*$time_line" $text -> time]
            && [regexp {(-?[0-9.]+)\s+slack} $text -> slack]} {
          puts $file "$name $direction $check $clock $slack $time"
        } else {
          puts $file "$name $direction $check none none none"
        }
      }
    }
  }
  close $file
}
