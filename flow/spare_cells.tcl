# Spare-cell fabric placed into the fill of a routed level, then routed incrementally

set ::clock_tree_built 1
if {$::env(FLOW_LEVEL) eq "occ_top"} {
  source $::env(FLOW_DIR)/open_top.tcl
  set scenes_setup {func_slow shift_slow}
  set scenes_hold {func_fast func_slow shift_fast shift_slow}
} else {
  source $::env(FLOW_DIR)/open_corners.tcl
  set scenes_setup {slow}
  set scenes_hold {fast slow}
}
source $::env(SPARE_TOOL_HOOK)
source $::env(SPARE_PLAN)
set out_dir [file dirname $::env(FLOW_OUT)]
set db [ord::get_db]
set report $out_dir/spare_cells.rpt
file delete $report
set rc_rules $::env(FLOW_PLATFORM)/rcx_patterns.rules
# A leaf with this many clock pins or more takes no spare flop.
set spare_leaf_limit [expr {[info exists ::env(SPARE_LEAF_LIMIT)] ? $::env(SPARE_LEAF_LIMIT) : 40}]

proc timing_summary {title} {
  global report scenes_setup scenes_hold
  set handle [open $report a]
  puts $handle "== $title"
  foreach scene $scenes_setup {
    puts $handle [format "%-11s setup %8.1f" $scene [worst_slack -max -scene $scene]]
  }
  foreach scene $scenes_hold {
    puts $handle [format "%-11s hold  %8.1f" $scene [worst_slack -min -scene $scene]]
  }
  close $handle
}

proc report_line {line} {
  global report
  set handle [open $report a]
  puts $handle $line
  close $handle
  puts "spare: $line"
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
      return [$iterm getInst]
    }
  }
  return ""
}

# Nets behind a port through buffers and inverter pairs, with the sinks they reach
proc buffered_nets {port_name sink_pin} {
  global block
  set bterm [$block findBTerm $port_name]
  if {$bterm eq "NULL"} {
    error "spare: no port $port_name"
  }
  set queue [list [list [$bterm getNet] 0]]
  set found {}
  set seen [dict create]
  while {[llength $queue] > 0} {
    set queue [lassign $queue entry]
    lassign $entry net inverted
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    set sinks 0
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getIoType] ne "INPUT"} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[[$inst getMaster] isBlock]} {
        continue
      }
      if {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
        set flip [regexp {^(INV|CKINV)} $master]
        foreach out [$inst getITerms] {
          if {[[$out getMTerm] getIoType] eq "OUTPUT" && [$out getNet] ne "NULL"} {
            lappend queue [list [$out getNet] [expr {$inverted ^ $flip}]]
          }
        }
      } elseif {[[$iterm getMTerm] getName] eq $sink_pin && [regexp {^SDFH} $master]} {
        incr sinks
      }
    }
    if {$sinks > 0 && !$inverted} {
      lappend found [list $net $sinks]
    }
  }
  return $found
}

proc nearest {point candidates} {
  lassign $point px py
  set best ""
  set best_distance 0
  foreach candidate $candidates {
    foreach place [lrange $candidate 1 end] {
      lassign $place x y
      set distance [expr {hypot($x - $px, $y - $py)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $candidate
        set best_distance $distance
      }
    }
  }
  return $best
}

proc pin_places {net} {
  set places {}
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "INPUT"} {
      lappend places [centre [$iterm getInst]]
    }
  }
  return $places
}

# Where the clock leaves and scan_en nets are long, as at the top, a module
# joins the nearest pin of a net through its own buffers, so that the net
# takes one pin and the flops see a local edge.
set local_drivers [expr {[info exists ::env(SPARE_LOCAL_DRIVERS)] && $::env(SPARE_LOCAL_DRIVERS)}]

# Timing before
extract_parasitics -ext_model_file $rc_rules -for_timing
timing_summary "grade, routed"

# Fill out, spares and fill in
global_route -start_incremental
foreach name $spare_fill_removed {
  set inst [$block findInst $name]
  if {$inst eq "NULL" || ![regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]} {
    error "spare: $name is not a filler of the grade"
  }
  odb::dbInst_destroy $inst
}
foreach cell [concat $spare_cells $spare_fill_added] {
  lassign $cell name master_name x y orient
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "spare: no master $master_name"
  }
  set inst [odb::dbInst_create $block $master $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}
