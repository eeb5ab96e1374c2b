# Replace every flip-flop by its scan twin, shift input left open for stitching

source $::env(FLOW_DIR)/open.tcl

set db [ord::get_db]
set enable [$block findNet $plan_scan_enable]
if {$enable eq "NULL"} {
  error "scan: no net $plan_scan_enable"
}

# The scan flops have one more input pin each, so the master can't simply
# be exchanged: each flop is rebuilt under its own name with the same nets.
set swapped 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} $master -> size flavour]} {
    continue
  }
  set scan_master [$db findMaster SDFHx${size}_ASAP7_75t_$flavour]
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan findITerm $pin] connect $net
    }
  }
  [$scan findITerm SE] connect $enable
  incr swapped
}

set left 0
foreach inst [$block getInsts] {
  if {[string match DFF* [[$inst getMaster] getName]]} {
    puts "scan: [$inst getName] ([[$inst getMaster] getName]) has no scan twin"
    incr left
  }
}
puts "scan: $swapped flops replaced, $left left"
if {$left > 0} {
  error "scan: flops without a scan twin"
}

global_connect
write_db $::env(FLOW_OUT)
