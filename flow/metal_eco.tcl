# Metal-only ECO on the routed spare revision: spares taken from their ties and wired in

set ::clock_tree_built 1
source $::env(FLOW_DIR)/open_corners.tcl
source $::env(SPARE_TOOL_HOOK)
source $::env(METAL_EDITS)
set out_dir [file dirname $::env(FLOW_OUT)]
set report $out_dir/metal_eco.rpt
file delete $report
set rc_rules $::env(FLOW_PLATFORM)/rcx_patterns.rules
set metal_layers [expr {[info exists ::env(METAL_LAYERS)] ? $::env(METAL_LAYERS) : "M2-M4"}]

proc report_line {line} {
  global report
  set handle [open $report a]
  puts $handle $line
  close $handle
  puts "metal: $line"
}

proc timing_summary {title} {
  global report
  set handle [open $report a]
  puts $handle "== $title"
  puts $handle [format "slow setup %8.1f  hold %8.1f" [worst_slack -max -scene slow] [worst_slack -min -scene slow]]
  puts $handle [format "fast setup %8.1f  hold %8.1f" [worst_slack -max -scene fast] [worst_slack -min -scene fast]]
  close $handle
}

proc find_net {name} {
  global block
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "metal: no net $name"
  }
  return $net
}

proc find_iterm {inst_name pin} {
  global block
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    error "metal: no instance $inst_name"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "metal: no pin $pin on $inst_name"
  }
  return $iterm
}

extract_parasitics -ext_model_file $rc_rules -for_timing
timing_summary "spare revision, routed"
set cells_before [llength [$block getInsts]]

# Connections
global_route -start_incremental
set touched [dict create]
foreach edit $metal_edits {
  set args [lassign $edit kind]
  switch -- $kind {
    net {
      odb::dbNet_create $block [lindex $args 0]
    }
    connect {
      lassign $args inst pin net_name
      set iterm [find_iterm $inst $pin]
      if {[$iterm getNet] ne "NULL"} {
        dict set touched [[$iterm getNet] getName] 1
        $iterm disconnect
      }
      $iterm connect [find_net $net_name]
      dict set touched $net_name 1
    }
    disconnect {
      lassign $args inst pin
      set iterm [find_iterm $inst $pin]
      if {[$iterm getNet] ne "NULL"} {
        dict set touched [[$iterm getNet] getName] 1
      }
      $iterm disconnect
    }
    default {
      error "metal: edit $kind would change more than wires"
    }
  }
}
if {[llength [$block getInsts]] != $cells_before} {
  error "metal: the edits changed the cell count"
}
set changed {}
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 0} {
    lappend changed $net
  }
}
report_line "spares: [llength $metal_spares] taken from their ties"
report_line "nets: [llength $changed] with changed pins, routed again"

# The changed nets go on the lowest layers that serve, and every other net
# is held by its own shapes lent as special wires, so that no other wire
# moves.
set_routing_layers -signal $metal_layers -clock $plan_clock_layers
foreach net $changed {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental

set changed_names [lmap net $changed {$net getName}]
set held {}
set shape [odb::dbShape]
set walker [odb::dbWireShapeItr]
foreach net [$block getNets] {
  if {[$net getWire] eq "NULL" || [$net isSpecial] || [lsearch -exact $changed_names [$net getName]] >= 0} {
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
  lappend held [list $net $wire $special]
}
report_line "nets: [llength $held] held through the route"

lassign [split $metal_layers -] bottom_layer top_layer
set layers [list -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer]
set drc $out_dir/metal_drc.rpt
detailed_route -output_drc $drc {*}$layers -verbose 1
set faults [wiring_faults]
for {set call 1} {$call < 3 && ($faults > 0 || [file size $drc] > 0)} {incr call} {
  detailed_route -output_drc $drc {*}$layers -verbose 1
  set faults [wiring_faults]
}
foreach entry $held {
  lassign $entry net wire special
  odb::dbSWire_destroy $special
  $net clearSpecial
  $wire attach $net
}
detailed_route -check_only -output_drc $drc {*}$layers -verbose 1
set faults [wiring_faults]

# Layers of the new wires, whose masks change
set used [dict create]
foreach net $changed {
  if {[$net getWire] eq "NULL"} {
    continue
  }
  $walker begin [$net getWire]
  while {[$walker next $shape]} {
    if {[$shape isVia]} {
      dict set used [[$shape getTechVia] getName] 1
      dict set used [[[$shape getTechVia] getBottomLayer] getName] 1
      dict set used [[[$shape getTechVia] getTopLayer] getName] 1
    } else {
      dict set used [[$shape getTechLayer] getName] 1
    }
  }
}
set metal_masks [lsort -unique [lmap name [dict keys $used] {regsub {^(V[0-9]+|M[0-9]+).*$} $name {\1}}]]
report_line "masks: [join $metal_masks { }]"

extract_parasitics -ext_model_file $rc_rules -for_timing
timing_summary "with the fix, routed"
set spare_names [lmap entry $metal_spares {lindex $entry 1}]
report_checks -path_delay max -scenes slow -through [get_cells $spare_names] -group_path_count 5 -digits 1 >> $report
report_checks -path_delay min -scenes fast -through [get_cells $spare_names] -group_path_count 3 -digits 1 >> $report

# The fix's paths into the level's own registers, apart from those among spares
set existing {}
foreach register [all_registers -edge_triggered] {
  if {![string match spare_* [get_full_name $register]]} {
    lappend existing $register
  }
}
report_line "into the level's own registers:"
report_checks -path_delay max -scenes slow -through [get_cells $spare_names] -to $existing -group_path_count 3 \
  -digits 1 >> $report
write_db $::env(FLOW_OUT)
write_def $out_dir/final.def
write_verilog $out_dir/final.v
if {$faults > 0 || [file size $drc] > 0} {
  error "metal: $faults wiring faults and [file size $drc] bytes of markers after the route"
}
# Timing misses are reported, not stopped on, so that sign-off can read the
# layout and give its own figures.
foreach scene {slow fast} {
  set hold [worst_slack -min -scene $scene]
  report_line [format "hold at %s: %.1f ps, %s" $scene $hold [expr {$hold < 0 ? "missed" : "met"}]]
}
set setup [worst_slack -max -scene slow]
report_line [format "setup at slow: %.1f ps, %s" $setup [expr {$setup < 0 ? "missed" : "met"}]]
