# Outline, macros, blockages, pins and taps

set_thread_count $::env(FLOW_THREADS)

foreach lef $::env(FLOW_LEFS) {
  read_lef $lef
}
foreach lib $::env(FLOW_LIBS) {
  read_liberty $lib
}
read_verilog $::env(FLOW_NETLIST)
link_design $::env(FLOW_LEVEL)
read_sdc $::env(FLOW_SDC)
source $::env(FLOW_PLAN)

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]

# Outline
initialize_floorplan -die_area $plan_die -core_area $plan_core -site asap7sc7p5t
source $::env(FLOW_PLATFORM)/openRoad/make_tracks.tcl

# Macros
if {[info exists plan_partitions]} {
  foreach partition $plan_partitions {
    lassign $partition name master x y orient
    place_macro -macro_name $name -location [list $x $y] -orientation $orient
  }
} else {
  set memories {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend memories [$inst getName]
    }
  }
  set memories [lsort $memories]
  if {[llength $memories] != [llength $plan_macros]} {
    error "floorplan: [llength $memories] memories for [llength $plan_macros] places"
  }
  foreach name $memories place $plan_macros {
    lassign $place x y orient
    place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}

# Keep-outs for placement and the lower metals
foreach blockage $plan_blockages {
  lassign $blockage name box layers
  create_blockage -region $box
  lassign [lmap value $box {expr {round($value * $dbu)}}] x0 y0 x1 y1
  foreach layer $layers {
    odb::dbObstruction_create $block [$tech findLayer $layer] $x0 $y0 $x1 $y1
  }

  # Rows stop short of the keep-out, so that no tap or rail lands in it.
  # The margin keeps the rails of the rows beside it clear of the
  # obstruction, which would otherwise cut them off the grid.
  set margin [expr {round(0.5 * $dbu)}]
  set x0 [expr {$x0 - $margin}]
  set x1 [expr {$x1 + $margin}]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMax] <= $x0 || [$box xMin] >= $x1 || [$box yMax] < $y0 - $margin || [$box yMin] > $y1 + $margin} {
      continue
    }
    set site [$row getSite]
    set step [$site getWidth]
    lassign [$row getOrigin] origin_x origin_y
    set orient [$row getOrient]
    set row_name [$row getName]
    set row_end [$box xMax]
    odb::dbRow_destroy $row
    set left_sites [expr {($x0 - $origin_x) / $step}]
    if {$left_sites > 0} {
      odb::dbRow_create $block ${row_name}_west $site $origin_x $origin_y $orient HORIZONTAL $left_sites $step
    }
    set east_x [expr {$origin_x + (($x1 - $origin_x + $step - 1) / $step) * $step}]
    set right_sites [expr {($row_end - $east_x) / $step}]
    if {$right_sites > 0} {
      odb::dbRow_create $block ${row_name}_east $site $east_x $origin_y $orient HORIZONTAL $right_sites $step
    }
  }
}

# Pins
foreach pin $plan_pins {
  lassign $pin name layer x y
  place_pin -pin_name $name -layer $layer -location [list $x $y]
}

# Taps
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $plan_halo \
  -halo_width_y $plan_halo

report_design_area
write_db $::env(FLOW_OUT)
