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
# Every cell of the base is locked, and stays so when it is sized, so that
# legalization moves only cells that this stage adds. The fill comes out and
# goes back in at the end.
remove_fillers
set base_status {}
set base_masters [dict create]
foreach inst [$block getInsts] {
  dict set base_masters [$inst getName] [[$inst getMaster] getName]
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
set moved_ports [lmap pin $eco_pins {get_ports [lindex $pin 0]}]
report_checks -path_delay max -scenes func_slow -through $moved_ports -fields {slew capacitance} -digits 1 >> $report
report_check_types -max_slew -max_capacitance -violators >> $report

# Room in the rows
# A cell may only grow where it fits as it stands, with the padding that
# legalization keeps beside every cell, so that no cell of the base moves.
set row_spans [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend row_spans [$box yMin] [list [$box xMin] [$box xMax]]
}
set row_cells [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    dict lappend row_cells [lindex [$inst getLocation] 1] $inst
  }
}

proc fits_in_place {inst master_name} {
  global block row_spans row_cells stage_padding
  set master [[ord::get_db] findMaster $master_name]
  lassign [$inst getLocation] x y
  set x1 [expr {$x + [$master getWidth]}]
  set inside 0
  foreach span [dict get $row_spans $y] {
    if {$x >= [lindex $span 0] && $x1 <= [lindex $span 1]} {
      set inside 1
    }
  }
  if {!$inside} {
    return 0
  }
  set gap [expr {2 * $stage_padding * [[$master getSite] getWidth]}]
  foreach other [dict get $row_cells $y] {
    if {$other eq $inst} {
      continue
    }
    set box [$other getBBox]
    if {[$box xMin] < $x1 + $gap && [$box xMax] + $gap > $x} {
      return 0
    }
  }
  return 1
}

# Port drivers
# A moved output keeps its port buffer, which now drives the wire along the
# strip. The buffer is sized up in place until its slew keeps the stage's
# margin, so that no cell is added for it.
set driver_sizes {BUFx2 BUFx3 BUFx4 BUFx4f BUFx6f BUFx8 BUFx10 BUFx12}
set keep [expr {1.0 - $stage_slew_margin / 100.0}]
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
           max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall]) > $slew_limit &&
           [fits_in_place $inst [lindex $driver_sizes $index+1]_$flavour]} {
      incr index
      replace_cell [get_cells [$inst getName]] [lindex $driver_sizes $index]_$flavour
    }
    unset size
  }
}
timing_summary $report "port drivers sized"
report_checks -path_delay max -scenes func_slow -through $moved_ports -fields {slew capacitance} -digits 1 >> $report
report_check_types -max_slew -max_capacitance -violators >> $report

# Remaining setup misses
# Each end below the setup margin has the buffers and inverters of its worst
# path sized up one step at a time, keeping the step that gains most. The
# stock repair sized the whole top afresh here and padded narrow hold ends
# elsewhere, and one such hold buffer left three opens beside the register
# port.
proc path_drivers {path_end} {
  set drivers {}
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] eq "output" && ![get_property [get_cells -of_objects $pin] is_sequential]} {
      lappend drivers [get_cells -of_objects $pin]
    }
  }
  return $drivers
}

proc next_size {cell} {
  set master [get_property $cell ref_name]
  if {![regexp {^(BUF|INV)x(\d+)(f?)_(ASAP7_75t_\w+)$} $master -> kind drive fast flavour]} {
    return ""
  }
  set ladder {}
  foreach lib_cell [get_lib_cells ${kind}x*_$flavour] {
    set name [get_name $lib_cell]
    if {[regexp "^${kind}x(\\d+)f?_" $name -> size] && $size > $drive && ![get_property $lib_cell dont_use]} {
      lappend ladder [list $size $name]
    }
  }
  return [lindex [lsort -integer -index 0 $ladder] 0 1]
}

set sized_ends 0
foreach path_end [find_timing_paths -path_delay max -scene func_slow -slack_max $stage_setup_margin -group_path_count 50 -endpoint_path_count 1] {
  set endpoint [get_full_name [get_property $path_end endpoint]]
  for {set step 0} {$step < 10} {incr step} {
    set current [lindex [find_timing_paths -to $endpoint -path_delay max -scene func_slow] 0]
    set slack [get_property $current slack]
    if {$slack >= $stage_setup_margin} {
      break
    }
    set best ""
    set best_slack $slack
    foreach cell [path_drivers $current] {
      set old [get_property $cell ref_name]
      set new [next_size $cell]
      if {$new eq "" || ![fits_in_place [$block findInst [get_full_name $cell]] $new]} {
        continue
      }
      replace_cell $cell $new
      set trial [get_property [lindex [find_timing_paths -to $endpoint -path_delay max -scene func_slow] 0] slack]
      replace_cell $cell $old
      if {$trial > $best_slack} {
        set best [list $cell $new]
        set best_slack $trial
      }
    }
    if {$best eq ""} {
      break
    }
    replace_cell {*}$best
  }
  incr sized_ends
}
timing_summary $report "failing paths sized ($sized_ends ends)"
report_checks -path_delay max -scenes func_slow -through $moved_ports -fields {slew capacitance} -digits 1 >> $report
foreach scene {func_slow func_fast shift_slow shift_fast} {
  if {[worst_slack -min -scene $scene] < 0} {
    error "eco: hold fails in $scene after sizing"
  }
}

# Legalize what changed, then route it
global_route -start_incremental
set_placement_padding -global -left $stage_padding -right $stage_padding
detailed_placement
foreach inst $base_status {
  $inst setPlacementStatus PLACED
}
global_route -end_incremental
check_placement

# Changed cells
set handle [open $report a]
puts $handle "== cells added or resized"
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match {FILLER*} $master] || [string match {DECAP*} $master]} {
    continue
  }
  set name [$inst getName]
  lassign [$inst getLocation] x y
  set place [format "%.3f %.3f" [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  if {![dict exists $base_masters $name]} {
    puts $handle "added $name $master $place"
  } elseif {[dict get $base_masters $name] ne $master} {
    puts $handle "resized $name [dict get $base_masters $name] $master $place"
  }
}
close $handle

# A call that leaves a few knots is taken up again from its wires, as in the
# base's own detailed route.
lassign [split $plan_signal_layers -] bottom_layer top_layer
set layers [list -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer]
detailed_route -output_drc $out_dir/eco_drc.rpt {*}$layers -verbose 1
set faults [wiring_faults]
for {set call 1} {$call < 3 && ($faults > 0 || [file size $out_dir/eco_drc.rpt] > 0)} {incr call} {
  detailed_route -output_drc $out_dir/eco_drc.rpt {*}$layers -verbose 1
  set faults [wiring_faults]
}
if {$faults > 0 || [file size $out_dir/eco_drc.rpt] > 0} {
  error "eco: $faults wiring faults and [file size $out_dir/eco_drc.rpt] bytes of markers after the detailed route"
}

estimate_parasitics -global_routing
timing_summary $report "routed"
write_db $::env(FLOW_OUT)
