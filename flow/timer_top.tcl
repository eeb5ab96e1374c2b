# Silence-timer revision: the partitions' new pins joined on the pin-move top

set ::clock_tree_built 1
source $::env(FLOW_DIR)/open_top.tcl
source $::env(TIMER_NETS)
source $::env(TIMER_START_PINS)
set out_dir [file dirname $::env(FLOW_OUT)]
set report $out_dir/timer_timing.rpt
file delete $report

proc timing_summary {title} {
  global report
  set handle [open $report a]
  puts $handle "== $title"
  foreach scene {func_slow func_fast shift_slow shift_fast} {
    puts $handle [format "%-10s setup %8.1f  hold %8.1f" $scene \
      [worst_slack -max -scene $scene] [worst_slack -min -scene $scene]]
  }
  close $handle
}

proc timing_misses {} {
  global stage_setup_margin
  set misses {}
  foreach scene {func_slow func_fast shift_slow shift_fast} {
    set setup [worst_slack -max -scene $scene]
    set hold [worst_slack -min -scene $scene]
    if {$setup < $stage_setup_margin} {
      lappend misses "$scene setup [format %.1f $setup]"
    }
    if {$hold < 0} {
      lappend misses "$scene hold [format %.1f $hold]"
    }
  }
  return $misses
}

proc report_new_nets {} {
  global report new_pins
  set pins [lmap pin $new_pins {get_pins $pin}]
  report_checks -path_delay max -scenes func_slow -through $pins -fields {slew capacitance} -digits 1 >> $report
  report_checks -path_delay min -scenes func_fast -through $pins -fields {slew capacitance} -digits 1 >> $report
  report_check_types -max_slew -max_capacitance -violators >> $report
}

# Partition pins against the pin-move top
# A pin is new, moved or gone by its shapes in the LEF that each top read.
set new_pins {}
set moved_nets {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  foreach mterm [$master getMTerms] {
    set shapes {}
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    set key [$master getName]/[$mterm getName]
    set net [[$inst findITerm [$mterm getName]] getNet]
    if {![dict exists $start_pins $key]} {
      lappend new_pins [$inst getName]/[$mterm getName]
    } elseif {[dict get $start_pins $key] ne [lsort $shapes] && $net ne "NULL" && $net ni $moved_nets} {
      lappend moved_nets $net
    }
  }
}
dict for {key shapes} $start_pins {
  regexp {^([^/]+)/(.*)$} $key -> master_name pin_name
  if {[[[ord::get_db] findMaster $master_name] findMTerm $pin_name] eq "NULL"} {
    error "timer: pin $pin_name of $master_name is gone from the new LEF"
  }
}

global_route -start_incremental

# New nets
# Each new pin takes the net that the top's RTL names for it. Such a net is
# made here, unless it is a port's own net.
set new_nets {}
foreach pin $new_pins {
  if {![dict exists $rtl_pin_nets $pin]} {
    error "timer: the RTL ties new pin $pin to no plain net"
  }
  set name [dict get $rtl_pin_nets $pin]
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    lappend new_nets $net
  } elseif {$net ni $new_nets && [llength [$net getBTerms]] == 0} {
    error "timer: net $name of new pin $pin is already in the pin-move top"
  }
  regexp {^([^/]+)/(.*)$} $pin -> inst_name pin_name
  [[$block findInst $inst_name] findITerm $pin_name] connect $net
}

# The netlist must join exactly the pins that the RTL gives each new net,
# with one driver.
dict for {pin name} $rtl_pin_nets {
  set net [$block findNet $name]
  if {$net ni $new_nets} {
    continue
  }
  regexp {^([^/]+)/(.*)$} $pin -> inst_name pin_name
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL" || [$inst findITerm $pin_name] eq "NULL" || [[$inst findITerm $pin_name] getNet] ne $net} {
    error "timer: the RTL puts $pin on $name, the netlist does not"
  }
}
foreach net $new_nets {
  set drivers 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      incr drivers
    }
  }
  set loads [expr {[llength [$net getITerms]] - $drivers}]
  if {$drivers != 1 || $loads < 1} {
    error "timer: new net [$net getName] has $drivers drivers and $loads loads"
  }
}

# The router sees a net as changed only through its pins, so a net on a
# moved partition pin is taken off that pin and put back on it before its
# wire is dropped.
foreach net $moved_nets {
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      $iterm disconnect
      $iterm connect $net
    }
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental

set handle [open $report a]
puts $handle "== new nets"
foreach net $new_nets {
  puts $handle "[$net getName] [lsort [lmap iterm [$net getITerms] {
      string cat [[$iterm getInst] getName]/[[$iterm getMTerm] getName]}]]"
}
puts $handle "== nets on moved partition pins: [llength $moved_nets]"
foreach net $moved_nets {
  puts $handle [$net getName]
}
close $handle

# Detailed route
# A call that leaves a few knots is taken up again from its wires, as in the
# pin-move revision. The check at the end reads the whole top, since a new
# pin or a changed obstruction of a partition can meet a wire that was not
# routed again.
lassign [split $plan_signal_layers -] bottom_layer top_layer
set layers [list -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer]

proc route_changes {} {
  global out_dir layers
  set markers $out_dir/timer_drc.rpt
  detailed_route -output_drc $markers {*}$layers -verbose 1
  set faults [wiring_faults]
  for {set call 1} {$call < 4 && ($faults > 0 || [file size $markers] > 0)} {incr call} {
    detailed_route -output_drc $markers {*}$layers -verbose 1
    set faults [wiring_faults]
  }
  drt::check_drc -output_file $out_dir/timer_drc_all.rpt
  if {$faults > 0 || [file size $markers] > 0 || [file size $out_dir/timer_drc_all.rpt] > 0} {
    write_def $out_dir/timer_failed.def
    error "timer: $faults wiring faults, [file size $markers] and\
      [file size $out_dir/timer_drc_all.rpt] bytes of markers after the detailed route"
  }
  extract_parasitics -ext_model_file $::env(FLOW_PLATFORM)/rcx_patterns.rules -for_timing
}

route_changes
timing_summary "new nets routed"
report_new_nets

# Repair in place
# Only a miss is repaired. A hold end below 0 takes delay cells in front of
# it, and a setup end below the margin has the buffers and inverters of its
# worst path sized where they stand, as in the pin-move revision. The repair
# times on the extracted wires, and what it changes is routed and extracted
# again.
set base_masters [dict create]
foreach inst [$block getInsts] {
  dict set base_masters [$inst getName] [[$inst getMaster] getName]
}
set misses [timing_misses]
if {[llength $misses] > 0} {
  set handle [open $report a]
  puts $handle "== misses before repair: [join $misses {, }]"
  close $handle
  source $::env(FLOW_DIR)/timer_top_repair.tcl
  route_changes
  timing_summary "repaired in place and routed"
  report_new_nets
}

# Changed cells
set handle [open $report a]
puts $handle "== cells added or resized"
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[string match {FILLER*} $master] || [string match {DECAP*} $master]} {
    continue
  }
  lassign [$inst getLocation] x y
  set place [format "%.3f %.3f" [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  if {![dict exists $base_masters $name]} {
    puts $handle "added $name $master $place"
  } elseif {[dict get $base_masters $name] ne $master} {
    puts $handle "resized $name [dict get $base_masters $name] $master $place"
  }
}
close $handle

set misses [timing_misses]
if {[llength $misses] > 0} {
  write_def $out_dir/timer_failed.def
  error "timer: misses on the routed top ([join $misses {, }]); see $report"
}
write_db $::env(FLOW_OUT)
