# Global route of the top in the channels and strips, then repair on its wires

set ::clock_tree_built 1
source $::env(FLOW_DIR)/open_top.tcl
source $::env(FLOW_DIR)/clock_top.tcl
set out_dir [file dirname $::env(FLOW_OUT)]

# No signal over a partition
# The partitions' abstracts close M1 to M6 over them; M7 is closed here, so
# the top's wires keep to the channels and the strips.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set region [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$value / double($dbu)}}]
    set_global_routing_region_adjustment $region -layer M7 -adjustment 1.0
  }
}
set_global_routing_layer_adjustment M2-M7 $stage_layer_adjustment

global_route -congestion_report_file $out_dir/congestion.rpt -verbose

# Repair on the routes
estimate_parasitics -global_routing
global_route -start_incremental
repair_design -case_ports -slew_margin $stage_slew_margin
repair_timing -setup -setup_margin $stage_setup_margin -skip_last_gasp
repair_held_nets $stage_slew_margin
repair_timing -hold -hold_margin $stage_hold_margin
set_placement_padding -global -left $stage_padding -right $stage_padding
detailed_placement
global_route -end_incremental -congestion_report_file $out_dir/congestion_repaired.rpt
check_placement

# Reports
estimate_parasitics -global_routing
set report [open $out_dir/route_clock.rpt w]
puts $report [format "%-10s %-12s %8s %8s %8s" scene sinks first mean last]
foreach scene {func_slow func_fast} {
  puts $report [report_clock_window clk $scene]
}
close $report
set report $out_dir/route_timing.rpt
file delete $report
foreach scene {func_slow func_fast shift_slow shift_fast} {
  set handle [open $report a]
  puts $handle "Scene $scene"
  close $handle
  report_checks -path_delay min_max -scenes $scene -group_path_count 3 -fields {slew capacitance} -digits 1 >> $report
}
report_worst_slack -max -digits 1 >> $report
report_worst_slack -min -digits 1 >> $report
report_tns -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

write_db $::env(FLOW_OUT)
