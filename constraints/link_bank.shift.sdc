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
# with one corner loaded, as in sign-off, the arrival is a number, because a
# register outside the block shares none of the block's clock tree and earns
# no reconvergence credit, and where the layout's repair loads every corner at
# once, only a reference register's clock pin is right at each corner
if {[info exists ::all_corners_loaded] && $::all_corners_loaded} {
  set main_clock [at_mean_arrival clk]
  set main_arrival 0
} else {
  set main_clock {-clock clk}
  set main_arrival [mean_clock_arrival clk]
}

# functional ports keep their boundary budgets
set_input_delay {*}$main_clock -max [expr {500 + $main_arrival}] [all_inputs -no_clocks]
set_input_delay {*}$main_clock -min [expr {0 + $main_arrival}] [all_inputs -no_clocks]
set_output_delay {*}$main_clock -max [expr {500 - $main_arrival}] [all_outputs]
set_output_delay {*}$main_clock -min [expr {0 - $main_arrival}] [all_outputs]

# scan chains run straight to the top's scan ports, so these replace the
# boundary budget with the tester's 2 ns plus the top's wiring
set scan_inputs [get_ports {scan_en scan_in*}]
set scan_outputs [get_ports {scan_out*}]
set_input_delay {*}$main_clock -max [expr {2500 + $main_arrival}] $scan_inputs
set_input_delay {*}$main_clock -min [expr {0 + $main_arrival}] $scan_inputs
set_output_delay {*}$main_clock -max [expr {2500 - $main_arrival}] $scan_outputs
set_output_delay {*}$main_clock -min [expr {0 - $main_arrival}] $scan_outputs
