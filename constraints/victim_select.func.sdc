source /opt/signoff/sdc.tcl

# clocks
create_clock -name clk -period 851 [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# functional mode holds scan_en low
set_case_analysis 0 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# port budgets count from the mean clock arrival at the registers
set main_clock [at_mean_arrival clk]

# the top's side of every boundary path takes 500 ps, wire included
set_input_delay {*}$main_clock -max 500 [all_inputs -no_clocks]
set_input_delay {*}$main_clock -min 0 [all_inputs -no_clocks]
set_output_delay {*}$main_clock -max 500 [all_outputs]
set_output_delay {*}$main_clock -min 0 [all_outputs]
