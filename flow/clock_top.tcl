# Clock balancing of the top against the partitions' own trees

# Nominal latency of a clock pin in one scene, midway between early and late
proc pin_latency {pin scene} {
  with_output_to_variable text {report_arrival -scene $scene -digits 3 $pin}
  if {![regexp {\(\S+ \^\) r ([-\d.]+):([-\d.]+)} $text -> early late]} {
    error "clock: no rising arrival at [get_full_name $pin]"
  }
  expr {($early + $late) / 2.0}
}

proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# Internal tree of a partition as its timing view gives it, {min max} of
# the rising edge at the given slew on its clock pin
proc view_tree_delay {lib_file pin_name slew} {
  set handle [open $lib_file]
  set text [read $handle]
  close $handle
  set start [string first "pin(\"$pin_name\")" $text]
  if {$start < 0} {
    error "clock: no pin $pin_name in $lib_file"
  }
  set body [string range $text $start [expr {$start + 20000}]]
  set delays {}
  foreach kind {min max} {
    set pattern [string map [list KIND $kind] {KIND_clock_tree_path;\s*cell_rise\((\w+)\)\s*\{\s*values\("([^"]*)"\)}]
    if {![regexp $pattern $body -> template values]} {
      error "clock: $lib_file gives no ${kind}_clock_tree_path on $pin_name"
    }
    set values [split $values ,]
    set index [list 0]
    set pattern [string map [list TEMPLATE $template] {lu_table_template\(TEMPLATE\)\s*\{[^\}]*index_1\("([^"]*)"\)}]
    if {$template ne "scalar" && [regexp $pattern $text -> points]} {
      set index [split $points ,]
    }
    lappend delays [interpolate $index $values $slew]
  }
  return $delays
}

proc interpolate {points values at} {
  if {[llength $points] < 2} {
    return [lindex $values 0]
  }
  for {set i 1} {$i < [llength $points] - 1 && $at > [lindex $points $i]} {incr i} {}
  set x0 [lindex $points $i-1]
  set x1 [lindex $points $i]
  set y0 [lindex $values $i-1]
  set y1 [lindex $values $i]
  expr {$y0 + ($y1 - $y0) * ($at - $x0) / double($x1 - $x0)}
}

# Slew at a pin in one scene
proc pin_slew {pin scene} {
  return [get_property $pin [expr {[string match *fast $scene] ? "slew_min_rise" : "slew_max_rise"}]]
}

# Clock pins of the top's own flip-flops on one clock; latches are left out
proc flop_clock_pins {clock} {
  set pins {}
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    if {![get_property [get_cells -of_objects $pin] is_macro]} {
      lappend pins $pin
    }
  }
  return $pins
}

# Nets from a pin back to the clock source, through buffers and inverters
proc source_path {pin} {
  set net [[sta::sta_to_db_pin $pin] getNet]
  set path {}
  while {$net ne "NULL"} {
    lappend path $net
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "" || [[$driver getInst] findITerm A] eq "NULL"} {
      break
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return $path
}

# Net that reaches every pin given and none of the others, nearest the
# clock source; the pins' own nets if there is no such net.
proc common_trunk {pins others} {
  set blocked {}
  foreach pin $others {
    foreach net [source_path $pin] {
      dict set blocked $net 1
    }
  }
  set trunks {}
  foreach pin $pins {
    set path [source_path $pin]
    set best [lindex $path 0]
    foreach net $path {
      if {[dict exists $blocked $net]} {
        break
      }
      set best $net
    }
    if {$best ni $trunks} {
      lappend trunks $best
    }
  }
  return $trunks
}

# Input pin of the buffer or inverter that drives a net, empty for a port
proc trunk_input {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set inst [$iterm getInst]
      if {[string match {BUF*} [[$inst getMaster] getName]] || [string match {INV*} [[$inst getMaster] getName]]} {
        return [get_pins [$inst getName]/A]
      }
    }
  }
  return ""
}

# Put buffers in front of the pins, one round at a time, while a round
# brings their mean latency nearer to the target. The buffers go on the
# trunk nets given, or in front of each pin where there are none.
proc delay_to_target {trunks pins target scene cell prefix {inner 0.0}} {
  set added 0
  set step 25.0
  set now [expr {[mean [lmap pin $pins {pin_latency $pin $scene}]] + $inner}]
  for {set round 0} {$round < 40 && $target - $now > $step / 2} {incr round} {
    if {[llength $trunks]} {
      foreach net $trunks {
        set name ${prefix}_[incr added]
        # In front of the trunk's own buffer the new one drives a single
        # pin, so every round adds about the same delay.
        set driver [trunk_input $net]
        if {$driver ne ""} {
          insert_buffer -load_pins [list $driver] -buffer_cell $cell -buffer_name $name -net_name ${name}_out
        } else {
          insert_buffer -net [$net getName] -buffer_cell $cell -buffer_name $name -net_name ${name}_out
        }
      }
    } else {
      foreach pin $pins {
        set name ${prefix}_[incr added]
        insert_buffer -load_pins [list $pin] -buffer_cell $cell -buffer_name $name -net_name ${name}_out
      }
    }
    estimate_parasitics -placement
    set before $now
    set now [expr {[mean [lmap pin $pins {pin_latency $pin $scene}]] + $inner}]
    set step [expr {max($now - $before, 1.0)}]
  }
  return [list $added $now]
}

# The tree builder counts the partitions' own trees from their views, but
# stops short of them. Every partition is brought to the latest one, each by
# the middle of its own tree, the top's flops to the middle of the
# partitions' window, and reg_clk to the clk flops, since the shift mode
# times the two as one scan clock.
proc balance_clocks {scene stage} {
  global block stage_delay_cell
  # Partitions to the latest of them, each by the middle of its own tree
  set partitions {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set master [[$inst getMaster] getName]
      set view [lsearch -inline -glob $::env(FLOW_SLOW_LIBS) */${master}*.lib]
      set pin [get_pins [$inst getName]/clk]
      lassign [view_tree_delay $view clk [pin_slew $pin $scene]] inner_min inner_max
      dict set partitions [$inst getName] [list $pin $inner_min $inner_max]
    }
  }
  set latest 0.0
  dict for {name partition} $partitions {
    lassign $partition pin inner_min inner_max
    set latest [expr {max($latest, [pin_latency $pin $scene] + ($inner_min + $inner_max) / 2.0)}]
  }
  set window_low {}
  set window_high {}
  dict for {name partition} $partitions {
    lassign $partition pin inner_min inner_max
    set inner [expr {($inner_min + $inner_max) / 2.0}]
    lassign [delay_to_target {} [list $pin] $latest $scene $stage_delay_cell ${name}_clk_delay_$stage $inner] added
    set at [pin_latency $pin $scene]
    lappend window_low [expr {$at + $inner_min}]
    lappend window_high [expr {$at + $inner_max}]
    puts [format "clock: %s pin %.1f ps after %d delay buffers, inside %.1f to %.1f ps" $name $at $added $inner_min $inner_max]
  }
  set target [expr {([tcl::mathfunc::min {*}$window_low] + [tcl::mathfunc::max {*}$window_high]) / 2.0}]

  # Top flops of clk to the middle of the partitions' window
  set partition_pins [lmap {name partition} $partitions {lindex $partition 0}]
  set clk_pins [flop_clock_pins clk]
  set trunks [common_trunk $clk_pins $partition_pins]
  puts "clock: [llength $clk_pins] flops of clk behind [llength $trunks] trunk net(s), target [format %.1f $target] ps"
  lassign [delay_to_target $trunks $clk_pins $target $scene $stage_delay_cell clk_delay_$stage] added clk_mean
  puts [format "clock: %d delay buffers on clk, mean %.1f ps" $added $clk_mean]

  # The shift mode times reg_clk with clk as one scan clock, so its tree is
  # brought to the same latency rather than repairing hold on every crossing.
  set reg_pins [flop_clock_pins reg_clk]
  set trunks [common_trunk $reg_pins {}]
  lassign [delay_to_target $trunks $reg_pins $clk_mean $scene $stage_delay_cell reg_clk_delay_$stage] added reg_mean
  puts [format "clock: %d delay buffers on reg_clk, mean %.1f ps" $added $reg_mean]
}

