# ECO on a routed partition: edits and new pins from eco_cones.py, new cells in free sites, incremental route

set ::clock_tree_built 1
source $::env(FLOW_DIR)/open_corners.tcl
if {[info exists ::env(FLOW_TOOL_HOOK)] && $::env(FLOW_TOOL_HOOK) ne ""} {
  source $::env(FLOW_TOOL_HOOK)
}
source $::env(ECO_EDITS)
set out_dir [file dirname $::env(FLOW_OUT)]
set db [ord::get_db]
# Each partition keeps this much hold slack for the flat timing at the top.
set hold_margin 6
# The bank's plan keeps no setup margin. There the new compare hangs behind
# the base's received-bytes path, so new cells aim for about the slack that
# the bank's own worst path keeps (22 ps at sign-off), not for zero.
set setup_margin [expr {[info exists plan_setup_margin] ? $plan_setup_margin : 20}]

proc timing_summary {report title} {
  set handle [open $report a]
  puts $handle "== $title"
  foreach scene {slow fast} {
    puts $handle [format "%-5s setup %8.1f  hold %8.1f" $scene \
      [worst_slack -max -scene $scene] [worst_slack -min -scene $scene]]
  }
  close $handle
}

proc find_inst {name} {
  global block
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "eco: no instance $name"
  }
  return $inst
}

proc find_net {name} {
  global block
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "eco: no net $name"
  }
  return $net
}

proc find_iterm {inst_name pin} {
  set iterm [[find_inst $inst_name] findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco: no pin $pin on $inst_name"
  }
  return $iterm
}

# Base cells hold their places
# The fill comes out here and goes back in with the final stage.
remove_fillers
set base_masters [dict create]
foreach inst [$block getInsts] {
  dict set base_masters [$inst getName] [[$inst getMaster] getName]
}

# Netlist edits
global_route -start_incremental
foreach edit $eco_edits {
  set args [lassign $edit kind]
  switch -- $kind {
    net {
      odb::dbNet_create $block [lindex $args 0]
    }
    port {
      lassign $args name direction net
      set bterm [odb::dbBTerm_create [find_net $net] $name]
      $bterm setIoType $direction
      $bterm setSigType SIGNAL
    }
    cell {
      lassign $args name master_name
      set master [$db findMaster $master_name]
      if {$master eq "NULL"} {
        error "eco: no master $master_name"
      }
      odb::dbInst_create $block $master $name
    }
    connect {
      lassign $args name pin net
      set iterm [find_iterm $name $pin]
      if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
      }
      $iterm connect [find_net $net]
    }
    disconnect {
      lassign $args name pin
      [find_iterm $name $pin] disconnect
    }
    destroy {
      odb::dbInst_destroy [find_inst [lindex $args 0]]
    }
    destroy_net {
      odb::dbNet_destroy [find_net [lindex $args 0]]
    }
    default {
      error "eco: unknown edit $kind"
    }
  }
}

# New pins
foreach pin $eco_pins {
  lassign $pin name layer x y
  place_pin -pin_name $name -layer $layer -location [list $x $y]
}

# The constraints were read before the new ports existed, so they are read
# again to give the new pins their budgets.
read_sdc $::env(FLOW_SDC)

# Every placed cell that the edits left is locked through legalization and
# repair, so that only the new cells take sites.
set base_cells {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    lappend base_cells $inst
    $inst setPlacementStatus LOCKED
  }
}

