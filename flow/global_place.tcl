# Port buffers and timing-driven global placement

source $::env(FLOW_DIR)/open.tcl

buffer_ports -inputs -outputs

global_placement -timing_driven -density $plan_density

estimate_parasitics -placement
report_wns
report_tns
write_db $::env(FLOW_OUT)
