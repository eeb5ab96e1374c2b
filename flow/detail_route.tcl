# Detailed route on the global route's guides

set ::clock_tree_built 1
source $::env(FLOW_DIR)/open_corners.tcl
set out_dir [file dirname $::env(FLOW_OUT)]

# Signals stay on M2 to M6, and M1 carries only the way into a cell's pin.
detailed_route -bottom_routing_layer M2 -top_routing_layer M6 \
  -output_drc $out_dir/route_drc.rpt -verbose 1
write_db $::env(FLOW_OUT)
