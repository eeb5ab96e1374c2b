# Fill, final database and netlist, and timing on extracted wires

set ::clock_tree_built 1
source $::env(FLOW_DIR)/open_top.tcl
source $::env(FLOW_DIR)/clock_top.tcl
set out_dir [file dirname $::env(FLOW_OUT)]

# Fill
filler_placement $stage_fill_cells
global_connect
check_placement

write_db $::env(FLOW_OUT)
write_def $out_dir/final.def
write_verilog $out_dir/final.v
write_verilog -include_pwr_gnd -remove_cells {TAPCELL* FILLER* DECAP*} $out_dir/final_pg.v

# Extracted timing
extract_parasitics -ext_model_file $::env(FLOW_PLATFORM)/rcx_patterns.rules
write_spef $out_dir/final.spef
read_spef $out_dir/final.spef

set report [open $out_dir/final_clock.rpt w]
puts $report [format "%-10s %-12s %8s %8s %8s" scene sinks first mean last]
foreach scene {func_slow func_fast} {
  puts $report [report_clock_window clk $scene]
}
close $report

set report $out_dir/final_timing.rpt
file delete $report
foreach scene {func_slow func_fast shift_slow shift_fast} {
  set handle [open $report a]
  puts $handle "Scene $scene"
  close $handle
  report_checks -path_delay min_max -scenes $scene -group_path_count 5 -fields {slew capacitance} -digits 1 >> $report
}
report_worst_slack -max -digits 1 >> $report
report_worst_slack -min -digits 1 >> $report
report_tns -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

# Slew on the nets behind scan enable and test mode, as sign-off checks it
set held [get_ports {scan_en test_mode}]
set_mode shift
unset_case_analysis $held
report_check_types -max_slew -violators >> $report
set_case_analysis 1 $held
set_scene func_slow

# Summary
set cell_area 0
set count 0
set macro_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![string match {FILLER*} [$master getName]] && ![string match {DECAP*} [$master getName]]} {
    set cell_area [expr {$cell_area + $area}]
    if {![string match TAPCELL* [$master getName]]} {
      incr count
    }
  }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / double($dbu) / $dbu}]
set die [$block getDieArea]
set summary [open $out_dir/final_summary.rpt w]
puts $summary [format "die_um %.3f x %.3f" [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}]]
puts $summary "cells $count"
puts $summary [format "cell_area_um2 %.1f" $cell_area]
puts $summary [format "utilization %.3f" [expr {($cell_area + $macro_area) / $core_area}]]
foreach scene {func_slow func_fast shift_slow shift_fast} {
  puts $summary [format "setup_ps_%s %.1f" $scene [worst_slack -max -scene $scene]]
  puts $summary [format "hold_ps_%s %.1f" $scene [worst_slack -min -scene $scene]]
}
close $summary
