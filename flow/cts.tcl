# Clock tree, scan enable tree, setup and hold repair at both corners

source $::env(FLOW_DIR)/open_corners.tcl
source $::env(FLOW_DIR)/summary.tcl
set out_dir [file dirname $::env(FLOW_OUT)]

# The platform's clock wire value is that of the thin layers, while the
# tree is routed on M5 and up.
set_wire_rc -clock -layer M5

# Each memory gets a clock buffer of its own beside its clock pins, and the
# builder balances the tree through it like through a register's pin. Left
# on the clock net, the memories would get a macro tree of their own that
# lands well before the registers.
set memory_buffer [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L]
set memory_buffers 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set clock_pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [$iterm isInputSignal] && [[$iterm getMTerm] getSigType] eq "CLOCK"} {
      lappend clock_pins $iterm
    }
  }
  if {[llength $clock_pins] == 0} {
    continue
  }
  set clock_net [[lindex $clock_pins 0] getNet]
  set x 0
  set y 0
  foreach iterm $clock_pins {
    set x [expr {$x + [[$iterm getBBox] xCenter]}]
    set y [expr {$y + [[$iterm getBBox] yCenter]}]
  }
  set x [expr {$x / [llength $clock_pins]}]
  set y [expr {$y / [llength $clock_pins]}]

  # just outside the halo, on the pin side
  set box [$inst getBBox]
  set reach [expr {round(($plan_halo + 0.6) * $dbu)}]
  set x [expr {$x <= [$box xCenter] ? $x - $reach - [$memory_buffer getWidth] : $x + $reach}]

  regsub -all {[^A-Za-z0-9_]} [$inst getName] _ stem
  set buffer [odb::dbInst_create $block $memory_buffer memory_clock_buffer_$stem]
  set net [odb::dbNet_create $block memory_clock_$stem]
  [$buffer findITerm A] connect $clock_net
  [$buffer findITerm Y] connect $net
  foreach iterm $clock_pins {
    $iterm disconnect
    $iterm connect $net
  }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  incr memory_buffers
}
puts "cts: $memory_buffers memory clock buffers"

# Every output gets a buffer of its own that drives nothing but the port.
# The chain's last flop drives a scan output together with its functional
# loads, and repair may hang more logic on a port's net, so the port nets are
# kept from the repair.
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "OUTPUT" || $net eq "NULL"} {
    continue
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [[$iterm getInst] getMaster]
    }
  }
  if {$driver eq "" || ![string match BUF* [$driver getName]] || [llength [$net getITerms]] > 1} {
    set buffer [insert_buffer -load_pins [get_ports [$bterm getName]] -buffer_cell BUFx2_ASAP7_75t_R \
      -buffer_name port_buffer -net_name port_net]
    set net [$bterm getNet]
  }
  $net setDoNotTouch 1
}
detailed_placement

estimate_parasitics -placement
clock_tree_synthesis -buf_list {BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4f_ASAP7_75t_L} \
  -root_buf BUFx16f_ASAP7_75t_L -max_skew 25

# Late clocks
# Where the level's settings ask for it (plan_clock_delays), the named flops
# take their clock through one more buffer on each of their leaves, so that
# they capture later. The buffer drives only those flops.
if {[info exists plan_clock_delays]} {
  foreach entry $plan_clock_delays {
    lassign $entry name pattern master
    set leaves [dict create]
    foreach pin [get_pins $pattern/CLK] {
      dict lappend leaves [get_full_name [get_nets -of_objects $pin]] $pin
    }
    if {[dict size $leaves] == 0} {
      error "cts: clock delay $name finds no flop of $pattern"
    }
    set flops 0
    dict for {leaf pins} $leaves {
      insert_buffer -load_pins $pins -buffer_cell $master -buffer_name ${name}_buffer -net_name ${name}_clock
      set flop [$block findInst [get_full_name [get_cells -of_objects [lindex $pins 0]]]]
      [[$flop findITerm CLK] getNet] setSigType CLOCK
      incr flops [llength $pins]
    }
    puts "cts: clock delay $name, $flops flops behind [dict size $leaves] buffers"
  }
  detailed_placement
}

# Port budgets follow the tree from here on.
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement
report_clock_skew -digits 1
report_clock_latency -digits 1
stage_summary $out_dir/cts_tree.rpt

# The functional constraints hold scan_en by case analysis, which keeps the
# repair away from it unless asked, and it loads every flop.
repair_design -case_ports -slew_margin $plan_slew_margin
set setup_margin [expr {[info exists plan_setup_margin] ? $plan_setup_margin : 0}]
set remap [expr {[info exists plan_remap] && $plan_remap ? {} : {-skip_remap}}]

# Remap can put logic on an input port ahead of its buffer, and sign-off
# wants a buffer between every port and its logic, so where the level's
# settings ask for it (plan_hold_port_buffers) the ports' buffers are held
# through this repair.
set hold [expr {[info exists plan_hold_port_buffers] && $plan_hold_port_buffers}]
set port_buffers [expr {$hold ? [get_cells -quiet input*] : {}}]
if {[llength $port_buffers] > 0} {
  set_dont_touch $port_buffers
}
repair_timing -setup -setup_margin $setup_margin {*}$remap
if {[llength $port_buffers] > 0} {
  unset_dont_touch $port_buffers
}
repair_slew
repair_timing -hold -hold_margin 6
detailed_placement
check_placement
global_connect

estimate_parasitics -placement
report_clock_skew -digits 1
report_clock_latency -digits 1
stage_summary $out_dir/cts_summary.rpt
report_checks -path_delay max -group_path_count 20 -sort_by_slack -digits 1 > $out_dir/cts_timing.rpt
report_checks -path_delay min -group_path_count 20 -sort_by_slack -digits 1 >> $out_dir/cts_timing.rpt
write_db $::env(FLOW_OUT)
