source /opt/signoff/sdc.tcl

# clocks
# both clocks shift at 10 ns from the tester, in phase
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name aclk -period 10000 [get_ports aclk]

set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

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
  set axi_clock [at_mean_arrival aclk]
  set main_arrival 0
  set axi_arrival 0
} else {
  set main_clock {-clock clk}
  set axi_clock {-clock aclk}
  set main_arrival [mean_clock_arrival clk]
  set axi_arrival [mean_clock_arrival aclk]
}

# south edge, scan chains
set south_inputs [get_ports {scan_en scan_in*}]
set south_outputs [get_ports {scan_out*}]
set_input_delay {*}$main_clock -max [expr {2000 + $main_arrival}] $south_inputs
set_input_delay {*}$main_clock -min [expr {0 + $main_arrival}] $south_inputs
set_output_delay {*}$main_clock -max [expr {2000 - $main_arrival}] $south_outputs
set_output_delay {*}$main_clock -min [expr {0 - $main_arrival}] $south_outputs

# west edge, ingress links
set west_inputs [get_ports {ing*_req_valid ing*_req_queue* ing*_req_start ing*_req_end}]
set west_outputs [get_ports {ing*_req_ready ing*_rsp_*}]
set_input_delay {*}$main_clock -max [expr {340 + $main_arrival}] $west_inputs
set_input_delay {*}$main_clock -min [expr {0 + $main_arrival}] $west_inputs
set_output_delay {*}$main_clock -max [expr {340 - $main_arrival}] $west_outputs
set_output_delay {*}$main_clock -min [expr {0 - $main_arrival}] $west_outputs

# east edge, egress links
set east_inputs [get_ports {egr*_req_valid egr*_req_queue*}]
set east_outputs [get_ports {egr*_req_ready egr*_rsp_* egr_nonempty*}]
set_input_delay {*}$main_clock -max [expr {425 + $main_arrival}] $east_inputs
set_input_delay {*}$main_clock -min [expr {0 + $main_arrival}] $east_inputs
set_output_delay {*}$main_clock -max [expr {425 - $main_arrival}] $east_outputs
set_output_delay {*}$main_clock -min [expr {0 - $main_arrival}] $east_outputs

# north edge, AXI4-Lite slave
set north_inputs [get_ports {s_axi_awvalid s_axi_awaddr* s_axi_awprot* s_axi_wvalid s_axi_wdata* s_axi_wstrb* s_axi_bready s_axi_arvalid s_axi_araddr* s_axi_arprot* s_axi_rready}]
set north_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp* s_axi_arready s_axi_rvalid s_axi_rdata* s_axi_rresp*}]
set_input_delay {*}$axi_clock -max [expr {765 + $axi_arrival}] $north_inputs
set_input_delay {*}$axi_clock -min [expr {0 + $axi_arrival}] $north_inputs
set_output_delay {*}$axi_clock -max [expr {765 - $axi_arrival}] $north_outputs
set_output_delay {*}$axi_clock -min [expr {0 - $axi_arrival}] $north_outputs

# resets
# rst_n and aresetn are asynchronous and only reach the first stage of their
# reset_sync, so they get a one-period bound and no hold check
set_max_delay 10000 -ignore_clock_latency -from [get_ports {rst_n aresetn}]
set_false_path -hold -from [get_ports {rst_n aresetn}]
