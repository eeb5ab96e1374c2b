# Abstract and timing view of a placed partition for the top

# The constraints leave the clock port without a driving cell when
# OCC_TIMING_VIEWS is set, since the model writer would add it to every arc.
set ::env(OCC_TIMING_VIEWS) 1
source $::env(FLOW_DIR)/open.tcl

estimate_parasitics -placement
write_abstract_lef -bloat_occupied_layers $::env(FLOW_OUT)
write_timing_model -library_name $::env(FLOW_LEVEL) [file rootname $::env(FLOW_OUT)].lib