report_line "fill: [llength $spare_fill_removed] fillers out, [llength $spare_fill_added] one-site fillers in"

# Leaf and link budgets, with local drivers
# A module clocks its flops through its own BUFx2 from a pin of the leaf of
# the grade flop that it is stitched in front of, so the capture of the link
# into the module comes one BUFx2 later than that flop's (11 to 26 ps at FF),
# and the flop's scan input needs 40 ps of hold slack. The taps' wire loads
# the leaf: 137 um of taps on a BUFx4f leaf took its flops' clock slew to
# 62.4 ps at TT in the release 1.6 run (limit 60 ps), 116 um on a BUFx3 leaf
# gave 57.8 ps and made the leaf 14 ps later at FF, and 111 um on a BUFx5
# leaf gave 43.9 ps, but in the grade top on the larger die 112 um on a
# BUFx5 of RVT gave 60.4 ps. A leaf therefore takes at most 22 um of taps
# for each unit of its driver's strength and 120 um in all. Its flops are counted
# 0.12 ps later at FF and 0.36 ps later at SS for every um of taps, since
# 113 um on one BUFx12f leaf of the grade top made an input's capture flop
# 40 ps later at SS.
set spare_link_hold 40.0
set spare_leaf_wire 22.0
set spare_leaf_wire_max 120.0
set spare_leaf_delay {fast 0.12 slow 0.36}

proc hold_slack {pin} {
  set slack [get_property $pin slack_min]
  return [expr {$slack eq "" || $slack eq "INF" ? 1e6 : $slack}]
}

# Worst hold slack of a leaf's flops at each corner, {fast F slow S}
proc leaf_hold_slack {net} {
  global local_drivers scenes_hold
  set worst [dict create fast 1e6 slow 1e6]
  if {!$local_drivers} {
    return $worst
  }
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] ne "CLK" || [[$inst getMaster] isBlock]} {
      continue
    }
    foreach pin_name {D SI SE} {
      if {[$inst findITerm $pin_name] ne "NULL"} {
        lappend pins [get_pins "[$inst getName]/$pin_name"]
      }
    }
  }
  if {[llength $pins] == 0} {
    return $worst
  }
  foreach scene $scenes_hold {
    set corner [expr {[string match *fast $scene] ? "fast" : "slow"}]
    foreach path [find_timing_paths -to $pins -path_delay min -scene $scene -group_path_count 1 -endpoint_path_count 1] {
      set slack [get_property $path slack]
      if {$slack ne "" && $slack ne "INF"} {
        dict set worst $corner [expr {min([dict get $worst $corner], $slack)}]
      }
    }
  }
  return $worst
}

# Whether a leaf keeps its hold slack at both corners with this much tap wire
proc leaf_keeps_hold {leaf_name added} {
  global leaf_nets spare_leaf_delay dbu
  dict for {corner delay} $spare_leaf_delay {
    if {[dict get $leaf_nets $leaf_name $corner] - $delay * $added / $dbu < 0} {
      return 0
    }
  }
  return 1
}

proc distance_to {point places} {
  lassign $point px py
  set best 1e18
  foreach place $places {
    lassign $place x y
    set best [expr {min($best, abs($x - $px) + abs($y - $py))}]
  }
  return $best
}