# New cells start where their connections pull them, on the nearest row.
set core [$block getCoreArea]
set row_height [[lindex [$block getRows] 0] getBBox]
set row_height [expr {[$row_height yMax] - [$row_height yMin]}]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
foreach place $eco_places {
  lassign $place name x y
  set inst [find_inst $name]
  set x [expr {round($x * $dbu)}]
  set y [expr {round($y * $dbu)}]
  set x [expr {max([$core xMin], min([$core xMax] - [[$inst getMaster] getWidth], $x))}]
  set y [expr {max([$core yMin], min([$core yMax] - $row_height, $y))}]
  set x [expr {[$core xMin] + (($x - [$core xMin]) / $site_width) * $site_width}]
  set y [expr {[$core yMin] + (($y - [$core yMin]) / $row_height) * $row_height}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}
global_connect

# The netlist as edited, before any repair, for the equivalence check of the
# edits alone
write_verilog $out_dir/eco_edited.v
detailed_placement

foreach name $eco_nets {
  set net [find_net $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
estimate_parasitics -global_routing

set report $out_dir/eco_timing.rpt
file delete $report
timing_summary $report "edits placed"
set new_cells [lmap place $eco_places {lindex $place 0}]
report_checks -path_delay max -scenes slow -through [get_cells $new_cells] -fields {slew capacitance fanout} -digits 1 >> $report
report_checks -path_delay min -scenes fast -through [get_cells $new_cells] -digits 1 >> $report

# Repair of the new cells
# The base is untouchable here, and the repair neither moves cells nor
# touches the clock tree. Setup is mended by sizes and thresholds of the new
# cells alone, since the stock repair buffered dozens of paths that met to
# gain 7 ps on one.
set base_names [lmap inst $base_cells {$inst getName}]
set_dont_touch [get_cells $base_names]
global_route -start_incremental
repair_design -slew_margin $plan_slew_margin
if {[worst_slack -max -scene slow] < $setup_margin} {
  repair_timing -setup -setup_margin $setup_margin -sequence {size vt_swap} -few_cells -skip_last_gasp
}
if {[worst_slack -min -scene fast] < $hold_margin || [worst_slack -min -scene slow] < $hold_margin} {
  repair_timing -hold -hold_margin $hold_margin -skip_last_gasp -skip_cell_moves
}
detailed_placement
unset_dont_touch [get_cells $base_names]
global_route -end_incremental

# A repair that is taken back leaves the edited nets without global routes,
# so each one is connected again in a session of its own to be routed anew.
global_route -start_incremental
foreach name $eco_nets {
  set net [find_net $name]
  set iterm [lindex [$net getITerms] 0]
  if {$iterm ne ""} {
    $iterm disconnect
    $iterm connect $net
  }
}
global_route -end_incremental
estimate_parasitics -global_routing
timing_summary $report "new cells repaired"
foreach inst $base_cells {
  $inst setPlacementStatus PLACED
}
check_placement

# Clock wires held
# The detailed route moves wires of the clock nets near the edits to make
# room, and neither dont_touch nor -first_nets keeps them. Each clock net
# that the edits leave alone is lent its own shapes as special wires, which
# the router takes as fixed, and gets its own wire back after the route.
set held_clocks {}
set shape [odb::dbShape]
set walker [odb::dbWireShapeItr]
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [$net getWire] eq "NULL" || [lsearch -exact $eco_nets [$net getName]] >= 0} {
    continue
  }
  set wire [$net getWire]
  set special [odb::dbSWire_create $net ROUTED]
  $walker begin $wire
  while {[$walker next $shape]} {
    if {[$shape isVia]} {
      lassign [$shape getViaXY] x y
      odb::dbSBox_create $special [$shape getTechVia] $x $y NONE
    } else {
      odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
  }
  $wire detach
  $net setSpecial
  lappend held_clocks [list $net $wire $special]
}
puts "eco: [llength $held_clocks] clock nets held"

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

# Signal wires routed anew
# On the scheduler the incremental calls left every net of the new gates
# open, in every place tried, and routing the base nets over their pins
# again made it worse (220 opens on port nets). Where the calls above still
# fail, every signal net loses its wire and is routed again from a fresh
# global route, while the held clocks keep theirs. On the scheduler that
# took 34 s and routed clean.
if {$faults > 0 || [file size $out_dir/eco_drc.rpt] > 0} {
  set cut 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [$net getWire] eq "NULL"} {
      continue
    }
    odb::dbWire_destroy [$net getWire]
    incr cut
  }
  puts "eco: $cut signal nets routed again"
  global_route -verbose
  for {set call 0} {$call < 3 && ($call == 0 || $faults > 0 || [file size $out_dir/eco_drc.rpt] > 0)} {incr call} {
    detailed_route -output_drc $out_dir/eco_drc.rpt {*}$layers -verbose 1
    set faults [wiring_faults]
  }
}
foreach held $held_clocks {
  lassign $held net wire special
  odb::dbSWire_destroy $special
  $net clearSpecial
  $wire attach $net
}
detailed_route -check_only -output_drc $out_dir/eco_drc.rpt {*}$layers -verbose 1
set faults [wiring_faults]
if {$faults > 0 || [file size $out_dir/eco_drc.rpt] > 0} {
  write_def $out_dir/eco_failed.def
  error "eco: $faults wiring faults and [file size $out_dir/eco_drc.rpt] bytes of markers after the detailed route"
}

# Thresholds on the routed wires
# New loads can slow the base's own paths, as in the bank's forwarded
# received bytes. Cells on paths under the margin take the SLVT flavour of
# the same footprint where they stand, which keeps pins and wires. Swapped
# inside an incremental route, their nets would lose their wires and be
# routed again.
extract_parasitics -ext_model_file $::env(FLOW_PLATFORM)/rcx_patterns.rules -for_timing
timing_summary $report "routed"
set swapped 0
foreach path_end [find_timing_paths -path_delay max -scene slow -slack_max $setup_margin \
                    -group_path_count 200 -endpoint_path_count 1] {
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] ne "output"} {
      continue
    }
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_sequential]} {
      continue
    }
    if {![regsub {_ASAP7_75t_[RL]$} [get_property $cell ref_name] _ASAP7_75t_SL faster]} {
      continue
    }
    if {[llength [get_lib_cells -quiet */$faster]] > 0} {
      replace_cell $cell $faster
      incr swapped
    }
  }
}
timing_summary $report "routed, $swapped cells moved to SLVT on paths under $setup_margin ps"
foreach scene {slow fast} {
  if {[worst_slack -min -scene $scene] < 0} {
    error "eco: hold fails at $scene after the edits"
  }
}
if {[worst_slack -max -scene slow] < 0} {
  error "eco: setup fails at the slow corner after the edits"
}

# Changed cells
set handle [open $report a]
puts $handle "== cells added or resized"
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  lassign [$inst getLocation] x y
  set place [format "%.3f %.3f" [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  if {![dict exists $base_masters $name]} {
    puts $handle "added $name $master $place"
  } elseif {[dict get $base_masters $name] ne $master} {
    puts $handle "resized $name [dict get $base_masters $name] $master $place"
  }
}
close $handle
write_db $::env(FLOW_OUT)
