# Open the previous stage with the libraries of each corner in FLOW_CORNERS

set_thread_count $::env(FLOW_THREADS)

set corners $::env(FLOW_CORNERS)
if {[llength $corners] > 1} {
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib $::env(FLOW_[string toupper $corner]_LIBS) {
      read_liberty -corner $corner $lib
    }
  }
} else {
  foreach lib $::env(FLOW_[string toupper $corners]_LIBS) {
    read_liberty $lib
  }
}
read_db $::env(FLOW_DB)
source $::env(FLOW_PLAN)
if {[info exists plan_effort]} {
  set_effort $plan_effort
}

source $::env(FLOW_PLATFORM)/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
set_dont_use $::env(FLOW_DONT_USE)
set_routing_layers -signal $plan_signal_layers -clock $plan_clock_layers

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]

# Behind the tree the port budgets count from the registers' mean clock
# arrival, so the constraints come after the wires. A stage there sets
# ::clock_tree_built, and may name its own parasitics command.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  if {[info exists ::stage_parasitics]} {
    {*}$::stage_parasitics
  } else {
    estimate_parasitics -placement
  }
}
read_sdc $::env(FLOW_SDC)

# The functional constraints hold scan_en by case analysis, so the timer
# gives its buffer tree no edges, and setup repair may size that tree down
# unseen while sign-off still checks its slew. The slew repair sees it with
# the hold lifted for the call.
proc repair_slew {} {
  global plan_scan_enable plan_slew_margin
  set held [get_ports $plan_scan_enable]
  unset_case_analysis $held
  repair_design -slew_margin $plan_slew_margin
  set_case_analysis 0 $held
}
