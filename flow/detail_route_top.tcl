# Detailed route of the top

set ::clock_tree_built 1
source $::env(FLOW_DIR)/open_top.tcl
set out_dir [file dirname $::env(FLOW_OUT)]

proc violations {report} {
  set handle [open $report]
  set count [regexp -all {violation type} [read $handle]]
  close $handle
  return $count
}

# A call that leaves a few knots is taken up again from its wires, which
# mostly opens them.
set top_layer [lindex [split $plan_signal_layers -] end]
set report $out_dir/route_drc.rpt
detailed_route -output_drc $report -bottom_routing_layer M1 -top_routing_layer $top_layer -verbose 1
for {set call 1} {$call < 3 && [violations $report] > 0} {incr call} {
  detailed_route -output_drc $report -bottom_routing_layer M1 -top_routing_layer $top_layer -verbose 1
}
puts "route: [violations $report] violations left"

write_db $::env(FLOW_OUT)
