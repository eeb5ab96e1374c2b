# occ_bank, scan shift mode (ps, fF)

# clock
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 36 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# test pins
# The tester holds scan_en high for the whole shift: every flop takes its scan input and every clock
# gate is open.
set_case_analysis 1 [get_ports scan_en]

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

# every port
set_input_delay {*}$clk_edge -max 3000 [all_inputs -no_clocks]
set_input_delay {*}$clk_edge -min 0 [all_inputs -no_clocks]
set_output_delay {*}$clk_edge -max 3000 [all_outputs]
set_output_delay {*}$clk_edge -min 0 [all_outputs]
