source $::env(FLOW_COMMON)/load.tcl

# the repairs at global route end with hold and slew repair, which can cost
# setup with nothing left to win it back, so the routed layout is repaired
# again here, one corner a session as sign-off times it: setup at the slow
# corner, then hold at the fast one
set corner $::env(ECO_CORNER)
foreach lib [concat $::env([string toupper $corner]_LIB_FILES) \
  [string map [list _slow.lib _$corner.lib] $::env(EXTRA_LIB_FILES)]] {
  read_liberty $lib
}
read_db $::env(OUT)/$::env(ECO_FROM).odb
read_spef $::env(OUT)/$::env(ECO_FROM).spef
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
set_propagated_clock [all_clocks]
set_layers
set reports $::env(OUT)/reports

global_route -start_incremental
if {$corner eq "slow"} {
  repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
} else {
  unset_case_analysis [get_ports scan_en]

  # the repair pads every endpoint that meets hold narrowly, not only those
  # under the margin, and this session cannot see the setup slack at the slow
  # corner that the padding costs. the clock tree and global route repairs
  # already aim at the margin, so here it runs only where routing left an
  # endpoint missing hold itself
  if {[worst_slack -min] < 0} {
    repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
  }
}
repair_design
set_case_analysis 0 [get_ports scan_en]
detailed_placement
check_placement -verbose
global_route -end_incremental

detailed_route -output_drc $reports/$::env(ECO_TO)_drc.rpt -verbose 1
save_stage $::env(ECO_TO)

extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(OUT)/$::env(ECO_TO).spef
read_spef $::env(OUT)/$::env(ECO_TO).spef
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
report_stage $::env(ECO_TO)

set figures [open $reports/$::env(ECO_TO)_figures.txt w]
puts $figures [format "%s max worst %.1f tns %.1f" $corner [worst_slack -max] [total_negative_slack -max]]
puts $figures [format "%s min worst %.1f tns %.1f" $corner [worst_slack -min] [total_negative_slack -min]]
close $figures
