# Clock trees, scan enable tree and timing repair of the top

source $::env(FLOW_DIR)/open_top.tcl
source $::env(FLOW_DIR)/clock_top.tcl
set out_dir [file dirname $::env(FLOW_OUT)]

estimate_parasitics -placement

# Scan enable and test mode trees
repair_held_nets $stage_slew_margin

# Clock trees
clock_tree_synthesis -max_skew $stage_max_skew -apply_ndr none
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
estimate_parasitics -placement

balance_clocks func_slow cts

# Port budgets follow the tree
read_sdc -mode func $::env(FLOW_SDC)
read_sdc -mode shift $::env(FLOW_SHIFT_SDC)
set_scene func_slow

# Repair
estimate_parasitics -placement
repair_design -case_ports -slew_margin $stage_slew_margin
repair_timing -setup -setup_margin $stage_setup_margin -skip_last_gasp
repair_held_nets $stage_slew_margin
repair_timing -hold -hold_margin $stage_hold_margin
set_placement_padding -global -left $stage_padding -right $stage_padding
detailed_placement
check_placement

# Reports
estimate_parasitics -placement
set report [open $out_dir/cts_clock.rpt w]
puts $report [format "%-10s %-12s %8s %8s %8s" scene sinks first mean last]
foreach scene {func_slow func_fast} {
  puts $report [report_clock_window clk $scene]
}
close $report
set report $out_dir/cts_timing.rpt
file delete $report
foreach scene {func_slow func_fast shift_slow shift_fast} {
  set handle [open $report a]
  puts $handle "Scene $scene"
  close $handle
  report_clock_latency -include_internal_latency -digits 1 -scenes $scene >> $report
  report_checks -path_delay min_max -scenes $scene -group_path_count 3 -fields {slew capacitance} -digits 1 >> $report
}
report_worst_slack -max -digits 1 >> $report
report_worst_slack -min -digits 1 >> $report
report_tns -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

write_db $::env(FLOW_OUT)
