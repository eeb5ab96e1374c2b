# Stitch the scan chains by location, then report placed timing

source $::env(FLOW_DIR)/open.tcl

set out_dir [file dirname $::env(FLOW_OUT)]
set die_width [expr {[[$block getDieArea] dx] / double($dbu)}]
set die_height [expr {[[$block getDieArea] dy] / double($dbu)}]

proc centre {box} {
  global dbu
  list [expr {[$box xCenter] / double($dbu)}] [expr {[$box yCenter] / double($dbu)}]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
      return $iterm
    }
  }
  return ""
}

# The net on an output pin, made if the pin drives nothing yet
set new_nets 0
proc output_net {inst pin} {
  global block new_nets
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block scan_net_[incr new_nets]]
    $iterm connect $net
  }
  return $net
}

# The clock port behind a clock net, through buffers and clock gates
proc clock_root {net} {
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[string match BUF* $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      break
    }
  }
  return [expr {$net eq "NULL" ? "-" : [$net getName]}]
}

# Scan flops where they stand
set table [open $out_dir/scan_cells.tsv w]
puts $table "name\tx\ty\tclock"
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  lassign [centre [$inst getBBox]] x y
  set clock [clock_root [[$inst findITerm CLK] getNet]]
  puts $table [join [list [$inst getName] $x $y $clock] "\t"]
}
close $table

set scan_inputs {}
foreach bterm [$block getBTerms] {
  if {[string match "$plan_scan_in\\\[*" [$bterm getName]]} {
    lappend scan_inputs [$bterm getName]
  }
}
set scan_inputs [lsort -dictionary $scan_inputs]

set blocks_with_scan 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [$inst findITerm $plan_scan_in\[0\]] ne "NULL"} {
    incr blocks_with_scan
  }
}

