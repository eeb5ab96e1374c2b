# Placed-design gate: constraints that match nothing, unconstrained
# endpoints, illegal macros and unconnected supplies each fail the run

set_thread_count $::env(FLOW_THREADS)

set failures 0
proc fail {text} {
  global failures
  puts "FAIL $text"
  incr failures
}

foreach lib $::env(FLOW_LIBS) {
  read_liberty $lib
}
read_db $::env(FLOW_DB)

# SDC, with every warning it raises captured
sta::redirect_string_begin
read_sdc $::env(FLOW_SDC)
set sdc_text [sta::redirect_string_end]
set sdc_warnings 0
foreach line [split $sdc_text "\n"] {
  if {[string match -nocase "*warning*" $line] || [string match -nocase "*error*" $line]} {
    fail "sdc: $line"
    incr sdc_warnings
  }
}
if {$sdc_warnings == 0} {
  puts "PASS sdc: every constraint of $::env(FLOW_SDC) matches an object"
}

# endpoints and clocks
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
set setup_text [string trim [sta::redirect_string_end]]
if {$setup_text ne ""} {
  foreach line [lrange [split $setup_text "\n"] 0 19] {
    puts "  $line"
  }
  fail "check_setup reports unconstrained endpoints, unclocked registers or loops"
} else {
  puts "PASS check_setup: no unconstrained endpoint, unclocked register or loop"
}

# macros inside the core, on the grid, placed and apart
set block [ord::get_db_block]
set core [$block getCoreArea]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set macro_faults 0
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {![$inst isPlaced]} {
    fail "macro $name is not placed"
    incr macro_faults
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro $name lies outside the core"
    incr macro_faults
  }
  lassign [$inst getOrigin] x y
  if {$grid > 0 && ($x % $grid != 0 || $y % $grid != 0)} {
    fail "macro $name is off the manufacturing grid"
    incr macro_faults
  }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  set a [[lindex $macros $i] getBBox]
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set b [[lindex $macros $j] getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      fail "macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
      incr macro_faults
    }
  }
}
if {$macro_faults == 0} {
  puts "PASS macros: [llength $macros] placed inside the core, on the grid and apart"
}

# supplies
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ne "POWER" && $type ne "GROUND"} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      incr open_supplies
      if {$open_supplies <= 10} {
        fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
      }
    }
  }
}
if {$open_supplies > 10} {
  fail "[expr {$open_supplies - 10}] more supply pins are not on a supply net"
}
if {$open_supplies == 0} {
  puts "PASS supplies: every supply pin is on a net of its kind"
}

puts "$failures failed"
if {$failures > 0} {
  exit 1
}
