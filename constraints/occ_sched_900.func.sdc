# occ_sched, 900 MHz grade of the silence-timer revision, functional mode (ps, fF)
# As the 833 MHz SDC but for the period: the partition budgets (Basella-OCC constraints, Partition
# budgets) keep their sender, link and skew shares in ps, so the output delay is the period less the
# uncertainty and the sender's 200 ps, 1111 - 36 - 200 = 875 ps, and the inputs keep 320 and 480 ps.

# clock
create_clock -name clk -period 1111 [get_ports clk]
set_clock_uncertainty -setup 36 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# test pins
# scan_en is tied low at the top in functional use.
set_case_analysis 0 [get_ports scan_en]

# variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# The memory has only a typical view, so it takes 10% each way, on its setup and hold times too.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -early -cell_check 1.10 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late -cell_check 1.10 [get_lib_cells */fakeregfile_128x64]

# drivers and loads
# OCC_TIMING_VIEWS=1 drops the clock driver while timing views are written, since the model writer
# would add it to every arc.
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
if {![info exists ::env(OCC_TIMING_VIEWS)] || !$::env(OCC_TIMING_VIEWS)} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports clk]
}
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set clk_edge [at_mean_arrival clk]

# outputs: grant, grant updates, revoke and lift, register answers, status
set_output_delay {*}$clk_edge -max 875 [all_outputs]
set_output_delay {*}$clk_edge -min 0 [all_outputs]

# inputs from the banks: heads and events
# They leave bank registers and cross one channel, and the slots rank them within the same cycle, so
# the scheduler keeps most of the cycle.
set bank_inputs [get_ports bank*]
set_input_delay {*}$clk_edge -max 320 $bank_inputs
set_input_delay {*}$clk_edge -min 0 $bank_inputs

# inputs from the top: degree, per-sender counts, credit, register reads, configuration
# The cfg_* inputs come from clk registers of the top that can be written at any time, so they are
# ordinary one-cycle inputs like the rest.
set top_inputs [get_ports {degree* in_* credit_in sr_req sr_sel* sr_sender* cfg_*}]
set_input_delay {*}$clk_edge -max 480 $top_inputs
set_input_delay {*}$clk_edge -min 0 $top_inputs

# reset
# rst leaves the top's fan-out register beside the pin edge, one ordinary cycle before every
# register of the scheduler takes it.
set_input_delay {*}$clk_edge -max 320 [get_ports rst]
set_input_delay {*}$clk_edge -min 0 [get_ports rst]

# scan
# The chains are joined port to port at the top, and these pins are timed in both modes so that
# the timing views carry them.
set_input_delay {*}$clk_edge -max 480 [get_ports scan_in*]
set_input_delay {*}$clk_edge -min 0 [get_ports scan_in*]
