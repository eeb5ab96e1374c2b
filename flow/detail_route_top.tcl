# Detailed route of the top

set ::clock_tree_built 1
source $::env(FLOW_DIR)/open_top.tcl
set out_dir [file dirname $::env(FLOW_OUT)]

set top_layer [lindex [split $plan_signal_layers -] end]
detailed_route -output_drc $out_dir/route_drc.rpt -bottom_routing_layer M1 -top_routing_layer $top_layer -verbose 1

write_db $::env(FLOW_OUT)
