# Open a stage of the top at both corners and in both modes

set_thread_count $::env(FLOW_THREADS)

foreach lib [concat $::env(FLOW_SLOW_LIBS) $::env(FLOW_FAST_LIBS)] {
  read_liberty $lib
}
read_db $::env(FLOW_DB)
source $::env(FLOW_PLAN)
source $::env(FLOW_STAGES)

# Scenes
# Behind the clock tree the constraints take the port budgets from the mean
# arrival at the top's registers, once the stage has set clock_tree_built.
read_sdc -mode func $::env(FLOW_SDC)
read_sdc -mode shift $::env(FLOW_SHIFT_SDC)
define_scene func_slow -mode func -liberty $::env(FLOW_SLOW_LIBS)
define_scene func_fast -mode func -liberty $::env(FLOW_FAST_LIBS)
define_scene shift_slow -mode shift -liberty $::env(FLOW_SLOW_LIBS)
define_scene shift_fast -mode shift -liberty $::env(FLOW_FAST_LIBS)
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  foreach mode {shift func} {
    set_mode $mode
    set_propagated_clock [all_clocks]
  }
}
set_scene func_slow

source $::env(FLOW_PLATFORM)/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
set_dont_use $::env(FLOW_DONT_USE)
set_routing_layers -signal $plan_signal_layers -clock $plan_clock_layers
if {[info exists ::env(FLOW_TOOL_HOOK)] && $::env(FLOW_TOOL_HOOK) ne ""} {
  source $::env(FLOW_TOOL_HOOK)
}

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]

# Scan enable and test mode are held by case analysis in both modes, so the
# timer gives the nets behind them no edges and the repair leaves them as
# they are, while sign-off checks their slew all the same. The repair sees
# them with the holds of the shift mode lifted for the call.
proc repair_held_nets {slew_margin} {
  set held [get_ports {scan_en test_mode}]
  set_mode shift
  unset_case_analysis $held
  repair_design -case_ports -slew_margin $slew_margin
  set_case_analysis 1 $held
  set_scene func_slow
}
