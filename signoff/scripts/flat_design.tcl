# Flat design of the top with every partition, one corner a session

set_thread_count $::env(FLAT_THREADS)

foreach lib $::env(FLAT_LIBS) {
  read_liberty $lib
}
foreach netlist $::env(FLAT_NETLISTS) {
  read_verilog $netlist
}
link_design $::env(FLAT_TOP)

# Parasitics
if {$::env(FLAT_TOP_SPEF) ne ""} {
  read_spef $::env(FLAT_TOP_SPEF)
}
foreach {instance spef} $::env(FLAT_PARTITION_SPEFS) {
  read_spef -path $instance $spef
}

# Constraints
# Port budgets follow the mean clock arrival once the tree is built, so the
# helper that the SDC sources is told so before it is read.
if {$::env(FLAT_PROPAGATED)} {
  set ::clock_tree_built 1
}
read_sdc $::env(FLAT_SDC)
if {$::env(FLAT_PROPAGATED)} {
  set_propagated_clock [all_clocks]
}

# The memories sit inside the partitions, whose SDCs derate their single
# typical view; the top's SDC never sees them, so the same derates go here.
set memories [get_lib_cells -quiet */fakeregfile_128x64]
if {[llength $memories]} {
  set_timing_derate -early -cell_delay 0.90 $memories
  set_timing_derate -late -cell_delay 1.10 $memories
  set_timing_derate -early -cell_check 1.10 $memories
  set_timing_derate -late -cell_check 1.10 $memories
}
