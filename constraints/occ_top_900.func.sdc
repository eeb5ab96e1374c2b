# occ_top, 900 MHz grade of the silence-timer revision, with the pin-move revision's pins, functional
# mode (ps, fF). The neighbours keep their share of the period: parser input 48%, hdr_ready 40%,
# grant outputs 50%, grant_credit 40%, host queue manager 45%, each rounded up to the next ps.

# clocks
create_clock -name clk -period 1111 [get_ports clk]
create_clock -name reg_clk -period 4000 [get_ports reg_clk]
set_clock_uncertainty -setup 36 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
set_clock_uncertainty -setup 36 [get_clocks reg_clk]
set_clock_uncertainty -hold 8 [get_clocks reg_clk]

# test pins
# Both are tied low in functional use, so the scan enables and the reset bypass are held off here.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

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

# clk: parser intake, west edge
# The header inputs arrive at 48% of the period (534 ps), hdr_ready leaves 40% (445 ps).
set hdr_inputs [get_ports {hdr_valid hdr_data*}]
set_input_delay {*}$clk_edge -max 534 $hdr_inputs
set_input_delay {*}$clk_edge -min 0 $hdr_inputs
set_output_delay {*}$clk_edge -max 445 [get_ports hdr_ready]
set_output_delay {*}$clk_edge -min 0 [get_ports hdr_ready]

# clk: grant credit link, east edge
# The grant outputs take 50% of the period (556 ps), grant_credit arrives at 40% (445 ps).
set grant_outputs [get_ports {grant_valid grant_data*}]
set_output_delay {*}$clk_edge -max 556 $grant_outputs
set_output_delay {*}$clk_edge -min 0 $grant_outputs
set_input_delay {*}$clk_edge -max 445 [get_ports grant_credit]
set_input_delay {*}$clk_edge -min 0 [get_ports grant_credit]

# clk: host queue manager, south edge, 45% of the period (500 ps) each way
set hqm_inputs [get_ports {hqm_valid hqm_data*}]
set_input_delay {*}$clk_edge -max 500 $hqm_inputs
set_input_delay {*}$clk_edge -min 0 $hqm_inputs
set_output_delay {*}$clk_edge -max 500 [get_ports hqm_ready]
set_output_delay {*}$clk_edge -min 0 [get_ports hqm_ready]

# clk: scan pins
# scan_en is held low, so the scan pins carry nothing in this mode. They are placed in clk so that
# no port is left without a clock, and their paths are cut; the shift mode times them.
set scan_inputs [get_ports scan_in*]
set scan_outputs [get_ports scan_out*]
set_input_delay {*}$clk_edge -max 500 $scan_inputs
set_input_delay {*}$clk_edge -min 0 $scan_inputs
set_output_delay {*}$clk_edge -max 500 $scan_outputs
set_output_delay {*}$clk_edge -min 0 $scan_outputs
set_false_path -from $scan_inputs
set_false_path -to $scan_outputs

# reg_clk: register port, south edge
set reg_inputs [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set reg_outputs [get_ports {reg_ack reg_rdata*}]
set_input_delay {*}$reg_clk_edge -max 1800 $reg_inputs
set_input_delay {*}$reg_clk_edge -min 0 $reg_inputs
set_output_delay {*}$reg_clk_edge -max 1800 $reg_outputs
set_output_delay {*}$reg_clk_edge -min 0 $reg_outputs

# resets
# rst_n and reg_rst_n are asserted asynchronously and each passes a two-flop synchronizer, so they
# have no input delay. The bound keeps the wire to the first stage within one clk period (1111 ps), and hold
# is not checked because the synchronizer takes any arrival.
set resets [get_ports {rst_n reg_rst_n}]
set_max_delay 1111 -ignore_clock_latency -from $resets
set_false_path -hold -from $resets

# clk and reg_clk crossings
# Every path between the clocks belongs to the register port: the request, the acknowledge and the
# clk reset cross as levels through two-flop synchronizers, and the held access and read data are
# taken only once the level has passed. One clk period is less than the two edges a level spends in
# a synchronizer, so the held bits settle before they are used. Hold is not checked across, because
# the synchronizers take any arrival and the held bits do not change while they are read.
set_max_delay 1111 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
set_max_delay 1111 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