# Flat view of one clock in one scene: the top's flops and each partition's
# registers as its view gives them, nominal (between early and late)
proc report_clock_window {clock scene} {
  global block
  set flops [lmap pin [flop_clock_pins $clock] {pin_latency $pin $scene}]
  set low [tcl::mathfunc::min {*}$flops]
  set high [tcl::mathfunc::max {*}$flops]
  set lines [list [format "%-10s %-12s %8.1f %8.1f %8.1f" $scene "top flops" $low [mean $flops] $high]]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] || [$inst findITerm $clock] eq "NULL"} {
      continue
    }
    set master [[$inst getMaster] getName]
    set libs [expr {[string match *fast $scene] ? $::env(FLOW_FAST_LIBS) : $::env(FLOW_SLOW_LIBS)}]
    set pin [get_pins [$inst getName]/$clock]
    lassign [view_tree_delay [lsearch -inline -glob $libs */${master}*.lib] $clock [pin_slew $pin $scene]] inner_min inner_max
    set at [pin_latency $pin $scene]
    set low [expr {min($low, $at + $inner_min)}]
    set high [expr {max($high, $at + $inner_max)}]
    lappend lines [format "%-10s %-12s %8.1f %8.1f %8.1f" $scene [$inst getName] \
      [expr {$at + $inner_min}] [expr {$at + ($inner_min + $inner_max) / 2.0}] [expr {$at + $inner_max}]]
  }
  lappend lines [format "%-10s %-12s %8.1f %8s %8.1f   spread %.1f" $scene "all" $low "" $high [expr {$high - $low}]]
  return [join $lines "\n"]
}
