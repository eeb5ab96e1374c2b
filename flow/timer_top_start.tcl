# Pin-move top written out as DEF and guides, with its partitions' pins

read_db $::env(FLOW_DB)
set block [ord::get_db_block]
set out_dir [file dirname $::env(FLOW_OUT)]

write_guides $out_dir/start.guide

# Pin shapes of the partitions as the pin-move top read them
set handle [open $out_dir/start_pins.tcl w]
puts $handle "set start_pins \[dict create\]"
foreach master [lsort -unique [lmap inst [$block getInsts] {
    expr {[[$inst getMaster] isBlock] ? [$inst getMaster] : ""}}]] {
  if {$master eq ""} {
    continue
  }
  foreach mterm [$master getMTerms] {
    set shapes {}
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    puts $handle [list dict set start_pins [$master getName]/[$mterm getName] [lsort $shapes]]
  }
}
close $handle

write_def $::env(FLOW_OUT)
