# Router settings of the top's ECO stage, sourced by flow/open_top.tcl

source [file join [file dirname [info script]] pnr_hook_top.tcl]

# Opens, dead ends and rings by metal alone, which the router's own marker
# report can miss after an incremental route
proc wiring_faults {} {
  return [check_wiring -verbose]
}