# Clock leaves and scan-enable nets
set leaves {}
set leaf_nets [dict create]
foreach entry [buffered_nets clk CLK] {
  lassign $entry net sinks
  set driver [driver_of $net]
  if {$driver eq "" || $sinks >= $spare_leaf_limit} {
    continue
  }
  dict set leaf_nets [$net getName] [leaf_hold_slack $net]
  lappend leaves [concat [list $net [centre $driver]] [expr {$local_drivers ? [pin_places $net] : {}}]]
}
set enables {}
foreach entry [buffered_nets scan_en SE] {
  set net [lindex $entry 0]
  set driver [driver_of $net]
  if {$driver eq ""} {
    set bterm [$block findBTerm scan_en]
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set place [list [$box xMin] [$box yMin]]
  } else {
    set place [centre $driver]
  }
  lappend enables [concat [list $net $place] [expr {$local_drivers ? [pin_places $net] : {}}]]
}
# A module joins no scan_en net that reaches a partition, since those are
# long and near their slew limit already.
if {$local_drivers} {
  set kept {}
  foreach entry $enables {
    set reaches 0
    foreach iterm [[lindex $entry 0] getITerms] {
      if {[[$iterm getMTerm] getIoType] eq "INPUT" && [[[$iterm getInst] getMaster] isBlock]} {
        set reaches 1
      }
    }
    if {!$reaches} {
      lappend kept $entry
    }
  }
  report_line "clock: [llength $kept] of [llength $enables] scan_en nets reach no partition"
  set enables $kept
}
if {[llength $leaves] == 0 || [llength $enables] == 0} {
  error "spare: no ungated clk leaf or no scan_en net found"
}
report_line "clock: [llength $leaves] ungated clk leaves under $spare_leaf_limit sinks, [llength $enables] scan_en nets"