if {$blocks_with_scan == 0} {
  # Partition: chains run from its own scan inputs to its own scan outputs.
  set table [open $out_dir/scan_ports.tsv w]
  puts $table "name\tx\ty"
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[string match "$plan_scan_in\\\[*" $name] || [string match "$plan_scan_out\\\[*" $name]} {
      puts $table [join [concat $name [centre [$bterm getBBox]]] "\t"]
    }
  }
  close $table

  exec python3 $::env(FLOW_DIR)/scan.py partition \
    --cells $out_dir/scan_cells.tsv --ports $out_dir/scan_ports.tsv \
    --chains $plan_scan_chains --scan-in $plan_scan_in --scan-out $plan_scan_out \
    --die $die_width $die_height --avoid-last {(^|[./])stage1(\$|\\|$)} \
    --tcl $out_dir/scan_chains.tcl --report $out_dir/scan_chains.rpt >@ stdout
  source $out_dir/scan_chains.tcl

  foreach chain $scan_chains {
    lassign $chain input output members
    set net [[$block findBTerm $input] getNet]
    foreach name $members {
      set inst [$block findInst $name]
      [$inst findITerm SI] connect $net
      set net [output_net $inst QN]
    }

    # The RTL ties the output low; the last flop takes over the port or
    # the buffer in front of it.
    set port [$block findBTerm $output]
    set driver [driver_of [$port getNet]]
    if {$driver ne "" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
      set sink [[$driver getInst] findITerm A]
    } else {
      set sink $port
    }
    set tied [$sink getNet]
    $sink disconnect
    $sink connect $net
    if {$tied ne "NULL" && [llength [$tied getITerms]] == 1 && [llength [$tied getBTerms]] == 0} {
      set tie [[lindex [$tied getITerms] 0] getInst]
      if {[string match TIE* [[$tie getMaster] getName]]} {
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $tied
      }
    }
  }
} else {
  # Top: follow the segments that the RTL wires between the scan ports and
  # the partitions, then place the top's own flops into them.
  # The scan input of a partition or the scan output port that a net
  # reaches, with the net in front of it. A port's own buffer stays next
  # to the port, so the chain enters in front of that buffer.
  proc scan_sink {net} {
    global plan_scan_in plan_scan_out
    set port_buffer ""
    for {set depth 0} {$depth < 64} {incr depth} {
      foreach bterm [$net getBTerms] {
        if {[string match "$plan_scan_out\\\[*" [$bterm getName]]} {
          if {$port_buffer ne ""} {
            return [list port $port_buffer [$port_buffer getNet]]
          }
          return [list port $bterm $net]
        }
      }
      set next ""
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        if {[[$inst getMaster] isBlock] && [string match "$plan_scan_in\\\[*" $pin]} {
          return [list block $iterm $net]
        }
        if {[string match BUF* [[$inst getMaster] getName]] && $pin eq "A"} {
          set port_buffer $iterm
          set next [[$inst findITerm Y] getNet]
        }
      }
      if {$next eq ""} {
        break
      }
      set net $next
    }
    error "scan: net [$net getName] reaches no scan input"
  }

  set segments {}
  set table [open $out_dir/scan_segments.tsv w]
  puts $table "segment\tchain\tsource\tsource_kind\tsource_x\tsource_y\tsource_clock\tsink\tsink_kind\tsink_x\tsink_y\tsink_clock"
  foreach input $scan_inputs {
    set source [$block findBTerm $input]
    set source_kind port
    set source_name $input
    set source_clock -
    lassign [centre [$source getBBox]] source_x source_y
    set net [$source getNet]
    while {1} {
      lassign [scan_sink $net] sink_kind sink sink_net
      if {$sink_kind eq "port"} {
        set sink_name [$sink getName]
        lassign [centre [$sink getBBox]] sink_x sink_y
        set sink_clock -
      } else {
        set sink_inst [$sink getInst]
        set sink_name "[$sink_inst getName]/[[$sink getMTerm] getName]"
        lassign [centre [$sink getBBox]] sink_x sink_y
        set sink_clock [clock_root [[$sink_inst findITerm clk] getNet]]
      }
      set source_clock_net [expr {$source_kind eq "block" ? [[[$source getInst] findITerm clk] getNet] : ""}]
      lappend segments [list $sink_kind $sink $sink_net $source_clock_net]
      puts $table [join [list [expr {[llength $segments] - 1}] $input $source_name $source_kind $source_x $source_y \
        $source_clock $sink_name $sink_kind $sink_x $sink_y $sink_clock] "\t"]
      if {$sink_kind eq "port"} {
        break
      }
      regexp {\[(\d+)\]$} [[$sink getMTerm] getName] -> index
      set source [$sink_inst findITerm "$plan_scan_out\[$index\]"]
      set source_kind block
      set source_name "[$sink_inst getName]/[[$source getMTerm] getName]"
      set source_clock $sink_clock
      lassign [centre [$source getBBox]] source_x source_y
      set net [$source getNet]
    }
  }
  close $table

  set port_clock [expr {[info exists plan_scan_port_clock] ? $plan_scan_port_clock : ""}]
  exec python3 $::env(FLOW_DIR)/scan.py top \
    --cells $out_dir/scan_cells.tsv --segments $out_dir/scan_segments.tsv \
    --avoid-last {(^|[./])stage1(\$|\\|$)} --port-clock $port_clock \
    --tcl $out_dir/scan_chains.tcl --report $out_dir/scan_chains.rpt >@ stdout
  source $out_dir/scan_chains.tcl

  set lockup_master [[ord::get_db] findMaster DLLx1_ASAP7_75t_R]
  set lockups 0
  foreach segment $scan_segments {
    lassign $segment index elements
    if {[llength $elements] == 0} {
      continue
    }
    lassign [lindex $segments $index] sink_kind sink sink_net clock_net
    set net $sink_net
    set location [$sink getBBox]
    foreach element $elements {
      lassign $element kind name
      if {$kind eq "flop"} {
        set inst [$block findInst $name]
        [$inst findITerm SI] connect $net
        set net [output_net $inst QN]
        set clock_net [[$inst findITerm CLK] getNet]
        set location [$inst getBBox]
      } else {
        # A latch open while the clock is low holds the launched bit for
        # half a cycle where the chain crosses to another tree.
        set latch [odb::dbInst_create $block $lockup_master scan_lockup_$lockups]
        [$latch findITerm D] connect $net
        [$latch findITerm CLK] connect $clock_net
        set net [odb::dbNet_create $block scan_lockup_${lockups}_q]
        [$latch findITerm Q] connect $net
        $latch setLocation [$location xMin] [$location yMin]
        $latch setPlacementStatus PLACED
        incr lockups
      }
    }
    $sink disconnect
    $sink connect $net
  }
  puts "scan: $lockups lockup latches"
}

global_connect

# Slew and load repair, since the chains load every flop's output once more,
# then legal places for the new cells and the latches
estimate_parasitics -placement
repair_design -slew_margin $plan_slew_margin
detailed_placement
check_placement

# Placed timing and area
estimate_parasitics -placement
set report $out_dir/placed_timing.rpt
report_checks -path_delay max -group_path_count 20 -sort_by_slack -fields {slew capacitance fanout} -digits 1 > $report
report_checks -path_delay min -group_path_count 5 -digits 1 >> $report
report_wns -digits 1 >> $report
report_tns -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

set cell_area 0
set macro_area 0
set count 0
set taps 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[string match TAPCELL* [$master getName]]} {
    incr taps
  } else {
    incr count
  }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / double($dbu) / $dbu}]
set summary [open $out_dir/placed_summary.rpt w]
puts $summary "cells $count"
puts $summary "taps $taps"
puts $summary [format "cell_area_um2 %.1f" $cell_area]
puts $summary [format "macro_area_um2 %.1f" $macro_area]
puts $summary [format "core_area_um2 %.1f" $core_area]
puts $summary [format "utilization %.3f" [expr {($cell_area + $macro_area) / $core_area}]]
puts $summary [format "wns_ps %.1f" [sta::worst_slack -max]]
puts $summary [format "tns_ps %.1f" [sta::total_negative_slack -max]]
close $summary

write_db $::env(FLOW_OUT)
write_def $out_dir/placed.def
write_verilog $out_dir/placed.v
