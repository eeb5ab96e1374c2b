# Area, utilization and slack of a stage, one figure a line

proc stage_summary {path} {
  global block dbu
  set cell_area 0
  set macro_area 0
  set cells 0
  set taps 0
  set fillers 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } elseif {[string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]} {
      incr fillers
    } else {
      set cell_area [expr {$cell_area + $area}]
      if {[string match TAPCELL* [$master getName]]} {
        incr taps
      } else {
        incr cells
      }
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {[$core dx] * [$core dy] / double($dbu) / $dbu}]

  set summary [open $path w]
  puts $summary "cells $cells"
  puts $summary "taps $taps"
  puts $summary "fillers $fillers"
  puts $summary [format "cell_area_um2 %.1f" $cell_area]
  puts $summary [format "macro_area_um2 %.1f" $macro_area]
  puts $summary [format "core_area_um2 %.1f" $core_area]
  puts $summary [format "utilization %.3f" [expr {($cell_area + $macro_area) / $core_area}]]
  set scenes [lmap scene [sta::scenes] {$scene name}]
  foreach scene $scenes {
    if {$scene ne "fast"} {
      puts $summary [format "setup_wns_ps_%s %.1f" $scene [sta::worst_slack -scene $scene -max]]
      puts $summary [format "setup_tns_ps_%s %.1f" $scene [sta::total_negative_slack -scene $scene -max]]
    }
    puts $summary [format "hold_wns_ps_%s %.1f" $scene [sta::worst_slack -scene $scene -min]]
    puts $summary [format "hold_tns_ps_%s %.1f" $scene [sta::total_negative_slack -scene $scene -min]]
  }
  close $summary
}
