# Clock trees, scan enable tree and timing repair of the top

source $::env(FLOW_DIR)/open_top.tcl
source $::env(FLOW_DIR)/clock_top.tcl
set out_dir [file dirname $::env(FLOW_OUT)]

estimate_parasitics -placement

# Scan enable and test mode
# Both are held by case analysis in the functional mode, where the repair
# would leave their nets as they are.
repair_design -case_ports

# Clock trees
# The tree builder counts the partitions' own trees from their views, but
# stops short of them, so the top's flops are brought to the middle of the
# partitions' window afterwards.
clock_tree_synthesis -max_skew $stage_max_skew -apply_ndr none
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
estimate_parasitics -placement

# Partitions to the latest of them, each by the middle of its own tree
set scene func_slow
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set master [[$inst getMaster] getName]
    set view [lsearch -inline -glob $::env(FLOW_SLOW_LIBS) */${master}*.lib]
    set pin [get_pins [$inst getName]/clk]
    lassign [view_tree_delay $view clk [pin_slew $pin $scene]] inner_min inner_max
    dict set partitions [$inst getName] [list $pin $inner_min $inner_max]
  }
}
set latest 0.0
dict for {name partition} $partitions {
  lassign $partition pin inner_min inner_max
  set latest [expr {max($latest, [pin_latency $pin $scene] + ($inner_min + $inner_max) / 2.0)}]
}
set window_low {}
set window_high {}
dict for {name partition} $partitions {
  lassign $partition pin inner_min inner_max
  set inner [expr {($inner_min + $inner_max) / 2.0}]
  lassign [delay_to_target {} [list $pin] $latest $scene $stage_delay_cell ${name}_clk_delay $inner] added
  set at [pin_latency $pin $scene]
  lappend window_low [expr {$at + $inner_min}]
  lappend window_high [expr {$at + $inner_max}]
  puts [format "clock: %s pin %.1f ps after %d delay buffers, inside %.1f to %.1f ps" $name $at $added $inner_min $inner_max]
}
set target [expr {([tcl::mathfunc::min {*}$window_low] + [tcl::mathfunc::max {*}$window_high]) / 2.0}]

# Top flops of clk to the middle of the partitions' window
set partition_pins [lmap {name partition} $partitions {lindex $partition 0}]
set clk_pins [flop_clock_pins clk]
set trunks [common_trunk $clk_pins $partition_pins]
puts "clock: [llength $clk_pins] flops of clk behind [llength $trunks] trunk net(s), target [format %.1f $target] ps"
lassign [delay_to_target $trunks $clk_pins $target $scene $stage_delay_cell clk_delay] added clk_mean
puts [format "clock: %d delay buffers on clk, mean %.1f ps" $added $clk_mean]

# The shift mode times reg_clk with clk as one scan clock, so its tree is
# brought to the same latency rather than repairing hold on every crossing.
set reg_pins [flop_clock_pins reg_clk]
set trunks [common_trunk $reg_pins {}]
lassign [delay_to_target $trunks $reg_pins $clk_mean $scene $stage_delay_cell reg_clk_delay] added reg_mean
puts [format "clock: %d delay buffers on reg_clk, mean %.1f ps" $added $reg_mean]

# Port budgets follow the tree
read_sdc -mode func $::env(FLOW_SDC)
read_sdc -mode shift $::env(FLOW_SHIFT_SDC)
set_scene func_slow

# Repair
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $stage_setup_margin -skip_last_gasp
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
