# Repair in place on the pin-move top, sourced by flow/timer_top.tcl

# Every placed cell of the pin-move top is locked, and stays so when it is
# sized, so that legalization moves only the cells that come in here.
remove_fillers
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    lappend locked $inst
    $inst setPlacementStatus LOCKED
  }
}
global_route -start_incremental

# Room in the rows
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
  global row_spans row_cells stage_padding
  set master [[ord::get_db] findMaster $master_name]
  lassign [$inst getLocation] x y
  if {![dict exists $row_spans $y]} {
    return 0
  }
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
    set box [$other getBBox]
    if {$other ne $inst && [$box xMin] < $x1 + $gap && [$box xMax] + $gap > $x} {
      return 0
    }
  }
  return 1
}

proc path_drivers {path_end} {
  set drivers {}
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] eq "output" && ![get_property [get_cells -of_objects $pin] is_sequential]
        && ![get_property [get_cells -of_objects $pin] is_macro]} {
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

# Hold
# Delay cells go in front of each failing end, one at a time and close to
# its pin, until the end keeps the stage's hold margin. A cell that would
# take the end's setup below its margin, by what the last one cost, is left
# out. The net that loses the pin is routed again.
proc end_setup {endpoint} {
  set slack {}
  foreach scene {func_slow func_fast shift_slow shift_fast} {
    lappend slack [get_property [lindex [find_timing_paths -to $endpoint -path_delay max -scene $scene] 0] slack]
  }
  return [tcl::mathfunc::min {*}$slack]
}

set padded 0
foreach scene {func_fast func_slow shift_fast shift_slow} {
  foreach path_end [find_timing_paths -path_delay min -scene $scene -slack_max 0 -group_path_count 100 -endpoint_path_count 1] {
    set endpoint [get_property $path_end endpoint]
    if {[string first / [get_full_name $endpoint]] < 0} {
      continue
    }
    set cost 0.0
    for {set step 0} {$step < 8} {incr step} {
      set slack [get_property [lindex [find_timing_paths -to $endpoint -path_delay min -scene $scene] 0] slack]
      set setup [end_setup $endpoint]
      if {$slack >= $stage_hold_margin || $setup - $cost < $stage_setup_margin} {
        break
      }
      set iterm [sta::sta_to_db_pin $endpoint]
      set net [$iterm getNet]
      set box [$iterm getBBox]
      set location [list [expr {[$box xCenter] / double($dbu)}] [expr {[$box yCenter] / double($dbu)}]]
      incr padded
      insert_buffer -load_pins [list $endpoint] -buffer_cell $stage_delay_cell -location $location \
        -buffer_name timer_hold -net_name timer_hold_net
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      set cost [expr {$setup - [end_setup $endpoint]}]
    }
  }
}

# Setup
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

# Legalize what came in, then route it
set_placement_padding -global -left $stage_padding -right $stage_padding
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
global_route -end_incremental
check_placement

set handle [open $report a]
puts $handle "== repair: $padded delay cells for hold, $sized_ends setup ends sized"
close $handle
