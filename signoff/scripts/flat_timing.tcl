# Worst setup and hold of the flat design in one mode and corner

source [file join [file dirname [info script]] flat_design.tcl]

set results [open $::env(FLAT_RESULTS) w]
foreach {check side} {setup max hold min} {
  set slack [sta::time_sta_ui [sta::worst_slack_cmd $side]]
  puts $results "$check [format %.2f $slack]"
}

# Nets that drive a load but got no parasitics, as from a file that names
# them otherwise; unread outputs and tie cells, which carry no timing, are
# left out.
set unannotated [file rootname $::env(FLAT_RESULTS)]_unannotated.txt
report_parasitic_annotation -report_unannotated > $unannotated.all
set missing 0
set listing [open $unannotated.all]
set loaded [open $unannotated w]
foreach line [split [read $listing] "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} {
    continue
  }
  set pattern [string map {[ \\[ ] \\]} $name]
  set driver [get_pins -quiet $pattern]
  if {$driver eq ""} {
    set driver [get_ports -quiet $pattern]
  }
  if {[get_property -quiet $driver direction] ne "input"
      && [string match TIE* [get_property -quiet [get_property -quiet $driver instance] ref_name]]} {
    continue
  }
  set net [get_nets -quiet -of_objects $driver]
  if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
      + [llength [get_ports -quiet -of_objects $net -filter "direction == output"]] > 0} {
    puts $loaded "$name\t[get_full_name $net]"
    incr missing
  }
}
close $listing
close $loaded
file delete $unannotated.all
puts $results "unannotated $missing"
close $results

report_checks -path_delay max -group_path_count 10 -digits 2 > $::env(FLAT_PATHS)
report_checks -path_delay min -group_path_count 10 -digits 2 >> $::env(FLAT_PATHS)
report_check_types -max_slew -max_capacitance -violators >> $::env(FLAT_PATHS)
