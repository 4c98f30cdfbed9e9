source $::env(FLOW_COMMON)/load.tcl

read_corner_libraries
read_db $::env(OUT)/cts.odb
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
set_propagated_clock [all_clocks]
set_layers
set_wire_rc -clock -layer M5
set reports $::env(OUT)/reports

# global route
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTE_LAYER_ADJUSTMENT)
global_route -congestion_report_file $reports/route_congestion.rpt -verbose

# repair on global-route wires
estimate_parasitics -global_routing
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
repair_design
set_case_analysis 0 [get_ports scan_en]
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_stage global_route
write_db $::env(OUT)/global_route.odb

write_figures $reports/global_route_figures.txt

# detailed route
detailed_route -output_drc $reports/route_drc.rpt -verbose 1
save_stage route

# timing on extracted wires, after the database is written because
# extraction drops the router's patches
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(OUT)/route.spef
read_spef $::env(OUT)/route.spef
report_stage route

write_figures $reports/route_figures.txt
