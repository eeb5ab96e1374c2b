# Global route, repair on its wires, congestion and timing

set ::clock_tree_built 1
source $::env(FLOW_DIR)/open_corners.tcl
source $::env(FLOW_DIR)/summary.tcl
set out_dir [file dirname $::env(FLOW_OUT)]
set_wire_rc -clock -layer M5

# The router may land an M4 to M5 via on a memory pin, whose enclosure then
# comes too close to the memory's wide M4 obstruction. An M5 keep-out over
# each pin column, reaching 30 nm into the memory, makes it leave the pin
# on M4 first.
set m5_straps {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M5"} {
        lappend m5_straps [list [$box xMin] [$box xMax]]
      }
    }
  }
}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set x0 ""
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} {
      continue
    }
    set box [$iterm getBBox]
    if {$x0 eq ""} {
      lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
    } else {
      set x0 [expr {min($x0, [$box xMin])}]
      set y0 [expr {min($y0, [$box yMin])}]
      set x1 [expr {max($x1, [$box xMax])}]
      set y1 [expr {max($y1, [$box yMax])}]
    }
  }
  set reach [expr {round(0.03 * $dbu)}]
  if {$x0 <= [[$inst getBBox] xMin]} {
    set x1 [expr {$x1 + $reach}]
  } else {
    set x0 [expr {$x0 - $reach}]
  }

  # The settings put the M5 straps clear of the pin columns. Should one come
  # close after a resize, the keep-out gives way by the wide-metal spacing.
  set gap [expr {round(0.072 * $dbu)}]
  foreach strap $m5_straps {
    lassign $strap strap_x0 strap_x1
    if {$strap_x1 + $gap <= $x0 || $strap_x0 - $gap >= $x1} {
      continue
    }
    if {$strap_x0 - $x0 >= $x1 - $strap_x1} {
      set x1 [expr {$strap_x0 - $gap}]
    } else {
      set x0 [expr {$strap_x1 + $gap}]
    }
  }
  if {$x1 > $x0} {
    odb::dbObstruction_create $block [$tech findLayer M5] $x0 $y0 $x1 $y1
  }
}

# The stage stops on overflow, so that no detailed route starts from it.
# The log keeps the congestion by layer and the tightest area.
global_route -verbose -congestion_report_file $out_dir/congestion.rpt
estimate_parasitics -global_routing
stage_summary $out_dir/global_route_before_repair.rpt

global_route -start_incremental
repair_design -slew_margin $plan_slew_margin
set setup_margin [expr {[info exists plan_setup_margin] ? $plan_setup_margin : 0}]
repair_timing -setup -setup_margin $setup_margin -skip_remap
repair_slew
repair_timing -hold -hold_margin 14
detailed_placement
check_placement
global_route -end_incremental
global_connect

estimate_parasitics -global_routing
foreach scene {slow fast} {
  report_clock_latency -scenes $scene -digits 1
  report_clock_skew -scenes $scene -digits 1
}
stage_summary $out_dir/global_route_summary.rpt
report_checks -path_delay max -group_path_count 20 -sort_by_slack -digits 1 > $out_dir/global_route_timing.rpt
report_checks -path_delay min -group_path_count 20 -sort_by_slack -digits 1 >> $out_dir/global_route_timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $out_dir/global_route_timing.rpt
write_db $::env(FLOW_OUT)