# Scan flops of the grade on those leaves, for the stitch
set stitch_flops {}
foreach inst [$block getInsts] {
  if {![regexp {^SDFH} [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} {
    continue
  }
  set clock [[$inst findITerm CLK] getNet]
  set scan_in [[$inst findITerm SI] getNet]
  if {$clock eq "NULL" || $scan_in eq "NULL" || ![dict exists $leaf_nets [$clock getName]]} {
    continue
  }
  set slack [expr {$local_drivers ? [hold_slack [get_pins "[$inst getName]/SI"]] : 1e6}]
  lappend stitch_flops [list $inst [centre $inst] [$clock getName] $slack]
}

# scan_en sources of the modules, nearest pair first
# With local drivers, each module's BUFx4 takes scan_en from the nearest pin
# of a grade scan_en net that no module has joined yet, or from the BUFx4 of
# a module already joined, which feeds two modules at most. The closest pair
# of all is joined first, so that no module is left with only far sources
# (in module order, the corner modules were left with a long wire to a net
# already near its slew limit). Each grade net so gains one new wire.
set enable_source [dict create]
if {$local_drivers} {
  set module_fanout 2
  set open_modules [dict create]
  foreach module $spare_modules {
    lassign $module index px py
    dict set open_modules $index [list [expr {round($px * $dbu)}] [expr {round($py * $dbu)}]]
  }
  # {net name, joins left, places}
  set sources {}
  foreach entry $enables {
    lappend sources [list [[lindex $entry 0] getName] 1 [lrange $entry 1 end]]
  }
  set from_modules 0
  set longest 0
  while {[dict size $open_modules] > 0} {
    set best ""
    dict for {index point} $open_modules {
      lassign $point px py
      set position 0
      foreach source $sources {
        lassign $source name left places
        if {$left > 0} {
          foreach place $places {
            lassign $place x y
            set distance [expr {abs($x - $px) + abs($y - $py)}]
            if {$best eq "" || $distance < [lindex $best 2]} {
              set best [list $index $position $distance]
            }
          }
        }
        incr position
      }
    }
    if {$best eq ""} {
      error "spare: no scan_en source left for [dict size $open_modules] modules"
    }
    lassign $best index position distance
    set source [lindex $sources $position]
    dict set enable_source $index [lindex $source 0]
    if {[string match spare_* [lindex $source 0]]} {
      incr from_modules
    }
    set longest [expr {max($longest, $distance)}]
    lset sources $position 1 [expr {[lindex $source 1] - 1}]
    lappend sources [list spare_${index}_scan_en $module_fanout [list [dict get $open_modules $index]]]
    dict unset open_modules $index
  }
  report_line [format "clock: %d modules take scan_en from a module, the longest join %.1f um" \
    $from_modules [expr {double($longest) / $dbu}]]
  # The modules' own scan_en nets exist before the joins, since a module may
  # feed one that is joined before it.
  foreach module $spare_modules {
    odb::dbNet_create $block spare_[lindex $module 0]_scan_en
  }
}

# Stitch plan, with local drivers
# A place costs the wire that it adds: the link in from the nearest pin of
# the flop's scan input net, the link out to the flop, and the tap from the
# nearest point of the leaf's route. A tap counts at its length on a leaf of
# strength 6 or more and more on a weaker one. A stronger driver counts as
# 6, since a BUFx16f leaf with 95 um of its own wire went to 55.1 ps at TT
# with 106 um of taps. A module takes a flop whose scan input keeps the
# hold slack for the later capture, or one behind a module of its own leaf,
# with links of at most 160 um (an SDFHx1 drove 183 um at 0.28 ns and
# 220 um at 0.42 ns at SS, limit 0.32 ns), on a leaf whose taps stay within
# its budget and whose flops keep their hold slack once the taps are
# counted. Each round takes the module that would lose most by waiting, by
# the cost of its cheapest place on another leaf over its cheapest place,
# so that a module with one leaf in reach goes first and the modules near
# it then chain behind it on that leaf's route.
set spare_link_length 160.0
set spare_tap_weight 6.0
# A tap counts as 10 um at least, for the BUFx2's pin and its vias: three
# modules that joined a leaf within 4 um of its 111 um branch to a fourth
# took its clock slew at TT from 43.9 to 52.9 ps, and that module's flops
# 8 ps later at SS.
set spare_tap_least 10.0
set spare_host_reach 40.0
set spare_host_guests 3

# Distance from a point to an axis-parallel segment, and the nearest point on it
proc segment_distance {point segment} {
  lassign $point px py
  lassign $segment x0 y0 x1 y1
  set x [expr {min(max($px, min($x0, $x1)), max($x0, $x1))}]
  set y [expr {min(max($py, min($y0, $y1)), max($y0, $y1))}]
  return [list [expr {abs($px - $x) + abs($py - $y)}] $x $y]
}

# Route of a wire from one point to another, along x first
proc route_segments {from to} {
  lassign $from x0 y0
  lassign $to x1 y1
  return [list [list $x0 $y0 $x1 $y0] [list $x1 $y0 $x1 $y1]]
}

proc leaf_tap {point segments} {
  set best ""
  foreach segment $segments {
    set found [segment_distance $point $segment]
    if {$best eq "" || [lindex $found 0] < [lindex $best 0]} {
      set best $found
    }
  }
  return $best
}

if {$local_drivers} {
  set leaf_budget [dict create]
  set leaf_drive [dict create]
  set leaf_added [dict create]
  set leaf_route [dict create]
  foreach entry $leaves {
    lassign $entry net driver_place
    set name [$net getName]
    if {![regexp {x(\d+)} [[[driver_of $net] getMaster] getName] -> drive]} {
      set drive 1
    }
    dict set leaf_drive $name $drive
    dict set leaf_budget $name [expr {min($spare_leaf_wire * $drive, $spare_leaf_wire_max) * $dbu}]
    dict set leaf_added $name 0
    set segments {}
    foreach place [lrange $entry 2 end] {
      lappend segments {*}[route_segments $driver_place $place]
    }
    dict set leaf_route $name $segments
  }
  # Places of the other pins on each candidate's scan input net
  set link_places [dict create]
  foreach candidate $stitch_flops {
    set scan_in [[lindex $candidate 0] findITerm SI]
    set places {}
    foreach iterm [[$scan_in getNet] getITerms] {
      if {$iterm ne $scan_in} {
        set box [$iterm getBBox]
        lappend places [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
      }
    }
    foreach bterm [[$scan_in getNet] getBTerms] {
      set box [$bterm getBBox]
      lappend places [list [$box xMin] [$box yMin]]
    }
    dict set link_places [[lindex $candidate 0] getName] $places
  }
  set open_modules [dict create]
  foreach module $spare_modules {
    lassign $module index px py
    dict set open_modules $index [list [expr {round($px * $dbu)}] [expr {round($py * $dbu)}]]
  }
  # Taps by module and leaf, and links in by module and flop, kept until
  # the leaf or the flop's scan input changes
  set taps [dict create]
  set links_in [dict create]
  set module_points $open_modules
  set clock_host [dict create]
  set host_reach [expr {$spare_host_reach * $dbu}]
  set link_limit [expr {$spare_link_length * $dbu}]
  set tap_least [expr {$spare_tap_least * $dbu}]
  set stitch_plan [dict create]
  set module_order {}
  set longest_link 0
  set longest_tap 0
  while {[dict size $open_modules] > 0} {
    set pick ""
    dict for {index point} $open_modules {
      lassign $point px py
      # Cheapest place {cost position tap link leaf}, and cheapest on another leaf
      set first ""
      set other ""
      set position -1
      foreach candidate $stitch_flops {
        incr position
        lassign $candidate inst place leaf_name slack
        if {$slack ne "chained" && $slack < $spare_link_hold} {
          continue
        }
        lassign $place x y
        set link_out [expr {abs($x - $px) + abs($y - $py)}]
        if {$link_out > $link_limit || ($other ne "" && $link_out >= [lindex $other 0])} {
          continue
        }
        if {![dict exists $taps $index $leaf_name]} {
          dict set taps $index $leaf_name [leaf_tap $point [dict get $leaf_route $leaf_name]]
        }
        set tap [expr {max([lindex [dict get $taps $index $leaf_name] 0], $tap_least)}]
        set added [expr {[dict get $leaf_added $leaf_name] + $tap}]
        if {$added > [dict get $leaf_budget $leaf_name]
            || ![leaf_keeps_hold $leaf_name $added]} {
          continue
        }
        set flop_name [$inst getName]
        if {![dict exists $links_in $index $flop_name]} {
          dict set links_in $index $flop_name [distance_to $point [dict get $link_places $flop_name]]
        }
        set link_in [dict get $links_in $index $flop_name]
        if {$link_in > $link_limit} {
          continue
        }
        set cost [expr {$link_in + $link_out + $tap * $spare_tap_weight / min([dict get $leaf_drive $leaf_name], 6)}]
        set option [list $cost $position $tap [expr {max($link_in, $link_out)}] $leaf_name]
        if {$first eq "" || $cost < [lindex $first 0]} {
          if {$first ne "" && [lindex $first 4] ne $leaf_name} {
            set other $first
          }
          set first $option
        } elseif {$leaf_name ne [lindex $first 4] && ($other eq "" || $cost < [lindex $other 0])} {
          set other $option
        }
      }
      if {$first eq ""} {
        continue
      }
      set regret [expr {$other eq "" ? 1e18 : [lindex $other 0] - [lindex $first 0]}]
      if {$pick eq "" || $regret > [lindex $pick 0]
          || ($regret == [lindex $pick 0] && [lindex $first 0] < [lindex $pick 2 0])} {
        set pick [list $regret $index $first]
      }
    }
    if {$pick eq ""} {
      break
    }
    lassign $pick - index option
    lassign $option cost position tap link leaf_name
    set inst [lindex $stitch_flops $position 0]
    set point [dict get $open_modules $index]
    dict set stitch_plan $index [list $inst $leaf_name $tap $link]
    lappend module_order $index
    dict set leaf_added $leaf_name [expr {[dict get $leaf_added $leaf_name] + $tap}]
    lassign [dict get $taps $index $leaf_name] - x y
    dict lappend leaf_route $leaf_name {*}[route_segments [list $x $y] $point]
    dict set link_places [$inst getName] [list $point]
    lset stitch_flops $position 3 chained
    set longest_link [expr {max($longest_link, $link)}]
    set longest_tap [expr {max($longest_tap, $tap)}]
    dict unset open_modules $index
    dict for {module leaf_taps} $taps {
      dict set taps $module [dict remove $leaf_taps $leaf_name]
    }
    dict for {module flop_links} $links_in {
      dict set links_in $module [dict remove $flop_links [$inst getName]]
    }
  }
  # Modules out of every leaf's reach
  # A module that no leaf can take within its budget puts its flops on the
  # local clock net of the nearest placed module within spare_host_reach,
  # and is stitched right behind it, in front of the same flop. Their flops
  # then share one BUFx2, so the link between them keeps its hold slack,
  # and the flop behind them captures earlier than they launch, as for
  # every module. A module's BUFx2 drives spare_host_guests such modules at
  # most. The module with the fewest modules in reach joins first, at the
  # nearest of them. A module with its own BUFx2 behind another module's
  # clock had no hold slack left on the link between them, and a BUFx2 with
  # three such modules put its own flops 47 ps after the module in front.
  report_line "clock: [dict size $open_modules] modules out of every leaf's reach: [dict keys $open_modules]"
  while {[dict size $open_modules] > 0} {
    set join ""
    dict for {index point} $open_modules {
      set best ""
      set choices 0
      foreach placed $module_order {
        set root $placed
        if {[dict exists $clock_host $placed]} {
          set root [dict get $clock_host $placed]
        }
        if {[llength [lsearch -all -exact [dict values $clock_host] $root]] >= $spare_host_guests} {
          continue
        }
        set distance [distance_to $point [list [dict get $module_points $placed]]]
        if {$distance > $host_reach} {
          continue
        }
        incr choices
        if {$best eq "" || $distance < [lindex $best 4]} {
          set best [list $choices $index $placed $root $distance]
        }
      }
      if {$best eq ""} {
        continue
      }
      lset best 0 $choices
      if {$join eq "" || $choices < [lindex $join 0]
          || ($choices == [lindex $join 0] && [lindex $best 4] < [lindex $join 4])} {
        set join $best
      }
    }
    if {$join eq ""} {
      error "spare: no scan flop within the link and leaf budgets, and no module within reach, for modules [dict keys $open_modules]"
    }
    lassign $join - index placed root distance
    lassign [dict get $stitch_plan $placed] inst leaf_name - link
    dict set stitch_plan $index [list $inst $leaf_name 0 [expr {max($link, $distance)}]]
    dict set clock_host $index $root
    set module_order [linsert $module_order [expr {[lsearch -exact $module_order $placed] + 1}] $index]
    dict unset open_modules $index
    report_line [format "clock: module %s joins the clock of module %s beside module %s, %.1f um away" \
      $index $root $placed [expr {double($distance) / $dbu}]]
  }
  set spare_modules [lmap index $module_order {lsearch -inline -index 0 -exact $spare_modules $index}]
  set heaviest ""
  dict for {name added} $leaf_added {
    if {$heaviest eq "" || $added > [dict get $leaf_added $heaviest]} {
      set heaviest $name
    }
  }
  report_line [format "clock: the longest tap %.1f um, the most tap wire %.1f um on %s (x%d)" \
    [expr {double($longest_tap) / $dbu}] [expr {double([dict get $leaf_added $heaviest]) / $dbu}] \
    $heaviest [dict get $leaf_drive $heaviest]]
  report_line [format "nets: the longest scan link of a module %.1f um" [expr {double($longest_link) / $dbu}]]
}

# Module connections
set routed {}
set used_flops [dict create]
set table [open $out_dir/spare_connections.txt w]
puts $table "# module clock_leaf scan_enable_net stitched_before \[tap_um longest_link_um\]"
foreach module $spare_modules {
  lassign $module index px py
  set point [list [expr {round($px * $dbu)}] [expr {round($py * $dbu)}]]
  set tie [$block findInst spare_${index}_tie]
  set low [odb::dbNet_create $block spare_${index}_low]
  [$tie findITerm L] connect $low
  lappend routed $low
  foreach kind {inv_a inv_b buf_a buf_b nand2 nor2 aoi22 oai22 xor2 flop_a flop_b} {
    set inst [$block findInst spare_${index}_$kind]
    if {$inst eq "NULL"} {
      error "spare: module $index has no $kind"
    }
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] in {POWER GROUND}} {
        continue
      }
      if {[$mterm getName] ni {CLK SE SI}} {
        $iterm connect $low
      }
    }
  }

  # Clock, enable
  if {$local_drivers} {
    set leaf [$block findNet [lindex [dict get $stitch_plan $index] 1]]
  } else {
    set leaf [lindex [nearest $point $leaves] 0]
  }
  set enable [lindex [nearest $point $enables] 0]
  set flop_a [$block findInst spare_${index}_flop_a]
  set flop_b [$block findInst spare_${index}_flop_b]
  set module_clock $leaf
  set module_enable $enable
  if {$local_drivers} {
    # The module's BUFx2 repeats the leaf and its BUFx4 the scan_en source
    # for the module's two flops, so that a long leaf or scan_en net of the
    # top gains one pin and one wire a module.
    set enable [$block findNet [dict get $enable_source $index]]
    set repeated [list buf_a $leaf clock buf_b $enable scan_en]
    if {[dict exists $clock_host $index]} {
      set leaf [$block findNet spare_[dict get $clock_host $index]_clock]
      set module_clock $leaf
      set repeated [lrange $repeated 3 end]
    }
    foreach {kind source name} $repeated {
      set buffer [$block findInst spare_${index}_$kind]
      [$buffer findITerm A] disconnect
      [$buffer findITerm A] connect $source
      set local [$block findNet spare_${index}_$name]
      if {$local eq "NULL"} {
        set local [odb::dbNet_create $block spare_${index}_$name]
      }
      [$buffer findITerm Y] connect $local
      lappend routed $local
      set module_$name $local
    }
    set module_enable $module_scan_en
  }
  foreach flop [list $flop_a $flop_b] {
    [$flop findITerm CLK] connect $module_clock
    [$flop findITerm SE] connect $module_enable
  }
  lappend routed $leaf $enable

  # Stitch in front of a scan flop
  # With local drivers the plan names the flop. Otherwise a module takes the
  # nearest free flop on its own leaf, which keeps the new links' hold slack
  # since the two clocks then arrive together, or on any leaf where there is
  # none.
  if {$local_drivers} {
    set best [lindex [dict get $stitch_plan $index] 0]
  } else {
    set best ""
    set free_flops [lmap candidate $stitch_flops {
      lassign $candidate inst place leaf_name slack
      expr {[dict exists $used_flops [$inst getName]] || $slack < $spare_link_hold ? [continue] : $candidate}
    }]
    set same_leaf [lsearch -all -inline -index 2 -exact $free_flops [$leaf getName]]
    foreach candidate [expr {[llength $same_leaf] > 0 ? $same_leaf : $free_flops}] {
      set inst [lindex $candidate 0]
      lassign [lindex $candidate 1] x y
      set distance [expr {hypot($x - [lindex $point 0], $y - [lindex $point 1])}]
      if {$best eq "" || $distance < $best_distance} {
        set best $inst
        set best_distance $distance
      }
    }
    if {$best eq ""} {
      error "spare: no scan flop left to stitch module $index in front of"
    }
    dict set used_flops [$best getName] 1
  }
  set next_in [$best findITerm SI]
  set chain_in [$next_in getNet]
  $next_in disconnect
  [$flop_a findITerm SI] connect $chain_in
  set link_a [odb::dbNet_create $block spare_${index}_chain_a]
  [$flop_a findITerm QN] connect $link_a
  [$flop_b findITerm SI] connect $link_a
  set link_b [odb::dbNet_create $block spare_${index}_chain_b]
  [$flop_b findITerm QN] connect $link_b
  $next_in connect $link_b
  lappend routed $chain_in $link_a $link_b
  set line "$index [$leaf getName] [$enable getName] [$best getName]"
  if {$local_drivers} {
    lassign [dict get $stitch_plan $index] - - tap link
    append line [format " %.1f %.1f" [expr {double($tap) / $dbu}] [expr {double($link) / $dbu}]]
  }
  puts $table $line
}
close $table
global_connect
check_placement

