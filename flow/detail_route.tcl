# Detailed route on the global route's guides

set ::clock_tree_built 1
source $::env(FLOW_DIR)/open_corners.tcl
set out_dir [file dirname $::env(FLOW_OUT)]

proc markers {report} {
  set handle [open $report]
  set text [read $handle]
  close $handle
  set names {}
  foreach {match name} [regexp -all -inline {net:(\S+)} $text] {
    lappend names $name
  }
  set boxes {}
  set number {(-?[0-9.]+)}
  foreach {match x0 y0 x1 y1} [regexp -all -inline \
      "bbox = \\(\\s*$number,\\s*$number\\s*\\) - \\(\\s*$number,\\s*$number\\s*\\)" $text] {
    lappend boxes [list $x0 $y0 $x1 $y1]
  }
  return [list [regexp -all {violation type} $text] [lsort -unique $names] $boxes]
}

# Signals stay on M2 to M6, and M1 carries only the way into a cell's pin.
set report $out_dir/route_drc.rpt
set layers {-bottom_routing_layer M2 -top_routing_layer M6}
detailed_route -output_drc $report {*}$layers -verbose 1

# A call that ends with a knot left only warns of it, and release 1.5's
# grade scheduler went to sign-off with one M5 short that way. Further calls
# go on from the wires and mostly open such knots.
for {set call 1} {$call < 3 && [lindex [markers $report] 0] > 0} {incr call} {
  detailed_route -output_drc $report {*}$layers -verbose 1
}

# Repair route
# A knot of more nets than tracks stays where it is while its neighbours
# keep their wires, and routing only the marker's own nets again left them
# open. Every signal net with a wire within a micron of a marker therefore
# loses its wire and takes new guides. Clock nets keep theirs.
lassign [markers $report] count names boxes
if {$count > 0} {
  set reach [expr {round(1.0 * $dbu)}]
  set windows {}
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    lappend windows [list [expr {round($x0 * $dbu) - $reach}] [expr {round($y0 * $dbu) - $reach}] \
      [expr {round($x1 * $dbu) + $reach}] [expr {round($y1 * $dbu) + $reach}]]
  }
  set shape [odb::dbShape]
  set walker [odb::dbWireShapeItr]
  set rerouted {}
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL" || [$net isSpecial] || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set hit [expr {[$net getName] in $names}]
    set span [$wire getBBox]
    foreach window $windows {
      if {$hit} {
        break
      }
      lassign $window x0 y0 x1 y1
      if {[$span xMax] < $x0 || [$span xMin] > $x1 || [$span yMax] < $y0 || [$span yMin] > $y1} {
        continue
      }
      $walker begin $wire
      while {!$hit && [$walker next $shape]} {
        set hit [expr {[$shape xMax] >= $x0 && [$shape xMin] <= $x1 && [$shape yMax] >= $y0 && [$shape yMin] <= $y1}]
      }
    }
    if {$hit} {
      lappend rerouted $net
    }
  }
  puts "route: $count markers after $call calls, [llength $rerouted] nets routed again"
  global_route -start_incremental
  foreach net $rerouted {
    odb::dbWire_destroy [$net getWire]
  }
  global_route -end_incremental
  for {set call 0} {$call < 2 && [lindex [markers $report] 0] > 0} {incr call} {
    detailed_route -output_drc $report {*}$layers -verbose 1
  }
}

# Repair on the routed wires
# Where the settings ask for it (plan_routed_setup_margin), the last setup
# misses are mended on extracted parasitics, and each round routes and
# extracts again. A narrow last miss may also take a later clock at its
# capturing registers (-all_gains), within the tree's skew limit.
if {[info exists plan_routed_setup_margin]} {
  repair_routed_timing -setup_margin $plan_routed_setup_margin -hold_margin 6 -all_gains \
    -extract_args [list -ext_model_file $::env(FLOW_PLATFORM)/rcx_patterns.rules]
}

# Check of the whole block
# Sign-off reads every wire, not only the last round's markers, so the
# stage fails on any marker of either report.
set block_report $out_dir/route_drc_all.rpt
drt::check_drc -output_file $block_report
set left [lindex [markers $report] 0]
set block_left [lindex [markers $block_report] 0]
puts "route: $left markers left by the router, $block_left in the check of the block"
if {$left > 0 || $block_left > 0} {
  write_def $out_dir/route_failed.def
  error "route: $left and $block_left markers after the detailed route, see $report and $block_report"
}
write_db $::env(FLOW_OUT)
