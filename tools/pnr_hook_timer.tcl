# Router settings of the partitions' silence-timer ECO, sourced by flow/eco_sched.tcl

# Opens, dead ends and rings by metal alone, which the router's own marker
# report can miss after an incremental route
proc wiring_faults {} {
  return [check_wiring -verbose]
}