set routed_names [lsort -unique [lmap net $routed {$net getName}]]
foreach name $routed_names {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
report_line "nets: [llength $routed_names] routed again for the spares' ties, clocks, enables and chains"

set shape [odb::dbShape]
set walker [odb::dbWireShapeItr]
set spare_boxes {}
foreach cell [concat $spare_cells $spare_fill_added] {
  lappend spare_boxes [[$block findInst [lindex $cell 0]] getBBox]
}

# Whether a wire has a shape on the given layers over one of the boxes
proc wire_over {net layers boxes} {
  global shape walker
  $walker begin [$net getWire]
  while {[$walker next $shape]} {
    if {[$shape isVia]} {
      set layer [[[$shape getTechVia] getBottomLayer] getName]
    } else {
      set layer [[$shape getTechLayer] getName]
    }
    if {$layer ni $layers} {
      continue
    }
    foreach box $boxes {
      if {[$shape xMin] < [$box xMax] && [$shape xMax] > [$box xMin] &&
          [$shape yMin] < [$box yMax] && [$shape yMax] > [$box yMin]} {
        return 1
      }
    }
  }
  return 0
}

# Clock nets with M1 or M2 over a spare are routed again with the spares' nets.
set clock_over {}
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK" && [$net getWire] ne "NULL" && [lsearch -exact $routed_names [$net getName]] < 0
      && [wire_over $net {M1 M2} $spare_boxes]} {
    lappend clock_over $net
  }
}
global_route -start_incremental
foreach net $clock_over {
  odb::dbWire_destroy [$net getWire]
  lappend routed_names [$net getName]
}
global_route -end_incremental
report_line "clock: [llength $clock_over] clock nets over a spare routed again"

