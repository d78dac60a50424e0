# One read for each corner, then the constraints again: the port budgets count from the mean
# clock arrival, whose reference register was chosen before the wires were known. Left so, the
# front end's input hold at FF read 4.4 ps better than sign-off's.
proc read_parasitics {spef} {
  if {[info exists ::env(FAST_LIBS)] && $::env(FAST_LIBS) ne ""} {
    read_spef -corner slow $spef
    read_spef -corner fast $spef
  } else {
    read_spef $spef
  }
  read_sdc $::env(SDC)
}
