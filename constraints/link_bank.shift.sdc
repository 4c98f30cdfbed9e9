source /opt/signoff/sdc.tcl

# clocks
# the tester shifts at 10 ns
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# the register file macro has a typical view only, so it is derated by 10%
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_128x64]

# shift mode holds scan_en high
set_case_analysis 1 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# port budgets count from the mean clock arrival at the registers
set main_clock [at_mean_arrival clk]

# functional ports keep their boundary budgets
set_input_delay {*}$main_clock -max 500 [all_inputs -no_clocks]
set_input_delay {*}$main_clock -min 0 [all_inputs -no_clocks]
set_output_delay {*}$main_clock -max 500 [all_outputs]
set_output_delay {*}$main_clock -min 0 [all_outputs]

# scan chains run straight to the top's scan ports, so these replace the
# boundary budget with the tester's 2 ns plus the top's wiring
set scan_inputs [get_ports {scan_en scan_in*}]
set scan_outputs [get_ports {scan_out*}]
set_input_delay {*}$main_clock -max 2500 $scan_inputs
set_input_delay {*}$main_clock -min 0 $scan_inputs
set_output_delay {*}$main_clock -max 2500 $scan_outputs
set_output_delay {*}$main_clock -min 0 $scan_outputs
