# Hold buffers at the top's output pins, as an ECO on the routed top

set ::clock_tree_built 1
source $::env(FLOW_DIR)/open_top.tcl
set out_dir [file dirname $::env(FLOW_OUT)]
set report $out_dir/hold_eco.rpt
file delete $report

proc timing_summary {report title} {
  set handle [open $report a]
  puts $handle "== $title"
  foreach scene {func_slow func_fast shift_slow shift_fast} {
    puts $handle [format "%-10s setup %8.1f  hold %8.1f" $scene \
      [worst_slack -max -scene $scene] [worst_slack -min -scene $scene]]
  }
  close $handle
}

estimate_parasitics -global_routing
timing_summary $report "routed, before the ECO"

# Routed cells hold their places
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}

# One buffer in front of each output that the settings name
global_route -start_incremental
set changed {}
set added 0
foreach port [get_ports $stage_hold_ports] {
  if {[get_property $port direction] ne "output"} {
    continue
  }
  set bterm [$block findBTerm [get_full_name $port]]
  lappend changed [$bterm getNet]
  set name hold_port_[incr added]
  insert_buffer -load_pins [list $port] -buffer_cell $stage_hold_cell -buffer_name $name -net_name ${name}_net
  lappend changed [$bterm getNet]
}
if {$added == 0} {
  error "hold_eco: no output matches $stage_hold_ports"
}
set_placement_padding -global -left $stage_padding -right $stage_padding
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
foreach net $changed {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
check_placement
puts "hold_eco: $added buffers at outputs matching $stage_hold_ports"

# Only the new buffers' nets and the nets they cut are routed again.
lassign [split $plan_signal_layers -] bottom_layer top_layer
set layers [list -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer]
set drc $out_dir/hold_eco_drc.rpt
detailed_route -output_drc $drc {*}$layers -verbose 1
set handle [open $drc]
set violations [regexp -all {violation type} [read $handle]]
close $handle
puts "hold_eco: $violations violations left"
if {$violations > 0} {
  error "hold_eco: the route leaves $violations violations, see $drc"
}

estimate_parasitics -global_routing
timing_summary $report "after the ECO"
report_checks -path_delay min_max -scenes {func_slow func_fast} -to [get_ports $stage_hold_ports] \
  -group_path_count 3 -digits 1 >> $report
write_db $::env(FLOW_OUT)
