# Power grid

source $::env(FLOW_DIR)/open.tcl

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails and straps
if {$plan_supply_pin_layer ne ""} {
  define_pdn_grid -name core -voltage_domains CORE -pins $plan_supply_pin_layer
} else {
  define_pdn_grid -name core -voltage_domains CORE
}
foreach layer $plan_rail_layers {
  add_pdn_stripe -grid core -layer $layer -width 0.018 -followpins
}
set layers $plan_rail_layers
foreach strap $plan_straps {
  lassign $strap layer width spacing pitch offset
  add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset
  lappend layers $layer
}

# The sign-off deck wants wider spacing between cuts above M6 than the grid
# generator leaves by default.
set cut_pitch [dict create M6 {0.078 0.078} M8 {0.114 0.114}]
foreach lower [lrange $layers 0 end-1] upper [lrange $layers 1 end] {
  if {[dict exists $cut_pitch $lower]} {
    add_pdn_connect -grid core -layers [list $lower $upper] -cut_pitch [dict get $cut_pitch $lower]
  } else {
    add_pdn_connect -grid core -layers [list $lower $upper]
  }
}

# Macros join the straps that cross them
set macro_masters {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] && [lsearch $macro_masters [$master getName]] < 0} {
    lappend macro_masters [$master getName]
  }
}
foreach master $macro_masters {
  define_pdn_grid -name macro_$master -voltage_domains CORE -macro -cells $master \
    -halo [list $plan_halo $plan_halo $plan_halo $plan_halo]
  if {$master eq "fakeregfile_128x64"} {
    add_pdn_connect -grid macro_$master -layers {M4 M5}
  } else {
    add_pdn_connect -grid macro_$master -layers {M6 M7} -cut_pitch [dict get $cut_pitch M6]
  }
}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS
write_db $::env(FLOW_OUT)
