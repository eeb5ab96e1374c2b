# Failing setup endpoints of one level, or of the flat design, at one corner
#
# The design comes from the flat timing check's loader (FLAT_* variables);
# GAP_OUT gets one line an endpoint under GAP_SLACK_MAX ps (0, the failing
# ones, unless set): slack in ps, start, end, and whether start and end are
# ports, registers or memory pins.

source $::env(GAP_LOADER)

proc pin_kind {pin} {
  if {[get_ports -quiet [get_full_name $pin]] ne ""} {
    return port
  }
  set cell [get_property [get_property $pin instance] ref_name]
  if {[string match fakeregfile* $cell]} {
    return memory
  }
  return register
}

set out [open $::env(GAP_OUT) w]
set count 0
foreach path [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 \
                -slack_max [expr {[info exists ::env(GAP_SLACK_MAX)] ? $::env(GAP_SLACK_MAX) : 0}] -sort_by_slack] {
  set start [get_property $path startpoint]
  set end [get_property $path endpoint]
  set slack [get_property $path slack]
  # A port's object has no instance, so the kind is read before the name.
  set start_name [get_full_name $start]
  set end_name [get_full_name $end]
  set start_kind [expr {[get_ports -quiet $start_name] ne "" ? "port" : [pin_kind $start]}]
  set end_kind [expr {[get_ports -quiet $end_name] ne "" ? "port" : [pin_kind $end]}]
  puts $out [format "%.1f %s %s %s %s" $slack $start_kind $start_name $end_kind $end_name]
  incr count
}
close $out
puts "gap: $count endpoints under [expr {[info exists ::env(GAP_SLACK_MAX)] ? $::env(GAP_SLACK_MAX) : 0}] ps"
puts "gap: worst setup [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ps"
report_checks -path_delay max -group_path_count 5 -digits 1 > $::env(GAP_OUT).paths
