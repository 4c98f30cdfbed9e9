set design $::env(DESIGN_NAME)
set out_dir $::env(SYNTH_DIR)
file mkdir $out_dir

set_thread_count $::env(THREADS)

# libraries
foreach lef $::env(TECH_LEF) {
  read_lef -tech $lef
}
foreach lef $::env(SC_LEF) {
  read_lef -library $lef
}
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
set_dont_use $::env(DONT_USE_CELLS)

# source
set_flatten_separator /
foreach box $::env(SYNTH_BLACKBOXES) {
  read_rtl -blackbox $box
}
read_rtl -top $design -ignore_assertions {*}$::env(VERILOG_FILES)
foreach module $::env(SYNTH_KEEP_MODULES) {
  set_keep_hierarchy -ports $module
}

# registers stay as written, so that equivalence and the rtl check can pair them
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_sdc -read_dir $::env(SDC_INCLUDE_DIR) $::env(SDC_FILE)

# inner stages guide the equivalence check
synthesize -effort $::env(SYNTH_EFFORT) -goal $::env(SYNTH_GOAL) -stages $out_dir/hints

report_results > $out_dir/results.txt
report_cell_usage -flat > $out_dir/cells.txt
report_design_area > $out_dir/area.txt
report_estimate -path_count 4 > $out_dir/estimate.txt
report_checks -path_count 20 -group_path_count 20 -fields {fanout cap slew} > $out_dir/paths.txt
report_memories > $out_dir/memories.txt

write_netlist $out_dir/$design.v