# Base wires over the new pins
# A spare can land under base wires that run across its pins on M1 and M2,
# which the router keeps, so that it gives up on the knot. Those signal nets
# lose their wires and are routed again with the spares' own.
set pin_boxes {}
foreach cell $spare_cells {
  foreach iterm [[$block findInst [lindex $cell 0]] getITerms] {
    if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
      lappend pin_boxes [$iterm getBBox]
    }
  }
}
set crossing {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [$net getWire] eq "NULL" || [lsearch -exact $routed_names [$net getName]] >= 0} {
    continue
  }
  # A port's net routed again here lost its pin, so the router works round it.
  if {[llength [$net getBTerms]] > 0} {
    continue
  }
  if {[wire_over $net {M1 M2} $pin_boxes]} {
    lappend crossing $net
  }
}
global_route -start_incremental
foreach net $crossing {
  odb::dbWire_destroy [$net getWire]
}
global_route -end_incremental

# Clock nets and port nets held
# The router moves wires of clock nets near the edits to make room, and a
# port's net that it takes up is left open at its pin. Each such net that
# the spares leave alone is lent its own shapes as special wires, which the
# router takes as fixed, and gets its wire back after the route.
set crossing_names [lmap net $crossing {$net getName}]
set held_clocks {}
foreach net [$block getNets] {
  if {[$net getWire] eq "NULL" || [$net isSpecial] || [lsearch -exact $routed_names [$net getName]] >= 0
      || [lsearch -exact $crossing_names [$net getName]] >= 0} {
    continue
  }
  if {[$net getSigType] ne "CLOCK" && [llength [$net getBTerms]] == 0} {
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
report_line "nets: [llength $held_clocks] clock and port nets held through the route"

lassign [split $plan_signal_layers -] bottom_layer top_layer
set layers [list -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer]
set drc $out_dir/spare_drc.rpt
detailed_route -output_drc $drc {*}$layers -verbose 1
set faults [wiring_faults]
for {set call 1} {$call < 3 && ($faults > 0 || [file size $drc] > 0)} {incr call} {
  detailed_route -output_drc $drc {*}$layers -verbose 1
  set faults [wiring_faults]
}

report_line "nets: [llength $crossing] base nets crossing a spare's pin routed again"
foreach held $held_clocks {
  lassign $held net wire special
  odb::dbSWire_destroy $special
  $net clearSpecial
  $wire attach $net
}
detailed_route -check_only -output_drc $drc {*}$layers -verbose 1
set faults [wiring_faults]
if {$faults > 0 || [file size $drc] > 0} {
  write_def $out_dir/spare_failed.def
  error "spare: $faults wiring faults and [file size $drc] bytes of markers after the route"
}

# Timing after
extract_parasitics -ext_model_file $rc_rules -for_timing
timing_summary "with the spares, routed"
foreach scene $scenes_hold {
  if {[worst_slack -min -scene $scene] < 0} {
    report_checks -path_delay min -scenes $scene -group_path_count 10 -digits 1 >> $report
    error "spare: hold fails at $scene"
  }
}
foreach scene $scenes_setup {
  if {[worst_slack -max -scene $scene] < 0} {
    report_checks -path_delay max -scenes $scene -group_path_count 10 -digits 1 >> $report
    error "spare: setup fails at $scene"
  }
}
set spare_names [lmap cell $spare_cells {lindex $cell 0}]
report_checks -path_delay min_max -through [get_cells [lsearch -all -inline -glob $spare_names *flop*]] \
  -group_path_count 3 -digits 1 >> $report

write_db $::env(FLOW_OUT)
write_def $out_dir/final.def
write_verilog $out_dir/final.v
