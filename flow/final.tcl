# Fill, final database and DEF, extracted timing at both corners

set ::clock_tree_built 1
source $::env(FLOW_DIR)/open_corners.tcl
source $::env(FLOW_DIR)/summary.tcl
set out_dir [file dirname $::env(FLOW_OUT)]

# Cells on setup paths inside the level's margin take their SLVT flavour,
# which has the same footprint and pins, so no wire moves.
if {[info exists plan_vt_swap_margin]} {
  extract_parasitics -ext_model_file $::env(FLOW_PLATFORM)/rcx_patterns.rules -for_timing
  set swapped 0
  foreach path_end [find_timing_paths -path_delay max -scene slow -slack_max $plan_vt_swap_margin \
                      -group_path_count 1000 -endpoint_path_count 1] {
    foreach point [get_property $path_end points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "output"} {
        continue
      }
      set cell [get_cells -of_objects $pin]
      if {[get_property $cell is_sequential]} {
        continue
      }
      set master [get_property $cell ref_name]
      if {![regsub {_ASAP7_75t_[RL]$} $master _ASAP7_75t_SL faster]} {
        continue
      }
      if {[llength [get_lib_cells -quiet */$faster]] == 0} {
        continue
      }
      replace_cell $cell $faster
      incr swapped
    }
  }
  puts "final: $swapped cells moved to SLVT on paths under $plan_vt_swap_margin ps"
  if {[worst_slack -min -scene fast] < 0 || [worst_slack -min -scene slow] < 0} {
    error "final: hold fails after the SLVT swap"
  }
}

filler_placement {FILLER_ASAP7_75t_R FILLER_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_R FILLERxp5_ASAP7_75t_L FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement

# The database that sign-off reads is checked once more after the swap and
# the fill, so that no marker reaches it unseen.
set final_report $out_dir/final_drc.rpt
drt::check_drc -output_file $final_report
set handle [open $final_report]
set markers [regexp -all {violation type} [read $handle]]
close $handle
puts "final: $markers markers in the check of the block"
if {$markers > 0} {
  error "final: $markers markers after the fill, see $final_report"
}
write_db $::env(FLOW_OUT)
write_def $out_dir/final.def
write_verilog $out_dir/final.v

# The extraction drops the router's patches, so it comes after the writes.
extract_parasitics -ext_model_file $::env(FLOW_PLATFORM)/rcx_patterns.rules -for_timing
foreach scene {slow fast} {
  report_clock_latency -scenes $scene -digits 1
  report_clock_skew -scenes $scene -digits 1
}
stage_summary $out_dir/final_summary.rpt
set report $out_dir/final_timing.rpt
report_checks -path_delay max -group_path_count 20 -sort_by_slack -fields {slew capacitance fanout} -digits 1 > $report
report_checks -path_delay min -group_path_count 20 -sort_by_slack -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
