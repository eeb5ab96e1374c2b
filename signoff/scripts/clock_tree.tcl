# Clock arrival at every register and memory clock pin of the flat design

source [file join [file dirname [info script]] flat_design.tcl]

# The tree is measured without the variation derates, since the skew budget
# keeps its own share for variation.
unset_timing_derate

set sinks [open $::env(FLAT_RESULTS) w]
foreach clock [all_clocks] {
  set pins [dict create]
  foreach pin [all_registers -clock $clock -clock_pins] {
    dict set pins [get_full_name $pin] $pin
  }
  foreach memory [get_cells -hierarchical -filter "is_memory == 1 || ref_name == fakeregfile_128x64"] {
    foreach pin [get_pins -of_objects $memory -filter "is_clock == 1"] {
      if {[lsearch -exact [lmap c [get_property $pin clocks] {get_name $c}] [get_name $clock]] >= 0} {
        dict set pins [get_full_name $pin] $pin
      }
    }
  }
  dict for {name pin} $pins {
    puts $sinks "[get_name $clock]\t$name\t[get_property $pin arrival_min_rise]\t[get_property $pin arrival_max_rise]"
  }
}
close $sinks
