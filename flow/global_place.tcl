# Port buffers and timing-driven global placement

source $::env(FLOW_DIR)/open.tcl

buffer_ports -inputs -outputs

# Grant registers at their pins
# The placer pulls the grant_valid register toward the grant counter in the
# south strip. Every grant register is held beside the port that it drives
# through buffers and inverters while the rest is placed, because the
# pin-move revision reaches the moved pins by wire alone.
proc driven_port {inst depth} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isOutputSignal] || $net eq "NULL"} {
      continue
    }
    foreach bterm [$net getBTerms] {
      return $bterm
    }
    if {$depth == 0} {
      continue
    }
    foreach load [$net getITerms] {
      set next [$load getInst]
      if {[$load isInputSignal] && [regexp {^(BUF|INV)x} [[$next getMaster] getName]]} {
        set bterm [driven_port $next [expr {$depth - 1}]]
        if {$bterm ne ""} {
          return $bterm
        }
      }
    }
  }
  return ""
}

set held {}
if {$::env(FLOW_LEVEL) eq "occ_top"} {
  set core [$block getCoreArea]
  set inset [expr {round(3.0 * $dbu)}]
  foreach inst [$block getInsts] {
    if {![string match u_grant_port.* [$inst getName]] || ![[$inst getMaster] isSequential]} {
      continue
    }
    set bterm [driven_port $inst 3]
    if {$bterm eq ""} {
      continue
    }
    set pin [$bterm getBBox]
    set width [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    set x [expr {min(max([$pin xCenter], [$core xMin] + $inset), [$core xMax] - $inset - $width)}]
    set y [expr {min(max([$pin yCenter], [$core yMin] + $inset), [$core yMax] - $inset - $height)}]
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    lappend held $inst
  }
  puts "grant registers held at their pins: [llength $held]"
}

# Placement regions
# A level's settings may keep a group of registers inside a box
# (plan_regions), so that the logic that reads them all stays short.
if {[info exists plan_regions]} {
  foreach entry $plan_regions {
    lassign $entry name pattern box
    set region [odb::dbRegion_create $block $name]
    lassign [lmap value $box {expr {round($value * $dbu)}}] x0 y0 x1 y1
    odb::dbBox_create $region $x0 $y0 $x1 $y1
    set members 0
    foreach inst [$block getInsts] {
      if {[string match $pattern [$inst getName]]} {
        $region addInst $inst
        incr members
      }
    }
    if {$members == 0} {
      error "global_place: region $name holds no cell of $pattern"
    }
    puts "region $name: $members cells in $box"
  }
}

global_placement -timing_driven -density $plan_density

foreach inst $held {
  $inst setPlacementStatus PLACED
}

estimate_parasitics -placement
report_wns
report_tns
write_db $::env(FLOW_OUT)
