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

# Wires on M1 stay within the cells' pins, since a route that widens M1
# beside a cell's V0 breaks the deck's rule V0.M1.AUX.3.
lassign [split $plan_signal_layers -] bottom_layer top_layer
set report $out_dir/route_drc.rpt
set layers [list -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer]
detailed_route -output_drc $report {*}$layers -verbose 1

# A call that leaves a few knots is taken up again from its wires, which
# mostly opens them.
for {set call 1} {$call < 3 && [violations $report] > 0} {incr call} {
  detailed_route -output_drc $report {*}$layers -verbose 1
}
puts "route: [violations $report] violations left"

write_db $::env(FLOW_OUT)
