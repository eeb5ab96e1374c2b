# Pin-move ECO on the routed top

set ::clock_tree_built 1
source $::env(FLOW_DIR)/open_top.tcl
source $::env(FLOW_DIR)/clock_top.tcl
source $::env(ECO_PINS)
set out_dir [file dirname $::env(FLOW_OUT)]

proc timing_summary {report title} {
  set handle [open $report a]
  puts $handle "== $title"
  foreach scene {func_slow func_fast shift_slow shift_fast} {
    puts $handle [format "%-10s setup %8.1f  hold %8.1f" $scene \
      [worst_slack -max -scene $scene] [worst_slack -min -scene $scene]]
  }
  close $handle
}

# Base cells hold their places
# Every cell of the base is locked, so that legalization moves only what
# this stage adds or resizes. The fill comes out and goes back in at the end.
remove_fillers
set base_status {}
foreach inst [$block getInsts] {
  set status [$inst getPlacementStatus]
  if {$status eq "PLACED" && ![[$inst getMaster] isFiller]} {
    lappend base_status $inst
    $inst setPlacementStatus LOCKED
  }
}

# Pins
global_route -start_incremental
set moved_nets {}
foreach pin $eco_pins {
  lassign $pin name layer x y
  place_pin -pin_name $name -layer $layer -location [list $x $y]
  set net [[$block findBTerm $name] getNet]
  lappend moved_nets $net
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
estimate_parasitics -global_routing

set report $out_dir/eco_timing.rpt
file delete $report
timing_summary $report "pins moved, before repair"
report_check_types -max_slew -max_capacitance -violators >> $report

# Port drivers
# A moved output keeps its port buffer, which now drives the wire along the
# strip. The buffer is sized up in place until its slew keeps the stage's
# margin, so that no cell is added for it.
set driver_sizes {BUFx2 BUFx3 BUFx4 BUFx4f BUFx6f BUFx8 BUFx10 BUFx12}
set keep [expr {1.0 - $stage_slew_margin / 100.0}]
set resized {}
foreach net $moved_nets {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    regexp {^(BUFx\w+?)_(ASAP7_75t_\w+)$} [[$inst getMaster] getName] -> size flavour
    if {![info exists size]} {
      continue
    }
    set index [lsearch -exact $driver_sizes $size]
    set slew_limit [expr {[sta::max_slew_check_limit $pin] * $keep}]
    while {$index >= 0 && $index + 1 < [llength $driver_sizes] &&
           max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall]) > $slew_limit} {
      incr index
      replace_cell [get_cells [$inst getName]] [lindex $driver_sizes $index]_$flavour
    }
    if {[[$inst getMaster] getName] ne "${size}_$flavour"} {
      $inst setPlacementStatus PLACED
      lappend resized [list [$inst getName] ${size}_$flavour [[$inst getMaster] getName]]
    }
    unset size
  }
}
timing_summary $report "port drivers sized"
report_checks -path_delay max -scenes func_slow -group_path_count 3 -fields {slew capacitance} -digits 1 >> $report

# Remaining setup misses
# Only the cells of the failing paths are sized. A full repair here sizes the
# whole top afresh and pads every narrow hold end, which took 260 and 25
# buffers in a first try.
repair_timing -setup -setup_margin $stage_setup_margin -few_cells -sequence size
if {[worst_slack -min] < 0} {
  repair_timing -hold -hold_missed_only
}
timing_summary $report "failing paths sized"

# Legalize what changed, then route it
global_route -start_incremental
set_placement_padding -global -left $stage_padding -right $stage_padding
detailed_placement
foreach inst $base_status {
  $inst setPlacementStatus PLACED
}
global_route -end_incremental
check_placement

lassign [split $plan_signal_layers -] bottom_layer top_layer
detailed_route -output_drc $out_dir/eco_drc.rpt -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1

estimate_parasitics -global_routing
timing_summary $report "routed"
set handle [open $report a]
puts $handle "== resized port drivers"
foreach change $resized {
  puts $handle [join $change " "]
}
close $handle

write_db $::env(FLOW_OUT)
