# Detailed route on the global route's guides

set ::clock_tree_built 1
source $::env(FLOW_DIR)/open_corners.tcl
set out_dir [file dirname $::env(FLOW_OUT)]

proc marker_nets {report} {
  set handle [open $report]
  set text [read $handle]
  close $handle
  set names {}
  foreach {match name} [regexp -all -inline {net:(\S+)} $text] {
    lappend names $name
  }
  return [list [regexp -all {violation type} $text] [lsort -unique $names]]
}

# Signals stay on M2 to M6, and M1 carries only the way into a cell's pin.
set report $out_dir/route_drc.rpt
set layers {-bottom_routing_layer M2 -top_routing_layer M6}
detailed_route -output_drc $report {*}$layers -verbose 1

# A call that ends with a knot left only warns of it, and release 1.5's
# grade scheduler went to sign-off with one M5 short that way. Further calls
# go on from the wires and mostly open such knots.
for {set call 1} {$call < 3 && [lindex [marker_nets $report] 0] > 0} {incr call} {
  detailed_route -output_drc $report {*}$layers -verbose 1
}

# Repair route
# Nets still named in a marker lose their wires and take new guides, so
# that the router can lay them on other tracks.
lassign [marker_nets $report] count names
if {$count > 0} {
  puts "route: $count markers after $call calls, [llength $names] nets routed again"
  global_route -start_incremental
  foreach name $names {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  for {set call 0} {$call < 2 && [lindex [marker_nets $report] 0] > 0} {incr call} {
    detailed_route -output_drc $report {*}$layers -verbose 1
  }
}

# Check of the whole block
# Sign-off reads every wire, not only the last round's markers, so the
# stage fails on any marker of either report.
set block_report $out_dir/route_drc_all.rpt
drt::check_drc -output_file $block_report
set left [lindex [marker_nets $report] 0]
set block_left [lindex [marker_nets $block_report] 0]
puts "route: $left markers left by the router, $block_left in the check of the block"
if {$left > 0 || $block_left > 0} {
  write_def $out_dir/route_failed.def
  error "route: $left and $block_left markers after the detailed route, see $report and $block_report"
}
write_db $::env(FLOW_OUT)
