# Synthesis of one level, driven by the variables that tools/tools.mk exports

proc env_list {name} {
  if {[info exists ::env($name)]} {
    return [string trim $::env($name)]
  }
  return {}
}

set top $::env(SYNTH_TOP)
set out_dir $::env(SYNTH_OUT)
file mkdir $out_dir

set_thread_count [expr {[env_list SYNTH_THREADS] eq "" ? 4 : $::env(SYNTH_THREADS)}]

# Libraries
foreach lib [env_list SYNTH_LIBS] {
  read_liberty $lib
}
set_dont_use [env_list SYNTH_DONT_USE]

# Sources
set sources {}
set includes {}
set file_list [open $::env(SYNTH_FILELIST)]
foreach line [split [read $file_list] "\n"] {
  set line [string trim [regsub {//.*$|#.*$} $line {}]]
  if {$line eq ""} {
    continue
  }
  if {[regexp {^\+incdir\+(.*)$} $line -> dir]} {
    lappend includes [string trimright $dir +]
  } else {
    lappend sources $line
  }
}
close $file_list

set read_options [list -top $top]
foreach dir $includes {
  lappend read_options -include $dir
}
foreach box [env_list SYNTH_BLACKBOXES] {
  lappend read_options -blackbox $box
}

# Registers stay as written so that the later checks can pair them by name.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_macros
set_tie_cells -per_port

read_rtl {*}$read_options {*}$sources
link_design $top

# Reset bypass cells stay as instantiated, so that test_mode alone blocks
# the reset pin's path to the fan-out registers in functional mode.
set bypass_cells [get_cells -hierarchical *_bypass.u_select]
if {[llength $bypass_cells] > 0} {
  set_dont_touch $bypass_cells
}

# Constraints may source helpers from SYNTH_SDC_DIR.
if {[env_list SYNTH_SDC] ne ""} {
  if {[env_list SYNTH_SDC_DIR] ne ""} {
    read_sdc -read_dir $::env(SYNTH_SDC_DIR) $::env(SYNTH_SDC)
  } else {
    read_sdc $::env(SYNTH_SDC)
  }
}

synthesize -effort [expr {[env_list SYNTH_EFFORT] eq "" ? "medium" : $::env(SYNTH_EFFORT)}]

# Results
write_netlist $out_dir/synth.v
report_cell_usage > $out_dir/synth_cells.rpt
report_design_area > $out_dir/synth_area.rpt
report_results > $out_dir/synth_results.rpt
report_checks -path_count 20 -group_path_count 5 > $out_dir/synth_paths.rpt
