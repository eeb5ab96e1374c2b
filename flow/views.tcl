# Abstract and timing view of a routed partition for the top, one corner a session

# Loaded together, the corners would give every view the slow corner's
# clock to output, which hides hold misses at the top.
set corner $::env(FLOW_CORNERS)
if {[llength $corner] != 1} {
  error "views: one corner a session, not $corner"
}

# The constraints leave the clock port without a driving cell when
# OCC_TIMING_VIEWS is set, since the model writer would add it to every arc.
set ::env(OCC_TIMING_VIEWS) 1
set ::clock_tree_built 1
set ::stage_parasitics [list extract_parasitics -ext_model_file $::env(FLOW_PLATFORM)/rcx_patterns.rules -for_timing]
source $::env(FLOW_DIR)/open_corners.tcl

{*}$::stage_parasitics
write_timing_model -library_name $::env(FLOW_LEVEL)_$corner -cell_name $::env(FLOW_LEVEL) $::env(FLOW_OUT)
if {[info exists ::env(FLOW_ABSTRACT)]} {
  write_abstract_lef -bloat_occupied_layers $::env(FLOW_ABSTRACT)
}
