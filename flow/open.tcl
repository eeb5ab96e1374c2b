# Open the previous stage with libraries, constraints and wire values

set_thread_count $::env(FLOW_THREADS)

foreach lib $::env(FLOW_LIBS) {
  read_liberty $lib
}
read_db $::env(FLOW_DB)
read_sdc $::env(FLOW_SDC)
source $::env(FLOW_PLAN)

source $::env(FLOW_PLATFORM)/setRC.tcl

# The platform gives M8 and M9 no resistance, which stops any drop analysis
# of the top's mesh; these are the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
set_dont_use $::env(FLOW_DONT_USE)
set_routing_layers -signal $plan_signal_layers -clock $plan_clock_layers

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
