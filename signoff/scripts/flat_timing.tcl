# Worst setup and hold of the flat design in one mode and corner

source [file join [file dirname [info script]] flat_design.tcl]

set results [open $::env(FLAT_RESULTS) w]
foreach {check side} {setup max hold min} {
  set slack [sta::time_sta_ui [sta::worst_slack_cmd $side]]
  puts $results "$check [format %.2f $slack]"
}
close $results

report_checks -path_delay max -group_path_count 10 -digits 2 > $::env(FLAT_PATHS)
report_checks -path_delay min -group_path_count 10 -digits 2 >> $::env(FLAT_PATHS)
report_check_types -max_slew -max_capacitance -violators >> $::env(FLAT_PATHS)
