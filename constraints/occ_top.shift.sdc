# occ_top, scan shift mode (ps, fF)

# clocks
# The tester drives one scan clock into both clock ports, so clk and reg_clk are timed together here.
# Chains that change clock pass a lockup latch, and its hold check needs the two trees timed as one.
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name reg_clk -period 10000 [get_ports reg_clk]
set_clock_uncertainty -setup 36 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
set_clock_uncertainty -setup 36 [get_clocks reg_clk]
set_clock_uncertainty -hold 8 [get_clocks reg_clk]

# test pins
# The tester holds both high for the whole shift: every flop takes its scan input, every clock gate
# is open and both reset synchronizers are bypassed.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# reserved grant bits
# The scheduler ties the reserved grant bits [63:43] low and its timing view has no arc to those
# pins, so the grant port's registers behind them would have no arrival without this.
set reserved_bits {}
for {set bit 43} {$bit < 64} {incr bit} {
    lappend reserved_bits u_sched/grant_data\[$bit\]
}
set_case_analysis 0 [get_pins $reserved_bits]

# variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# drivers and loads
# OCC_TIMING_VIEWS=1 drops the clock drivers while timing views are written, since the model writer
# would add them to every arc.
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
if {![info exists ::env(OCC_TIMING_VIEWS)] || !$::env(OCC_TIMING_VIEWS)} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports {clk reg_clk}]
}
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set clk_edge [at_mean_arrival clk]
set reg_clk_edge [at_mean_arrival reg_clk]

# clk: parser, grant, host and scan pins
set clk_inputs [get_ports {hdr_valid hdr_data* grant_credit hqm_valid hqm_data* scan_in*}]
set clk_outputs [get_ports {hdr_ready grant_valid grant_data* hqm_ready scan_out*}]
set_input_delay {*}$clk_edge -max 3000 $clk_inputs
set_input_delay {*}$clk_edge -min 0 $clk_inputs
set_output_delay {*}$clk_edge -max 3000 $clk_outputs
set_output_delay {*}$clk_edge -min 0 $clk_outputs

# clk: reset
# With the synchronizer bypassed, rst_n reaches the reset fan-out registers within the cycle, and the
# tester moves it with the scan clock.
set_input_delay {*}$clk_edge -max 3000 [get_ports rst_n]
set_input_delay {*}$clk_edge -min 0 [get_ports rst_n]

# reg_clk: register port and reset
set reg_inputs [get_ports {reg_req reg_write reg_addr* reg_wdata* reg_rst_n}]
set reg_outputs [get_ports {reg_ack reg_rdata*}]
set_input_delay {*}$reg_clk_edge -max 3000 $reg_inputs
set_input_delay {*}$reg_clk_edge -min 0 $reg_inputs
set_output_delay {*}$reg_clk_edge -max 3000 $reg_outputs
set_output_delay {*}$reg_clk_edge -min 0 $reg_outputs
